source [file dirname [info script]]/layout.tcl

set level $::env(LEVEL)
set project [file normalize [file dirname [info script]]/..]
source $project/flow/$level/settings.tcl
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]

# targets of the plan's floorplan and test sections
if {$level eq "hnsf_bank"} {
  set target {
    utilization {52.0 54.0} aspect {1.4 0.03} chains 4
    pins {* top}
    macros {fakeram_256x64 {0 MY 1 MY 2 R0 3 R0 4 MY 5 MY 6 R0 7 R0}}
  }
} else {
  set target {
    utilization {0.0 100.0} aspect {} chains 5
    pins {mesh_* top clk top rst_n top pm_* left ring_* left scan_* left}
    macros {hnsf_bank {0 R0 1 R0 2 R0 3 R0}}
  }
}

proc layer_number {name} {
  global tech
  return [[$tech findLayer $name] getRoutingLevel]
}

proc edge_of {bterm} {
  global die
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {return top}
      if {[$box yMin] <= [$die yMin]} {return bottom}
      if {[$box xMin] <= [$die xMin]} {return left}
      if {[$box xMax] >= [$die xMax]} {return right}
    }
  }
  return none
}

# routing layers: the settings and the pins against the specification's top layer
set limits [open $project/signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer
close $limits
verdict routing_layers [expr {$max_routing_layer eq $top_layer}] "flow routes signals up to $max_routing_layer, specification $top_layer"
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > [layer_number $top_layer]} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict pin_layers [expr {![llength $high_pins]}] "[llength $high_pins] signal pins above $top_layer [lrange $high_pins 0 4]"

# utilization and outline
# The plan's utilization holds at the routed bank, so the placed design is
# held only to its upper bound, and the settings to both.
lassign [dict get $target utilization] low high
set value [utilization $block]
set planned [expr {[info exists utilization] ? 100.0 * $utilization : $value}]
verdict utilization [expr {$value <= $high && $planned >= $low && $planned <= $high}] \
  [format "placed %.1f%%, planned %.1f%% (%.0f to %.0f%%)" $value $planned $low $high]

# the die against the outline goal in the limits
set limits [open $project/signoff/$level.limits.toml]
set text [read $limits]
close $limits
set area_low 0.0
set area_high inf
foreach goal [regexp -all -inline {\[\[goal\]\][^\[]*} $text] {
  if {![regexp {figure\s*=\s*"die_area_um2"} $goal]} continue
  regexp {min\s*=\s*([0-9.]+)} $goal -> area_low
  regexp {max\s*=\s*([0-9.]+)} $goal -> area_high
}
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
verdict die_area [expr {$die_area >= $area_low && $die_area <= $area_high}] \
  [format "%.1f x %.1f um, %.0f um2 (%s to %s um2)" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_area $area_low $area_high]
if {[llength [dict get $target aspect]]} {
  lassign [dict get $target aspect] ratio tolerance
  set measured [expr {double([$core dx]) / [$core dy]}]
  verdict aspect_ratio [expr {abs($measured - $ratio) <= $tolerance && abs($aspect_ratio - $ratio) <= $tolerance}] \
    [format "core %.1f x %.1f um is %.3f:1, settings %.2f, target %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $measured $aspect_ratio $ratio]
}

# pin sides, first matching pattern wins
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  foreach {pattern edge} [dict get $target pins] {
    if {[string match $pattern $name]} {
      if {[edge_of $bterm] ne $edge} {
        lappend wrong "$name on [edge_of $bterm], not $edge"
      }
      break
    }
  }
}
verdict pin_sides [expr {![llength $wrong]}] "[llength $wrong] misplaced [lrange $wrong 0 2]"

# macro orientation, by the index in each instance's name
lassign [dict get $target macros] master orientations
set found {}
set wrong {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master} continue
  if {![regexp {([0-9]+)} [$inst getName] -> index]} continue
  dict set found $index 1
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  if {![dict exists $orientations $index] || [$inst getOrient] ne [dict get $orientations $index] || !$fixed} {
    lappend wrong "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict macro_orientation [expr {[dict size $found] == [dict size $orientations] && ![llength $wrong]}] \
  "[dict size $found] of [dict size $orientations] $master placed as planned [lrange $wrong 0 2]"

# keep-outs: a third of the bank's M6 tracks blocked to its own wiring, none
# of them within a wire's clearance of a supply strap
if {$level eq "hnsf_bank"} {
  set reserved [$tech findLayer $reserved_layer]
  set clearance [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $reserved && [$box getDX] >= [$die dx]} {
      dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
  }
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $reserved} {
          lappend straps [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set grid [$block findTrackGrid $reserved]
  set ys [expr {$grid eq "NULL" ? {} : [$grid getGridY]}]
  set free 0
  set off_track 0
  set under_strap 0
  dict for {y unused} $blocked {
    if {[lsearch -exact -integer $ys $y] < 0} {
      incr off_track
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$y + $clearance > [lindex $strap 0] && $y - $clearance < [lindex $strap 1]} {
        set clear 0
      }
    }
    if {$clear} {
      incr free
    } else {
      incr under_strap
    }
  }
  set required [expr {([llength $ys] + 2) / 3}]
  verdict reserved_tracks [expr {[llength $ys] > 0 && $free >= $required && $off_track == 0 && $under_strap == 0}] \
    "$free of [llength $ys] $reserved_layer tracks reserved and free of straps (a third is $required), $under_strap under a strap, $off_track off the tracks"
}

# the top's bank group, and the clamp gates at each bank's port edge (repair buffers aside)
if {$level eq "hnsf_top"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hnsf_bank" && [regexp {([0-9]+)} [$inst getName] -> index]} {
      dict set boxes $index [$inst getBBox]
    }
  }
  set xs {}
  set ys {}
  dict for {index box} $boxes {
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set flush [expr {[llength $xs] == 4 && [llength $ys] == 4 && [lindex $xs 0] == [$die xMin] && [lindex $xs end] == [$die xMax] && [lindex $ys 0] == [$die yMin]}]
  set channel_x [expr {[llength $xs] == 4 ? ([lindex $xs 2] - [lindex $xs 1]) / double($dbu) : -1}]
  set channel_y [expr {[llength $ys] == 4 ? ([lindex $ys 2] - [lindex $ys 1]) / double($dbu) : -1}]
  verdict bank_group [expr {$flush && $channel_x >= 0 && $channel_x <= 12.0 && $channel_y >= 0 && $channel_y <= 12.0}] \
    [format "%d banks, flush south, west and east: %s, channels %.3f and %.3f um (at most 12)" [dict size $boxes] [expr {$flush ? "yes" : "no"}] $channel_x $channel_y]

  set stray {}
  set clamp_cells 0
  foreach inst [$block getInsts] {
    if {![regexp {^u_clamp([0-9]+)/} [$inst getName] -> index] || ![dict exists $boxes $index]} continue
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    incr clamp_cells
    set bank [dict get $boxes $index]
    set box [$inst getBBox]
    if {[$box yMin] < [$bank yMax] || [$box yMax] > [$bank yMax] + round(($clamp_band_um + 1.0) * $dbu) || [$box xMin] < [$bank xMin] || [$box xMax] > [$bank xMax]} {
      lappend stray [$inst getName]
    }
  }
  verdict clamps [expr {$clamp_cells > 0 && ![llength $stray]}] "$clamp_cells clamp gates, [llength $stray] beyond [expr {$clamp_band_um + 1.0}] um of their bank's port edge [lrange $stray 0 2]"
}

# Scan chains, traced from each scan_in through flops and buffers to its
# scan_out. Repair can clone a flop, so a chain net may feed more than one SI
# and every branch is followed.
proc chain_length {bterm port} {
  set pending [list [list [$bterm getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net flops
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    if {"scan_out\[$port\]" in [lmap out [$net getBTerms] {$out getName}] && $flops > 0} {
      return $flops
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend pending [list [[$inst findITerm QN] getNet] [expr {$flops + 1}]]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend pending [list [[$inst getFirstOutput] getNet] $flops]
      }
    }
  }
  return 0
}
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} continue
  set flops [chain_length $bterm $port]
  if {$flops > 0} {
    incr chains
    lappend lengths "$port:$flops"
  }
}
verdict scan_chains [expr {$chains == [dict get $target chains]}] "$chains stitched (target [dict get $target chains]) [lsort -dictionary $lengths]"

finish
