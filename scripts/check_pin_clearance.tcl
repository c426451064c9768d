# Checks that every port pin has a way into the die: the pin's track, from
# the pin inward for ESCAPE_UM (0.2 um unless set: room for a via off the pin
# and the end-of-line spacing), keeps the layer's spacing from every supply
# shape on the pin's layer, wires and via pads alike. The spacing is the
# layer's, looked up at the wider of the two shapes. A pin that fails it meets
# a strap or a via stack of the grid at the die edge, which the router cannot
# mend.
source [file dirname [info script]]/layout.tcl

set escape [expr {[info exists ::env(ESCAPE_UM)] ? $::env(ESCAPE_UM) : 0.2}]
set escape_dbu [expr {round($escape * $dbu)}]
set die [$block getDieArea]

# supply shapes by layer, {xMin yMin xMax yMax}, those near the die edge only
set supply [dict create]
set supply_count 0
set margin [expr {$escape_dbu + $dbu}]
proc near_edge {x0 y0 x1 y1} {
  global die margin
  return [expr {$x0 < [$die xMin] + $margin || $x1 > [$die xMax] - $margin || \
    $y0 < [$die yMin] + $margin || $y1 > [$die yMax] - $margin}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        # a via's boxes are drawn about its origin, the centre of its outline
        set shapes {}
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] ne "ROUTING"} continue
          lappend shapes [list [$layer getName] [list [$part xMin] [$part yMin] [$part xMax] [$part yMax]]]
        }
        set low_x [tcl::mathfunc::min {*}[lmap s $shapes {lindex $s 1 0}]]
        set high_x [tcl::mathfunc::max {*}[lmap s $shapes {lindex $s 1 2}]]
        set low_y [tcl::mathfunc::min {*}[lmap s $shapes {lindex $s 1 1}]]
        set high_y [tcl::mathfunc::max {*}[lmap s $shapes {lindex $s 1 3}]]
        set origin_x [expr {$x - ($low_x + $high_x) / 2}]
        set origin_y [expr {$y - ($low_y + $high_y) / 2}]
        foreach shape $shapes {
          lassign [lindex $shape 1] x0 y0 x1 y1
          set placed [list [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
          incr supply_count
          if {[near_edge {*}$placed]} {
            dict lappend supply [lindex $shape 0] $placed
          }
        }
      } else {
        incr supply_count
        if {[near_edge [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          dict lappend supply [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
if {$supply_count == 0} {
  verdict supply 0 "no supply shapes in the layout"
  finish
}

set pins 0
set blocked 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      incr pins
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      # the lane runs from the pin inward, away from the nearest die edge
      set to_edge [dict create \
        left [expr {$x0 - [$die xMin]}] right [expr {[$die xMax] - $x1}] \
        bottom [expr {$y0 - [$die yMin]}] top [expr {[$die yMax] - $y1}]]
      set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
      switch $edge {
        left {set x1 [expr {$x1 + $escape_dbu}]}
        right {set x0 [expr {$x0 - $escape_dbu}]}
        bottom {set y1 [expr {$y1 + $escape_dbu}]}
        top {set y0 [expr {$y0 - $escape_dbu}]}
      }
      set pin_width [expr {min([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      if {![dict exists $supply $name]} continue
      foreach shape [dict get $supply $name] {
        lassign $shape s0 t0 s1 t1
        set width [expr {max($pin_width, min($s1 - $s0, $t1 - $t0))}]
        set space [$layer getSpacing $width $escape_dbu]
        if {$s0 < $x1 + $space && $s1 > $x0 - $space && $t0 < $y1 + $space && $t1 > $y0 - $space} {
          incr blocked
          if {$blocked <= 20} {
            puts [format "  %s on %s at (%.3f %.3f): supply shape (%.3f %.3f)-(%.3f %.3f) within %.3f um of its lane" \
              [$bterm getName] $name [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
              [expr {$s0 / double($dbu)}] [expr {$t0 / double($dbu)}] [expr {$s1 / double($dbu)}] [expr {$t1 / double($dbu)}] \
              [expr {$space / double($dbu)}]]
          }
          break
        }
      }
    }
  }
}
if {$pins == 0} {
  verdict pins 0 "no port pins in the layout"
} else {
  verdict pin_clearance [expr {$blocked == 0}] "$blocked of $pins port pins meet a supply shape within [format %.2f $escape] um of the edge"
}
finish
