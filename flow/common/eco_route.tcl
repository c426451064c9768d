# Routing on a routed database, for the repair round (eco.tcl): nets lose
# their wires and are routed again along their guides, with the router's
# violations routed again from the nets that they name.

# signal nets on the given cells and on every cell within reach of them
proc neighbour_nets {block insts reach_x reach_y} {
  set bucket [um 5.0]
  set boxes [dict create]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y1 [expr {[$box yMax] + $reach_y}]
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        dict lappend boxes "$i $j" [list $x0 $y0 $x1 $y1]
      }
    }
  }
  set nets [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set i [expr {[$box xMin] / $bucket}]} {!$near && $i <= [$box xMax] / $bucket} {incr i} {
      for {set j [expr {[$box yMin] / $bucket}]} {!$near && $j <= [$box yMax] / $bucket} {incr j} {
        if {![dict exists $boxes "$i $j"]} continue
        foreach other [dict get $boxes "$i $j"] {
          lassign $other x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set near 1
            break
          }
        }
      }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

proc destroy_wires {block nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# The route's messages are kept in eco_route_output, since the log file may
# not hold the last of them yet when the route stops: top-22's first try
# found no pin there and routed every signal wire again.
proc eco_detailed_route {} {
  global build
  file delete -force $build/eco_drc.rpt
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/eco_drc.rpt -verbose 1} message]
  set ::eco_route_output [utl::teeStringEnd]
  if {$failed} {
    error $message
  }
}

# The given nets lose their wires and are routed again; the result is the
# number of router violations left. A detailed route on a routed database
# can stop on a pin without an access point on a net that kept its wire
# (DRT-1231). In a session without a resume file, the nets of that pin's cell
# and its neighbours then lose their wires too, with the given nets, since the
# stopped route leaves those part-done; up to three times, and after that
# every signal wire.
#
# The router keeps its own copy of the design after it stops, and a second
# route in the same session starts from that copy's violations: release 1.3's
# top stopped 80% into its ECO's first route with 14,512 violations, and the
# same session's second route started from them and ended with 15,470 after
# clean-up. A stage that names a resume file (route_resume_file) therefore
# saves the database and what the next session needs, and ends with status
# 3; make then starts the stage again, which routes the nets without wires in
# a new session. After a stop with DRT-1231 the saved database has no signal
# wire at all, and the new session routes the whole level again along the
# round's guides, which the database keeps: a stop in the route's third
# iteration left wires that the next session could not use, when only the
# stopped pin's neighbours had been unrouted (release 1.3's top: 1.1 million
# violations in the new session's first iteration, then a crash).
proc route_again {block nets} {
  destroy_wires $block $nets
  set row_height [[placement_site] getHeight]
  if {![info exists ::route_attempt]} {
    set ::route_attempt 0
  }
  while {[catch eco_detailed_route message]} {
    puts "eco: the detailed route stopped: $message"
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $::eco_route_output]
    set insts {}
    foreach {-> pin} $pins {
      set inst [$block findInst [file dirname $pin]]
      if {$inst ne "NULL"} {
        lappend insts $inst
      }
    }
    if {[info exists ::route_resume_file]} {
      if {$::route_attempt >= 3} {
        utl::error FLW 39 "the detailed route stopped in [expr {$::route_attempt + 1}] sessions"
      }
      puts "eco: every signal wire removed, to be routed again in a new session"
      destroy_wires $block [signal_nets $block]
      incr ::route_attempt
      route_resume_exit
    }
    if {$::route_attempt >= 3 || ![llength $insts]} {
      puts "eco: every signal wire removed, routing again"
      destroy_wires $block [signal_nets $block]
      set around {}
    } else {
      set around [neighbour_nets $block $insts [um 2.0] $row_height]
      puts "eco: [llength $around] nets around [llength $insts] cells without pin access routed again, with [llength $nets] others"
      destroy_wires $block [concat $around $nets]
    }
    incr ::route_attempt
    if {![llength $around]} {
      eco_detailed_route
      break
    }
  }
  return [report_violations]
}

# Saves the database, with the nets that the stopped route left unrouted, and
# the stage's state (route_resume_state, a script), and ends the session with
# status 3 for make to start the stage again.
proc route_resume_exit {{keep_obstructions 0}} {
  global build
  set boxes {}
  if {$keep_obstructions} {
    foreach obstruction $::eco_obstructions {
      set box [$obstruction getBBox]
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  } else {
    remove_obstructions
  }
  write_db $build/route_resume.odb
  set file [open $::route_resume_file w]
  puts $file "set ::route_attempt $::route_attempt"
  puts $file "set ::gap_resumes $::gap_resumes"
  puts $file "set ::resume_obstructions [list $boxes]"
  puts $file [uplevel #0 route_resume_state]
  close $file
  puts "eco: database saved with the nets above unrouted (try $::route_attempt); the stage starts again in a new session"
  exit 3
}

# A resumed session's obstructions from the clean-up, found by their layer
# and box, removed once its route has ended
proc remove_resumed_obstructions {block} {
  if {![info exists ::resume_obstructions]} {
    return
  }
  foreach box $::resume_obstructions {
    set found 0
    foreach obstruction [$block getObstructions] {
      set b [$obstruction getBBox]
      if {[list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $box} {
        odb::dbObstruction_destroy $obstruction
        set found 1
        break
      }
    }
    if {!$found} {
      utl::error FLW 38 "the resumed session holds no clean-up obstruction $box"
    }
  }
  puts "eco: [llength $::resume_obstructions] clean-up routing obstructions removed after the resumed route"
  set ::resume_obstructions {}
}

# the number of violations in the last route's report
proc report_violations {} {
  global build
  if {![file exists $build/eco_drc.rpt]} {
    utl::error FLW 26 "the detailed route wrote no violation report"
  }
  set report [open $build/eco_drc.rpt]
  set count [regexp -all -line {^violation type:} [read $report]]
  close $report
  return $count
}

# the signal nets that the last route's violations name
proc violation_nets {block} {
  global build
  set report [open $build/eco_drc.rpt]
  set text [read $report]
  close $report
  set nets [dict create]
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    # a net renamed apart from an instance after the route
    if {$net eq "NULL"} {
      set net [$block findNet ${name}_net]
    }
    if {$net eq "NULL"} {
      utl::error FLW 25 "router violation on a net $name that the database does not hold"
    }
    if {![$net isSpecial]} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

# A block's abstract leaves a gap of half a micron or so between its edge and
# its obstructions, and the router runs wires up it. Release 1.3's top
# routed with two spacing violations there, between a wire's jog and a bank's
# obstruction on M2 and M3, and a round's route and its clean-up left one of
# them for 60 iterations each time. A violation against a block gets a
# routing obstruction on its layer over the violation's box, widened by
# 5 um and kept inside the block (only the gap is free of the block's own
# obstruction there), for the clean-up's route; the nets
# whose guides come within 2 um of it lose their wires with the nets that
# the violations name. The obstructions are removed after the route, which
# leaves the wires where they are.
proc block_gap_obstructions {block} {
  global build
  set report [open $build/eco_drc.rpt]
  set text [read $report]
  close $report
  set tech [ord::get_db_tech]
  set obstructions {}
  set boxes {}
  foreach {-> srcs x0 y0 x1 y1 layer_name} [regexp -all -inline \
      {srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    foreach {-> name} [regexp -all -inline {inst:(\S+)} $srcs] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![$inst isBlock]} continue
      set layer [$tech findLayer $layer_name]
      if {$layer eq "NULL"} {
        utl::error FLW 37 "router violation on a layer $layer_name that the technology does not hold"
      }
      set edge [$inst getBBox]
      set bx0 [expr {max([um $x0] - [um 5.0], [$edge xMin])}]
      set by0 [expr {max([um $y0] - [um 5.0], [$edge yMin])}]
      set bx1 [expr {min([um $x1] + [um 5.0], [$edge xMax])}]
      set by1 [expr {min([um $y1] + [um 5.0], [$edge yMax])}]
      if {$bx0 >= $bx1 || $by0 >= $by1} continue
      set obstruction [odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1]
      lappend obstructions $obstruction
      lappend ::eco_obstructions $obstruction
      lappend boxes [list [expr {$bx0 - [um 2.0]}] [expr {$by0 - [um 2.0]}] [expr {$bx1 + [um 2.0]}] [expr {$by1 + [um 2.0]}]]
      puts [format "eco clean-up: routing obstruction on %s over (%.3f, %.3f) - (%.3f, %.3f) in %s" \
        $layer_name [dbu_um $bx0] [dbu_um $by0] [dbu_um $bx1] [dbu_um $by1] $name]
    }
  }
  set nets {}
  if {[llength $boxes]} {
    foreach net [signal_nets $block] {
      foreach guide [$net getGuides] {
        set g [$guide getBox]
        set near 0
        foreach box $boxes {
          lassign $box bx0 by0 bx1 by1
          if {[$g xMax] > $bx0 && [$g xMin] < $bx1 && [$g yMax] > $by0 && [$g yMin] < $by1} {
            set near 1
            break
          }
        }
        if {$near} {
          lappend nets $net
          break
        }
      }
    }
  }
  return [list $obstructions $nets]
}

# the clean-up's routing obstructions, removed once its route has ended or
# stopped
set eco_obstructions {}
if {![info exists gap_resumes]} {
  set gap_resumes 0
}
proc remove_obstructions {} {
  foreach obstruction $::eco_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::eco_obstructions {}
}

# Top-21's and top-22's rounds routed their nets again and stalled at 214
# and 211 violations for 60 iterations, scattered over the die, half of them
# between a round's net and a supply or a net that kept its wire. The nets
# that the violations name lose their wires and are routed again, twice at
# most, and after that every signal wire, along the guides that the round's
# global route left.
proc clean_up_violations {block} {
  set violations [report_violations]
  for {set pass 1} {$violations && $pass <= 2} {incr pass} {
    set nets [violation_nets $block]
    lassign [block_gap_obstructions $block] obstructions near
    puts "eco clean-up $pass: $violations router violations, [llength $nets] nets routed again,\
      [llength $obstructions] routing obstructions in blocks with [llength $near] nets near them"
    # The router keeps its copy of the design between routes in a session,
    # and a route in the session that added the obstructions did not see
    # them: release 1.3's top put the same jog in the same gap in both
    # clean-up passes. A stage that names a resume file saves the database
    # with the obstructions and the nets unrouted, and the next session
    # routes them (twice at most).
    if {[llength $obstructions] && [info exists ::route_resume_file] && $::gap_resumes < 2} {
      destroy_wires $block [concat $nets $near]
      incr ::gap_resumes
      route_resume_exit 1
    }
    set violations [route_again $block [concat $nets $near]]
    remove_obstructions
  }
  if {$violations} {
    puts "eco clean-up: $violations router violations, every signal wire routed again"
    set violations [route_again $block [signal_nets $block]]
  }
  puts "eco clean-up: router violations: $violations"
  return $violations
}
