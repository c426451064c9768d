source $::env(PROJECT_DIR)/flow/common/corners.tcl

read_corner_libs
read_db $build/6_detail_place.odb
read_constraints
set block [ord::get_db_block]

# The SRAMs' clock gates leave the clock net before the tree is built. The
# builder would put them on a macro tree of their own and clock the ways
# ahead of the registers that feed them, so they join the register tree after.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set driver ""
  foreach iterm [[[$inst findITerm $macro_clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    error "way [$inst getName] is not clocked through a clock gate"
  }
  lappend gates $driver
  [$driver findITerm CLK] disconnect
}
puts "clock gates of the ways taken off the tree: [llength $gates]"

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# Each way's gate hangs on the leaf net of the register nearest to it, and is
# sized up so that its delay into the way's large clock pin stays short. The
# way is then clocked one gate delay after its registers.
set leaves {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} continue
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y $net]
}
set gate_master [[ord::get_db] findMaster $macro_gate_master]
foreach driver $gates {
  lassign [$driver getLocation] gate_x gate_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set net [lindex $best 1]
  $driver swapMaster $gate_master
  [$driver findITerm CLK] connect $net
  puts "[$driver getName] on [$net getName], [format %.1f [dbu_um [lindex $best 0]]] um from its register"
}

read_tree_constraints
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $build/clock_latency_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $build/clock_skew_$corner.rpt
}
report_corners "after the tree"

repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
clock_figures $build/clock_tree.txt
puts [read [open $build/clock_tree.txt]]
write_timing_reports cts
global_connect
check_constraints
check_supplies

save_stage 7_cts
