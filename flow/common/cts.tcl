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
    error "macro [$inst getName] is not clocked through a clock gate"
  }
  lappend gates [list $driver [[$driver findITerm CLK] getNet]]
  [$driver findITerm CLK] disconnect
}
puts "SRAM clock gates taken off the tree: [llength $gates]"

# Hardened blocks bring their own tree, whose latency their Liberty gives.
# Their clock pins leave the net too, or the builder would balance them on the
# macro tree, and each is driven afterwards from the tree level that clocks
# its registers with the top's.
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $macro_master} continue
  set iterm [$inst findITerm $block_clock_pin]
  lappend blocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
if {[llength $blocks]} {
  puts "hardened blocks taken off the tree: [llength $blocks]"
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets

# nets of the buffered tree below a root net, each with its driving buffer;
# the branches behind clock gates are left out
proc tree_nets {root} {
  set found [list [list $root ""]]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
      set next [[$buffer findITerm Y] getNet]
      if {$next eq "NULL"} continue
      lappend found [list $next $buffer]
      lappend nets $next
    }
  }
  return $found
}

# Each way's gate hangs on the leaf net of the register nearest to it, and is
# sized up so that its delay into the way's large clock pin stays short. The
# way is then clocked one gate delay after its registers. Only registers on
# the gate's own ungated tree count, since a register behind another clock
# gate would pass that gate's enable on to the SRAM.
set gate_master [[ord::get_db] findMaster $macro_gate_master]
foreach gate $gates {
  lassign $gate driver root
  set tree {}
  foreach entry [tree_nets $root] {
    lappend tree [lindex $entry 0]
  }
  set leaves {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $net]
    }
  }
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

# A block's registers are clocked with the top's when its pin sees the top
# registers' mean arrival less the block's own latency, the middle of the
# clock tree paths in its slow Liberty. Each pin gets a buffer of its own just
# outside the block, fed from the tree net within reach whose arrival comes
# closest, and the estimate of buffer and wire is corrected by the arrival
# measured after each try.
set block_lines {}
if {[llength $blocks]} {
  set root [lindex $blocks 0 1]
  set bterm [lindex [$root getBTerms] 0]
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq [$bterm getName]} {
      set block_clock $clock
    }
  }
  set masters {}
  foreach entry $blocks {
    if {[lindex $entry 1] ne $root} {
      error "[[lindex $entry 0] getName] is not clocked from [$bterm getName]"
    }
    lappend masters [[[lindex $entry 0] getMaster] getName]
  }
  set register_pins {}
  foreach pin [all_registers -clock $block_clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne $macro_master && $master ni $masters} {
      lappend register_pins $pin
    }
  }

  # every buffer of the tree, with the arrival at its output; the port's own
  # net is left out, as a long wire on it would slow the whole tree
  set candidates {}
  foreach entry [lrange [tree_nets $root] 1 end] {
    lassign $entry net buffer
    lassign [$buffer getLocation] x y
    lappend candidates [list $net [get_property [get_pins [$buffer getName]/Y] arrival_max_rise] $x $y]
  }

  set buffer_master [[ord::get_db] findMaster $block_clock_buffer]
  foreach entry $blocks {
    lassign $entry inst
    set name [$inst getName]
    set liberty [lsearch -inline -glob $kit(LIB_FILES) */[[$inst getMaster] getName]_slow.lib]
    set file [open $liberty]
    set text [read $file]
    close $file
    set paths {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \\S\\s*values\\(\"(\[0-9.\]+)\"" $text -> value]} {
        error "$liberty has no $type"
      }
      lappend paths $value
    }
    set internal [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

    # the buffer just outside the block edge nearest to the pin
    set iterm [$inst findITerm $block_clock_pin]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    set step [um 1.0]
    set sides [list \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $step - [$buffer_master getHeight]}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $step}]] \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $step - [$buffer_master getWidth]}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $step}] $pin_y]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] -> buffer_x buffer_y
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    set estimate 20.0
    set best ""
    set tried {}
    for {set try 0} {$try < 4} {incr try} {
      set arrivals {}
      foreach pin $register_pins {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
      set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set target [expr {$register_mean - $internal}]
      set choice ""
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [dbu_um [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
        if {$distance > $block_clock_reach_um} continue
        set predicted [expr {$arrival + $estimate + 0.15 * $distance}]
        if {$choice eq "" || abs($predicted - $target) < abs([lindex $choice 1] - $target)} {
          set choice [list $net $predicted]
        }
      }
      if {$choice eq ""} {
        error "no tree net within $block_clock_reach_um um of $name"
      }
      lassign $choice net predicted
      if {$net in $tried} break
      lappend tried $net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/$block_clock_pin] arrival_max_rise]
      set estimate [expr {$estimate + $arrival - $predicted}]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
        set best [list $arrival $net]
      }
    }
    # Reconnecting a pin to the net that it is on left the block's clock pin
    # unclocked in the timer, so the buffer moves only to another net.
    lassign $best arrival net
    if {[[$buffer findITerm A] getNet] ne $net} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
    }
    lappend block_lines [format "%s on %s: pin %.1f ps against %.1f, own latency %.1f, so its registers at %.1f against the top's %.1f (slow)" \
      $name [$net getName] $arrival $target $internal [expr {$arrival + $internal}] $register_mean]
    puts [lindex $block_lines end]
  }
}
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $build/clock_latency_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $build/clock_skew_$corner.rpt
}
report_corners "after the tree"

if {![info exists timing_repair] || $timing_repair} {
  repair_timing -setup -hold -setup_margin $setup_margin_ps -hold_margin $hold_margin_ps
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
clock_figures $build/clock_tree.txt
if {[llength $block_lines]} {
  set figures [open $build/clock_tree.txt a]
  puts $figures [join $block_lines "\n"]
  close $figures
}
puts [read [open $build/clock_tree.txt]]
write_timing_reports cts
global_connect
check_constraints
check_supplies

save_stage 7_cts
