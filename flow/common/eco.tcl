source $::env(PROJECT_DIR)/flow/common/corners.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl

# The routed parasitics come from the extraction stage's session: an
# extraction in this one would drop the router's patches from the database
# that the round routes again.
#
# A session that a detailed route stopped (route_again, eco_route.tcl) left
# its round's database and state in route_resume.odb and the resume file; the
# stage then starts from them, routes the nets left unrouted, and goes on
# with that round.
set route_resume_file $build/eco_resume.tcl
set resuming [file exists $route_resume_file]
if {$resuming} {
  load_corner_stage route_resume {
    rename_nets_apart
  }
} else {
  load_corner_stage 9_route {
    rename_nets_apart
    foreach corner {slow fast} {
      read_spef -corner $corner $build/routed_$corner.spef
    }
  }
}
routing_layers
set block [ord::get_db_block]
if {!$resuming} {
report_corners "routed"

# A corner side misses when its setup slack is negative or its hold slack is
# under the round's hold margin.
set misses 0
dict for {corner sides} [corner_slacks] {
  dict for {side slack} $sides {
    set floor [expr {$side eq "hold" ? $eco_hold_margin_ps : 0.0}]
    if {$slack < $floor} {
      incr misses
    }
  }
}

# A level that meets timing passes on as it was routed. A level whose settings
# turn the round off passes on with its misses, which sign-off then reports.
if {!$misses || ([info exists eco_repair] && !$eco_repair)} {
  puts "eco: $misses corner sides miss, no repair round"
  file copy -force $build/9_route.odb $build/10_eco.odb
  exit
}
}

# The pins of each routed net, with their cells' masters, places and
# orientations: a net whose list changes in the round has lost its wire's
# end points and is routed again.
proc routed_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

proc instance_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# A scan-enable net whose far pins are over limit_ps on the routed parasitics
# gets a buffer for the far half of its loads, placed among them. repair_design
# left the longest such net of top-16 (308 um, 352 ps) as it was. On top-16's
# routed database, before its round, 61 nets were over 250 ps.
proc buffer_enable_loads {limit_ps master} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
  set count 0
  dict for {name net} $nets {
    set worst 0.0
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set worst [expr {max($worst, [get_property $pin slew_max])}]
      lappend loads [list $iterm $pin]
    }
    if {$worst <= $limit_ps || $driver eq "" || [llength $loads] < 2} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set far {}
    foreach load $loads {
      lassign $load iterm pin
      lassign [[$iterm getInst] getLocation] x y
      lappend far [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set far [lrange [lsort -integer -index 0 $far] [expr {[llength $far] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach load $far {
      incr sum_x [lindex $load 1]
      incr sum_y [lindex $load 2]
    }
    set x [dbu_um [expr {$sum_x / [llength $far]}]]
    set y [dbu_um [expr {$sum_y / [llength $far]}]]
    insert_buffer -net [get_nets $name] -load_pins [lmap load $far {lindex $load 3}] -buffer_cell $master -location [list $x $y] \
      -buffer_name enable_buffer -net_name enable_net
    puts [format "scan enable %s: %.1f ps at its far pins, %d of %d loads behind a buffer at (%.1f, %.1f)" $name $worst [llength $far] [llength $loads] $x $y]
    incr count
  }
  puts "scan-enable nets buffered: $count"
}

# Useful skew on a routed level: the clock pins of the registers that a level
# names in eco_delay_registers, each leaf net's share, are moved behind a chain
# of the buffers in eco_delay_buffers, placed at their centre. The tree stage
# balances every register alike; this is for captures that its balance leaves
# early on paths that the logic cannot shorten.
proc delay_clock_pins {patterns buffers} {
  set block [ord::get_db_block]
  set by_net [dict create]
  foreach inst [get_cells -hierarchical $patterns] {
    set pin [get_pins -of_objects $inst -filter "name == CLK"]
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {name pins} $by_net {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [dbu_um [expr {$sum_x / [llength $pins]}]] [dbu_um [expr {$sum_y / [llength $pins]}]]]
    foreach master $buffers {
      set net [get_nets -of_objects [lindex $pins 0]]
      insert_buffer -net $net -load_pins $pins -buffer_cell $master -location $location \
        -buffer_name clock_delay_eco -net_name clock_delay_eco_net
      [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]] setSigType CLOCK
    }
    incr count [llength $pins]
  }
  puts "clock pins delayed: $count on [dict size $by_net] leaf nets, behind [llength $buffers] buffers each"
}

# The edits that a level names for the routed database, made once, in the
# first round.
proc level_edits {block} {
  global eco_delay_registers eco_delay_buffers eco_resize_cells
  split_constant_nets $block
  if {[info exists eco_delay_registers]} {
    delay_clock_pins $eco_delay_registers $eco_delay_buffers
  }
  # cells that a level names with a master of their own, such as a tree
  # buffer whose far loads come late
  if {[info exists eco_resize_cells]} {
    foreach {name master} $eco_resize_cells {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 23 "no cell $name to resize"
      }
      $inst swapMaster [[ord::get_db] findMaster $master]
      puts "$name resized to $master"
    }
  }
}

# The round's new nets have no parasitics until they are routed (EST-0027),
# so a level may keep small buffers out of the round and give its setup
# repair options of its own, such as sizing alone.
if {[info exists eco_dont_use]} {
  set_dont_use $eco_dont_use
}
if {[info exists eco_repair_options]} {
  set repair_options $eco_repair_options
}

# One round of repair on the extracted parasitics. With eco_reroute set to
# touched, the nets whose pins were added, removed, moved or resized lose
# their wires, and so do the nets of the cells that abut a changed cell in
# its row, whose pin access the router works out again. Otherwise every
# signal wire is removed and the whole level is routed again along the
# updated guides.
proc eco_round {round} {
  global build level slew_margin_pct cap_margin_pct eco_hold_margin_ps eco_reroute
  set block [ord::get_db_block]
  set pins_before [routed_net_pins $block]
  set places_before [instance_places $block]
  global_route -start_incremental
  if {$round == 1} {
    level_edits $block
    repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
    # the scan enable's far pins, 50 ps under the kit's 320 ps limit for the
    # reroute
    buffer_enable_loads 270 BUFx12f_ASAP7_75t_R
  }
  repair_setup_hold 0 $eco_hold_margin_ps
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/congestion_eco_$round.rpt

  set pins_after [routed_net_pins $block]
  set touched [dict create]
  set signal {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    lappend signal $net
    set name [$net getName]
    if {![dict exists $pins_before $name] || ![dict exists $pins_after $name]
        || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      dict set touched $name $net
    }
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places_before $name] || [dict get $places_before $name]
        ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      lappend changed $inst
    }
  }
  foreach net [neighbour_nets $block $changed [um 0.3] 0] {
    dict set touched [$net getName] $net
  }
  if {![info exists eco_reroute] || $eco_reroute ne "touched"} {
    set touched [dict create]
    foreach net $signal {
      dict set touched [$net getName] $net
    }
  }
  puts "eco round $round: [llength $changed] cells added, moved or resized, [dict size $touched] of [llength $signal] signal nets routed again"
  return [route_round $round [dict values $touched]]
}

# The round's nets routed again, and the routed database checked. A session
# that resumes a stopped route gives no nets: those without wires are routed.
proc route_round {round nets} {
  global level
  set block [ord::get_db_block]
  set violations [route_again $block $nets]
  puts "eco round $round: router violations: $violations"
  if {![design_is_routed]} {
    utl::error FLW 22 "$level has unrouted nets after the eco"
  }
  check_placement -verbose
  global_connect
  check_supplies
  rename_nets_apart
  return $violations
}

# Router violations that a round's route leaves are routed again from the
# nets that they name (eco_route.tcl), and the round's database is saved and
# extracted.
proc finish_round {round what} {
  global build level violations
  set block [ord::get_db_block]
  if {$violations} {
    set violations [clean_up_violations $block]
    if {![design_is_routed]} {
      utl::error FLW 22 "$level has unrouted nets after the clean-up"
    }
  }
  save_stage 10_eco
  extract_corners $build/eco
  report_corners $what
}

# A side still missing after the round, or whose hold has fallen under the
# level's floor in the reroute, is repaired once more on the round's own
# extraction, with only its changes routed again. Top-21's round left the
# fast corner's hold at +1.1 ps from the 12 ps that it repaired to, and the
# final database missed by 1.7 ps at sign-off.
if {![info exists eco_settle_floor_ps]} {
  set eco_settle_floor_ps 0.0
}
# what a session that resumes the round's route needs
proc route_resume_state {} {
  global eco_current_round eco_current_what repair_options
  set state "set resume_round $eco_current_round\nset resume_what [list $eco_current_what]"
  if {[info exists repair_options]} {
    append state "\nset repair_options [list $repair_options]"
  }
  return $state
}

if {$resuming} {
  source $route_resume_file
  set round $resume_round
  set eco_current_round $round
  set eco_current_what $resume_what
  puts "eco round $round: resumed after try $route_attempt, nets without wires routed"
  set violations [route_round $round {}]
  remove_resumed_obstructions $block
  finish_round $round $resume_what
} else {
  set round 1
  set eco_current_round 1
  set eco_current_what "after the eco"
  set violations [eco_round 1]
  finish_round 1 "after the eco"
}
set settle 0
dict for {corner sides} [corner_slacks] {
  if {[dict get $sides setup] < 0.0 || [dict get $sides hold] < $eco_settle_floor_ps} {
    set settle 1
  }
}
# Buffer removal stopped the release 1.2 run's settling round with a
# segmentation fault (rsz::UnbufferMove), after a first round that had
# removed no buffer, so the settling round only sizes and inserts.
if {$settle && $round < 2} {
  lappend repair_options -skip_buffer_removal
  set round 2
  set eco_current_round 2
  set eco_current_what "after the settling round"
  set violations [eco_round 2]
  finish_round 2 "after the settling round"
}

# A setup miss that sizing alone leaves, such as a long route to a port, gets
# one more round with buffering allowed (BUFx4 and up, as eco_dont_use leaves
# them). Release 1.2's top kept a bank's scan_out to its port at -45.5 ps
# after sizing in the settling round.
set buffer 0
dict for {corner sides} [corner_slacks] {
  if {[dict get $sides setup] < 0.0} {
    set buffer 1
  }
}
if {$buffer && $round < 3} {
  set repair_options [lsearch -all -inline -not -exact $repair_options -skip_buffering]
  if {"-skip_buffer_removal" ni $repair_options} {
    lappend repair_options -skip_buffer_removal
  }
  set round 3
  set eco_current_round 3
  set eco_current_what "after the buffering round"
  set violations [eco_round 3]
  finish_round 3 "after the buffering round"
}
if {$violations} {
  utl::error FLW 24 "$level has $violations router violations after the eco"
}
file delete -force $route_resume_file $build/route_resume.odb
