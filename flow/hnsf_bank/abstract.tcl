source $::env(PROJECT_DIR)/flow/common/setup.tcl

# One corner a session, because a model written with several loaded takes the
# slow clock-to-output at every corner and hides hold at the top.
set view $::env(VIEW)
set source $::env(VIEW_SOURCE)
set views $::env(VIEW_DIR)
switch $view {
  slow {
    set libs $kit(LIB_FILES)
  }
  typical {
    set libs [concat $kit(TC_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)]
  }
  fast {
    set libs [concat $kit(BC_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)]
  }
  lef {
    set libs {}
  }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $build/$source.odb
set block [ord::get_db_block]

# The model is written as sign-off reads the constraints, with no port
# drivers. The routed bank is timed on its extracted parasitics and its built
# tree, the placed one on estimates with an ideal clock.
if {$view ne "lef"} {
  unset ::flow_leaves_scan_free
  set ::timing_view 1
  if {$source eq "final"} {
    read_spef $build/final_$view.spef
    set ::clock_tree_built 1
    read_sdc $project/flow/$level/func.sdc
    set_propagated_clock [all_clocks]
  } else {
    read_sdc $project/flow/$level/func.sdc
    source $kit(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set_clock_latency -source 0 [all_clocks]
  }
  write_timing_model -library_name ${level}_$view $views/${level}_$view.lib
  exit
}

# The abstract blocks every layer that the bank uses, but M6 only between the
# tracks that the bank keeps free, so the top can route over it there.
set reserved [[ord::get_db_tech] findLayer $reserved_layer]
set tracks {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved} {
    lappend tracks [expr {([$box yMin] + [$box yMax]) / 2}]
    odb::dbObstruction_destroy $obstruction
  }
}
set tracks [lsort -integer $tracks]
write_abstract_lef -bloat_occupied_layers $views/$level.bloated.lef

set die [$block getDieArea]
set clearance [expr {[$reserved getWidth] / 2 + [$reserved getSpacing]}]
set bands {}
set bottom [$die yMin]
foreach y [concat $tracks [list [expr {[$die yMax] + $clearance}]]] {
  set top [expr {min($y - $clearance, [$die yMax])}]
  if {$top > $bottom} {
    lappend bands [format "     RECT  %s %s %s %s ;" [dbu_um [$die xMin]] [dbu_um $bottom] [dbu_um [$die xMax]] [dbu_um $top]]
  }
  set bottom [expr {$y + $clearance}]
}
set source [open $views/$level.bloated.lef]
set text [read $source]
close $source
# A band spans two blocked tracks and the spacing between them, so its own
# width (0.096 um on M6) would call for the wide-metal spacing (0.072 um) at
# the free track beside it. What stands under a band is the bank's wiring at
# the layer's width, routed at the layer's spacing from the reserved track, so
# the bands are checked at that width: DESIGNRULEWIDTH, which the router
# honours on obstructions.
set rule_width [dbu_um [$reserved getWidth]]
set pattern "\n    LAYER $reserved_layer ;\n     RECT  \[^\n\]*;\n"
set bands_text "\n    LAYER $reserved_layer DESIGNRULEWIDTH $rule_width ;\n[join $bands \n]\n"
if {![regsub $pattern $text $bands_text text]} {
  utl::error FLW 8 "no $reserved_layer obstruction in the abstract"
}
set lef [open $views/$level.lef w]
puts -nonewline $lef $text
close $lef
puts "abstract: $reserved_layer open on [llength $tracks] tracks, blocked in [llength $bands] bands"
