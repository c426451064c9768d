source $::env(PROJECT_DIR)/flow/common/corners.tcl

load_corner_stage 9_route
routing_layers
set block [ord::get_db_block]
extract_corners $build/routed
report_corners "routed"

set misses 0
dict for {corner sides} [corner_slacks] {
  dict for {side slack} $sides {
    if {$slack < 0} {
      incr misses
    }
  }
}

# Extraction drops the router's patches from the session's database, so a
# bank that meets timing passes on as it was routed. A level whose settings
# turn the round off passes on with its misses, which sign-off then reports.
if {!$misses || ([info exists eco_repair] && !$eco_repair)} {
  puts "eco: $misses corner sides miss, no repair round"
  file copy -force $build/9_route.odb $build/10_eco.odb
  exit
}

# One round of repair on the extracted parasitics. The router crashed on a
# database that kept the untouched nets' wires, so every signal wire is
# removed once the guides are updated, and the whole bank is routed again
# along them.
global_route -start_incremental
repair_timing -setup -hold -setup_margin 0 -hold_margin $eco_hold_margin_ps
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

detailed_route \
  -output_drc $build/eco_drc.rpt \
  -verbose 1
puts "router violations: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
  utl::error FLW 22 "$level has unrouted nets after the eco"
}
check_placement -verbose
global_connect
check_supplies
save_stage 10_eco

extract_corners $build/eco
report_corners "after the eco"
