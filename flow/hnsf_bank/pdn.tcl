add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails on every row, M5 straps across the whole bank, over the ways too, and
# M6 straps that are the bank's supply pins for the top's M7.
define_pdn_grid -name bank -pins $pin_strap_layer
add_pdn_stripe -grid bank -layer [lindex $rail_layers 0] -width 0.018 -followpins
add_pdn_stripe -grid bank -layer [lindex $rail_layers 1] -width 0.018 -followpins
add_pdn_stripe -grid bank -layer $strap_layer -width 0.12 -spacing 0.072 -pitch $strap_pitch_um -offset 0.3
add_pdn_stripe -grid bank -layer $pin_strap_layer -width 0.288 -spacing 0.096 -pitch $pin_strap_pitch_um -offset 0.513
add_pdn_connect -grid bank -layers [list [lindex $rail_layers 0] [lindex $rail_layers 1]]
add_pdn_connect -grid bank -layers [list [lindex $rail_layers 1] $strap_layer]
add_pdn_connect -grid bank -layers [list $strap_layer $pin_strap_layer]

# the ways' M4 supply pins meet the M5 straps that cross them
define_pdn_grid -name ways -macro -cells $macro_master -halo [list $macro_halo_um $macro_halo_um $macro_halo_um $macro_halo_um]
add_pdn_connect -grid ways -layers [list M4 $strap_layer]

pdngen

# A third of the M6 tracks is left to the top's buses: every third track,
# and where that one lies under a supply strap, the next free tracks above
# it. The obstructions come after the grid, which would otherwise lose its M6
# straps, and they stay out of the abstract, so the top sees those tracks free.
set block [ord::get_db_block]
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set half_width [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $reserved} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set die [$block getDieArea]
set tracks 0
set kept 0
foreach y [[$block findTrackGrid $reserved] getGridY] {
  set due [expr {$tracks / $reserved_track_period + 1}]
  set free 1
  foreach strap $straps {
    if {$y + $half_width > [lindex $strap 0] && $y - $half_width < [lindex $strap 1]} {
      set free 0
    }
  }
  if {$free && $kept < $due} {
    odb::dbObstruction_create $block $reserved [$die xMin] [expr {$y - [$reserved getWidth] / 2}] [$die xMax] [expr {$y + [$reserved getWidth] / 2}]
    incr kept
  }
  incr tracks
}
puts "reserved $kept of $tracks $reserved_layer tracks"
