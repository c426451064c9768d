source $::env(PROJECT_DIR)/flow/common/corners.tcl

load_corner_stage 8_global_route
routing_layers

detailed_route \
  -output_drc $build/route_drc.rpt \
  -output_maze $build/route_maze.log \
  -drc_report_iter_step 5 \
  -verbose 1

check_antennas -report_file $build/antenna_route.rpt
puts "router violations: [drt::detailed_route_num_drvs]"
if {![design_is_routed]} {
  utl::error FLW 21 "$level has unrouted nets"
}

save_stage 9_route
