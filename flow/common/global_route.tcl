source $::env(PROJECT_DIR)/flow/common/corners.tcl

load_corner_stage 7_cts
routing_layers

# A router that cannot clear its overflow takes the tree's non-default rules
# off a few nets at a time and starts its rounds again, four times in 25
# minutes at the top. A level that routes with overflow takes them off first.
if {[info exists clock_rules] && !$clock_rules} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $layer_adjustment

if {![info exists global_route_options]} {
  set global_route_options {}
}
global_route -congestion_report_file $build/congestion_global_route.rpt -verbose {*}$global_route_options
estimate_parasitics -global_routing
report_corners "global route"

# electrical repair on the routed estimate, then legal again
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt
estimate_parasitics -global_routing

# setup and hold at both corners
if {![info exists timing_repair] || $timing_repair} {
  repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
  estimate_parasitics -global_routing
  report_corners "after repair"
}

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# antennas are only checked here.
check_antennas -report_file $build/antenna_global_route.rpt

check_placement -verbose
write_timing_reports global_route
global_connect
check_constraints
check_supplies

save_stage 8_global_route
