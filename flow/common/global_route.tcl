source $::env(PROJECT_DIR)/flow/common/corners.tcl

load_corner_stage 7_cts
routing_layers

# The router models a block by the box around its obstructions on each
# layer. Blocks named in open_blocks are swapped, for this stage, for a copy
# of their abstract and timing views without obstructions, and their
# obstructions become the top's own, shape by shape.
set swapped {}
set obstructions {}
if {[info exists open_blocks]} {
  set block [ord::get_db_block]
  foreach name $open_blocks {
    set lef [lsearch -inline -glob $kit(ADDITIONAL_LEFS) */$name.lef]
    set file [open $lef]
    set text [read $file]
    close $file
    regsub {\n  OBS\n.*?\n  END\n} $text "\n" text
    regsub -all "\\m$name\\M" $text ${name}_open text
    set file [open $build/${name}_open.lef w]
    puts -nonewline $file $text
    close $file
    read_lef $build/${name}_open.lef
    foreach corner {slow fast} {
      set liberty [lsearch -inline -glob [concat $kit(LIB_FILES) $kit(ADDITIONAL_LIBS)] */${name}_$corner.lib]
      set file [open $liberty]
      set text [read $file]
      close $file
      regsub -all "\\m$name" $text ${name}_open text
      set file [open $build/${name}_open_$corner.lib w]
      puts -nonewline $file $text
      close $file
      read_liberty -corner $corner $build/${name}_open_$corner.lib
    }
    set master [[ord::get_db] findMaster $name]
    set open_master [[ord::get_db] findMaster ${name}_open]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} continue
      if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is not at R0"
      }
      lassign [$inst getOrigin] x y
      foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        lappend obstructions [odb::dbObstruction_create $block $layer \
          [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      $inst swapMaster $open_master
      lappend swapped [list $inst $master]
    }
  }
  puts "blocks routed over through their own obstructions: [llength $swapped]"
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
  if {![info exists global_route_hold_margin_ps]} {
    set global_route_hold_margin_ps $hold_margin_ps
  }
  repair_setup_hold $setup_margin_ps $global_route_hold_margin_ps
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
  estimate_parasitics -global_routing
  report_corners "after repair"
}

# ASAP7's technology LEF has no antenna rules and the kit no diode cell, so
# antennas are only checked here.
check_antennas -report_file $build/antenna_global_route.rpt

foreach entry $swapped {
  lassign $entry inst master
  $inst swapMaster $master
}
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_placement -verbose
write_timing_reports global_route
global_connect
check_supplies

# constraints are checked on the saved database in a fresh session, since
# this one has swapped the blocks' masters twice
save_stage 8_global_route
