source $::env(PROJECT_DIR)/flow/common/setup.tcl

load_stage 4_scan

global_placement -density $place_density -routability_driven -timing_driven
estimate_parasitics -placement
report_worst_slack -max

# chains by location, now that the flops have one
source $project/flow/common/stitch.tcl
global_connect
check_constraints
check_macros
check_supplies

save_stage 5_global_place
