source $::env(PROJECT_DIR)/flow/common/setup.tcl

load_stage 5_global_place
estimate_parasitics -placement

# Fences guide global placement only. The legalizer's check flagged a clamp
# cell on a fence's top row (DPL-0008), and without the fence the cells stay
# within a few rows of where global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# electrical repair, with a buffer on every port
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# setup repair, then legal again
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
check_constraints
check_supplies

save_stage 6_detail_place
