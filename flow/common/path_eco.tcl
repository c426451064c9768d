source $::env(PROJECT_DIR)/flow/common/corners.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl

# Slew repair and repeater paths drawn by hand, on the database that the ECO
# stage leaves. A level that gives flow/LEVEL/path_eco.tcl names output ports
# whose path to or from a block runs where placement's repeaters cannot
# follow, such as along a block's edge: the buffers between the port's own
# buffer and the block's pin or clamp are moved to points at each step of the
# given length along the level's waypoints and given the level's master, and
# points beyond them get new buffers. Only the nets of the cells moved and of
# the cells around them are routed again. A level with neither slew nor capacitance
# violators nor paths to draw passes the database on.

# the ECO stage's last extraction, or the routed one where the stage ran no
# round and its database is the routed one, byte for byte
set prefix [expr {[catch {exec cmp -s $build/9_route.odb $build/10_eco.odb}] ? "eco" : "routed"}]
load_corner_stage 10_eco {
  rename_nets_apart
  foreach corner {slow fast} {
    read_spef -corner $corner $build/${prefix}_$corner.spef
  }
}
routing_layers
set block [ord::get_db_block]
report_corners "after the eco"

# pins over the slew limit, from the violator report of both corners
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set stream [open $file]
  set pins {}
  set section ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^max (\S+)} $line -> section]} continue
    if {$section eq "slew" && [regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    } elseif {$section eq "slew" && [string match *VIOLATED* $line]} {
      utl::error FLW 35 "unparsed slew violator line: $line"
    }
  }
  close $stream
  return $pins
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# path_eco_paths: a list of {port waypoints step_um master}, waypoints a list
# of {x y} in um from the clamp's end towards the port's
# path_eco_channels: x in um of the channels that a link may run up or down,
# with path_eco_link_step (um) and path_eco_link_buffer
set settings $project/flow/$level/path_eco.tcl
set path_eco_paths {}
set path_eco_channels {}
if {![file exists $settings]} {
  puts "path eco: $level draws no paths"
} else {
  source $settings
}
set violations_before [electrical_violations]
puts "path eco: $violations_before slew and capacitance violations"
if {$path_eco_paths eq {} && $violations_before == 0} {
  file copy -force $build/10_eco.odb $build/11_path_eco.odb
  exit
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr signals
    }
  }
  return [expr {[string match BUF* [$master getName]] && $signals == 2}]
}

proc only_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A port's path between its own buffer and the first cell on it that is not
# a buffer, from the driving end: the pin that drives the path, its buffers
# in order, and the pin that the path ends on. For an output port that is the
# cell ahead of the chain (a block's clamp) to the port's output buffer; for
# an input port, the port's input buffer to the cell that the chain feeds.
proc port_path {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 30 "no port $port"
  }
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set port_buffer [[only_driver $net] getInst]
    if {![is_buffer $port_buffer]} {
      utl::error FLW 31 "port $port is not driven by a buffer"
    }
    set chain {}
    set sink [$port_buffer findITerm A]
    while 1 {
      set driver [only_driver [$sink getNet]]
      if {$driver eq ""} {
        utl::error FLW 32 "the path to $port has an undriven net"
      }
      set inst [$driver getInst]
      if {![is_buffer $inst] || [llength [[$driver getNet] getITerms]] != 2} {
        return [list $driver [lreverse $chain] [$port_buffer findITerm A]]
      }
      lappend chain $inst
      set sink [$inst findITerm A]
    }
  }
  set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
  if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
    utl::error FLW 31 "port $port does not drive one buffer"
  }
  set port_buffer [[lindex $loads 0] getInst]
  set chain {}
  set inst $port_buffer
  while 1 {
    set net [[$inst findITerm Y] getNet]
    set loads [lmap iterm [$net getITerms] {if {[$iterm isInputSignal]} {set iterm} else continue}]
    if {[llength $loads] != 1} {
      utl::error FLW 32 "the path from $port branches"
    }
    set load [lindex $loads 0]
    if {![is_buffer [$load getInst]]} {
      return [list [$port_buffer findITerm Y] $chain $load]
    }
    set inst [$load getInst]
    lappend chain $inst
  }
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# points at each step along a polyline, its ends left out, and no point
# closer than half a step to its far end
proc steps_along {points step} {
  set segments {}
  set total 0.0
  for {set i 0} {$i < [llength $points] - 1} {incr i} {
    lassign [lindex $points $i] x0 y0
    lassign [lindex $points [expr {$i + 1}]] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend segments [list $total $length $x0 $y0 $x1 $y1]
    set total [expr {$total + $length}]
  }
  set out {}
  for {set at $step} {$at <= $total - $step / 2} {set at [expr {$at + $step}]} {
    foreach segment $segments {
      lassign $segment from length x0 y0 x1 y1
      if {$at >= $from && $at < $from + $length} {
        set f [expr {($at - $from) / $length}]
        lappend out [list [expr {$x0 + $f * ($x1 - $x0)}] [expr {$y0 + $f * ($y1 - $y0)}]]
        break
      }
    }
  }
  return $out
}

set places_before [dict create]
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The chain's own buffers are moved to the points and given the level's
# master, in their order from the driving end; points beyond them get new
# buffers.
# The repair's removal of buffers stopped the router's incremental mode
# (GRT-0703, a pin without a segment), so no buffer is removed.
global_route -start_incremental
# Slew and capacitance on the ECO stage's extraction: its later rounds only
# size and buffer for timing, and left three pins of the top over the slew
# limit at sign-off (a scan input at 414 ps against 320).
# The paths to be drawn are kept out of it, since their wires are about to
# change.
set kept {}
foreach path $path_eco_paths {
  lassign [port_path $block [lindex $path 0]] source chain sink
  set nets [list [$source getNet] [$sink getNet]]
  foreach inst $chain {
    lappend nets [[$inst findITerm Y] getNet]
  }
  foreach net $nets {
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
}
repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
foreach net $kept {
  $net setDoNotTouch 0
}

# buffers at points from the driving end towards a load pin, added from the
# far end, each ahead of the cell after it
proc add_buffers {load points master prefix} {
  foreach point [lreverse $points] {
    insert_buffer -net [get_nets -of_objects $load] -load_pins $load -buffer_cell $master -location $point \
      -buffer_name $prefix -net_name ${prefix}_net
    set new [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]]
    set load [get_pins [get_full_name $new]/A]
    puts [format "path eco %s: %s added at (%.1f, %.1f)" $prefix [get_full_name $new] {*}$point]
  }
  return [llength $points]
}

# A net that the repair leaves over the slew limit runs where no buffer can
# stand, such as across a block. A link from one driver to one load that
# spans more than a step north to south is drawn through the nearest of the
# level's channels, with a buffer at each step. Any other gets the largest
# buffer of its driver's family, at the driver's threshold voltage, where a
# buffer drives it; where a register or gate drives it, the violating load
# gets a buffer of the level's path_eco_drive_buffer at the driver's pin.
set linked 0
set driven 0
foreach pin [slew_violators $build/path_eco_slew.rpt] {
  set load_pin [get_pins -quiet $pin]
  if {[llength $load_pin] != 1} {
    utl::error FLW 36 "no cell pin for the slew violator $pin"
  }
  set load_iterm [sta::sta_to_db_pin $load_pin]
  set net [$load_iterm getNet]
  if {[lsearch -exact $kept $net] >= 0} continue
  set driver [only_driver $net]
  if {$driver eq ""} {
    puts "path eco: $pin is not driven by a cell, left"
    continue
  }
  lassign [pin_point $driver] x0 y0
  lassign [pin_point $load_iterm] x1 y1
  if {$path_eco_channels ne {} && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0
      && abs($y1 - $y0) > $path_eco_link_step} {
    set channel [lindex $path_eco_channels 0]
    foreach x $path_eco_channels {
      if {abs($x - ($x0 + $x1) / 2) < abs($channel - ($x0 + $x1) / 2)} {
        set channel $x
      }
    }
    set points [steps_along [list [list $x0 $y0] [list $channel $y0] [list $channel $y1] [list $x1 $y1]] $path_eco_link_step]
    puts [format "path eco: %s, from (%.1f, %.1f) to (%.1f, %.1f), drawn through x = %.1f" $pin $x0 $y0 $x1 $y1 $channel]
    incr linked [add_buffers $load_pin $points $path_eco_link_buffer path_eco_link]
    continue
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if {![is_buffer $inst] || ![regexp {^BUFx\d+f?_(.*)$} $name -> suffix]} {
    if {![info exists path_eco_drive_buffer]} {
      puts "path eco: $pin is driven by [$inst getName] ($name), not a buffer, left"
      continue
    }
    puts [format "path eco: %s, driven by %s (%s) from (%.1f, %.1f) at (%.1f, %.1f), given a buffer at the driver" \
      $pin [$inst getName] $name $x0 $y0 $x1 $y1]
    incr driven [add_buffers $load_pin [list [list $x0 $y0]] $path_eco_drive_buffer path_eco_drive]
    continue
  }
  set largest [[ord::get_db] findMaster BUFx16f_$suffix]
  if {$largest eq "NULL" || $name eq [$largest getName]} {
    puts "path eco: $pin is driven by [$inst getName] ($name), no larger buffer, left"
    continue
  }
  $inst swapMaster $largest
  puts "path eco: $pin, driver [$inst getName] $name resized to [$largest getName]"
}
set drawn 0
foreach path $path_eco_paths {
  lassign $path port waypoints step master
  lassign [port_path $block $port] source chain sink
  set points [concat [list [pin_point $source]] $waypoints [list [pin_point $sink]]]
  set points [steps_along $points $step]
  if {[llength $points] < [llength $chain]} {
    utl::error FLW 34 "$port: [llength $chain] buffers on the path and [llength $points] points to put them at"
  }
  set db_master [[ord::get_db] findMaster $master]
  for {set i 0} {$i < [llength $chain]} {incr i} {
    set inst [lindex $chain $i]
    lassign [lindex $points $i] x y
    $inst swapMaster $db_master
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus PLACED
    puts [format "path eco %s: %s moved to (%.1f, %.1f)" $port [$inst getName] $x $y]
    incr drawn
  }
  set load [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
  incr drawn [add_buffers $load [lrange $points [llength $chain] end] $master path_eco]
  # An output port's own buffer takes the path's master too: on release
  # 1.3's final database, scan_out[13]'s BUFx4f took 52 ps, the drawn
  # BUFx12f stages 33 to 40 ps each, and the path missed by 0.7 ps.
  if {[[[ord::get_db_block] findBTerm $port] getIoType] eq "OUTPUT"} {
    set port_buffer [$sink getInst]
    if {[[$port_buffer getMaster] getName] ne $master} {
      puts "path eco $port: [$port_buffer getName] [[$port_buffer getMaster] getName] resized to $master"
      $port_buffer swapMaster $db_master
    }
  }
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_path_eco.rpt
estimate_parasitics -global_routing
puts "path eco: [sta::max_slew_violation_count] slew violations on the global route's estimate"

# the chain's nets and those of every cell added, moved or resized, with
# their neighbours in the row
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name] || [dict get $places_before $name]
      ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    lappend changed $inst
  }
}
set touched [neighbour_nets $block $changed [um 0.3] 0]
puts "path eco: $drawn buffers drawn, $linked on links, $driven at drivers, [llength $changed] cells added or moved, [llength $touched] nets routed again"
set violations [route_again $block $touched]
if {$violations} {
  set violations [clean_up_violations $block]
}
if {$violations} {
  utl::error FLW 33 "$level has $violations router violations after the path eco"
}
if {![design_is_routed]} {
  utl::error FLW 22 "$level has unrouted nets after the path eco"
}
check_placement -verbose
global_connect
check_supplies
rename_nets_apart
save_stage 11_path_eco
extract_corners $build/path_eco
report_corners "after the path eco"
