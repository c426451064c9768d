source $::env(PROJECT_DIR)/flow/common/setup.tcl

# The level after a functional ECO, cells and macros without their wires, with
# the cells that the ECO added highlighted: the whole die, and the area around
# them.
read_db $build/final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

set added [open $build/added_cells.txt]
set x0 [$die xMax]
set y0 [$die yMax]
set x1 0
set y1 0
foreach line [split [read $added] "\n"] {
  if {$line eq ""} continue
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    utl::error FLW 45 "no added cell [lindex $line 0] in the final database"
  }
  select -type Inst -name [$inst getName] -highlight 0
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
close $added
if {$x1 == 0} {
  utl::error FLW 46 "no added cells to show"
}

save_image -width 1000 -area [list 0 0 [dbu_um [$die xMax]] [dbu_um [$die yMax]]] $::env(PICTURE)
set margin [um 25.0]
save_image -width 1000 -area [list [dbu_um [expr {$x0 - $margin}]] [dbu_um [expr {$y0 - $margin}]] \
  [dbu_um [expr {$x1 + $margin}]] [dbu_um [expr {$y1 + $margin}]]] [file rootname $::env(PICTURE)]_zoom.png
exit
