source $::env(PROJECT_DIR)/flow/common/setup.tcl

load_stage 6_detail_place
estimate_parasitics -placement
set block [ord::get_db_block]

# slow corner, with the functional constraints as written
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $build/timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/electrical.rpt
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# longest paths, for the RTL owners: all endpoints, then register to register
proc write_paths {channel path_ends} {
  foreach path_end $path_ends {
    set levels 0
    set start [get_property $path_end startpoint]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && [get_cells -quiet -of_objects $pin] ne "" && [get_cells -of_objects $pin] ne [get_cells -quiet -of_objects $start]} {
        incr levels
      }
    }
    puts $channel [format "%.1f %d %s %s" [get_property $path_end slack] $levels \
      [get_full_name $start] [get_full_name [get_property $path_end endpoint]]]
  }
}
set paths [open $build/paths.txt w]
puts $paths "slack_ps levels start end"
write_paths $paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
write_paths $paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
close $paths

# Congestion from a trial global route that is not kept. A few rip-up rounds
# show where it overflows, and the full 50 take over an hour at the top.
set_routing_layers -signal $min_routing_layer-$max_routing_layer
file delete $build/congestion.rpt
global_route -verbose -allow_congestion -congestion_iterations 5 -congestion_report_file $build/congestion.rpt
set congested 0
if {[file exists $build/congestion.rpt]} {
  set congestion [open $build/congestion.rpt]
  while {[gets $congestion line] >= 0} {
    if {[regexp {congestion} $line]} {
      incr congested
    }
  }
  close $congestion
}

# figures
set cells 0
set slvt 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {[regexp {^TAPCELL} [$master getName]]} {
    set area [expr {$area + $size}]
    continue
  }
  incr cells
  set area [expr {$area + $size}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[dbu_um [$core dx]] * [dbu_um [$core dy]]}]
set figures [open $build/figures.txt w]
puts $figures "cells $cells"
puts $figures [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]]
puts $figures [format "cell_area_um2 %.0f" $area]
puts $figures [format "macro_area_um2 %.0f" $macro_area]
puts $figures [format "core_um %.2f %.2f" [dbu_um [$core dx]] [dbu_um [$core dy]]]
puts $figures [format "utilization_pct %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $figures [format "wns_ps %.1f" $wns]
puts $figures [format "tns_ps %.1f" $tns]
puts $figures [format "hold_ps %.1f" $hold]
puts $figures "congested_gcells $congested"
close $figures
puts [read [open $build/figures.txt]]
