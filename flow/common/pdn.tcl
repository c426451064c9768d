source $::env(PROJECT_DIR)/flow/common/setup.tcl

load_stage 2_floorplan

source $project/flow/$level/pdn.tcl
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
check_supplies

save_stage 3_pdn
