source $::env(PROJECT_DIR)/flow/common/corners.tcl
source $::env(PROJECT_DIR)/flow/common/eco_route.tcl

# The start is the base's final database, with its own parasitics, which the
# level's ECO reads from BUILD_DIR and writes, with its reports, to ECO_DIR.
set eco_dir $::env(ECO_DIR)
load_corner_stage final {
  rename_nets_apart
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
  }
}
set build $eco_dir
routing_layers
source $eco_dir/patch.tcl
set block [ord::get_db_block]
set db [ord::get_db]
report_corners "start"

proc start_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set ends {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend ends [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend ends [$bterm getName]
    }
    dict set pins [$net getName] [lsort $ends]
  }
  return $pins
}

# the database net that a patch reference names
proc referenced_net {block reference} {
  lassign $reference kind name pin
  switch $kind {
    db - new {
      set net [$block findNet $name]
    }
    pin {
      set inst [$block findInst $name]
      set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm $pin] getNet]}]
    }
    port {
      set bterm [$block findBTerm $name]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
  }
  if {$net eq "NULL"} {
    utl::error FLW 40 "the patch names $reference, which the database does not hold"
  }
  return $net
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)} [$master getName]]}]
}

# A net that has lost its last load goes, with the logic cell that drives it
# once none of that cell's outputs has a load, and so on up its inputs.
proc sweep_net {block net} {
  global swept
  if {[llength [$net getBTerms]]} return
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {$driver ne "NULL"} {
    if {![is_logic $driver]} return
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        if {[llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]]} return
      }
    }
  }
  set upstream {}
  if {$driver ne "NULL"} {
    foreach iterm [$driver getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        lappend upstream [$iterm getNet]
      } elseif {[$iterm getNet] ne $net} {
        set other [$iterm getNet]
        $iterm disconnect
        if {[$other getWire] ne "NULL"} {
          odb::dbWire_destroy [$other getWire]
        }
        odb::dbNet_destroy $other
      }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $upstream] {
    sweep_net $block $input
  }
}

# Fill and decap cells come out, so that the new cells find room, and are
# put back by the final stage.
proc remove_fill {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      odb::dbInst_destroy $inst
      incr count
    }
  }
  puts "eco: $count fill cells removed"
}

set places_before [start_places $block]
set pins_before [net_pins $block]
remove_fill $block
global_route -start_incremental

# the new cells and their nets
set added {}
foreach cell $eco_cells {
  lassign $cell name master origin
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    utl::error FLW 41 "no master $master for $name"
  }
  lappend added [odb::dbInst_create $block $lib_master $name]
  puts "eco: $name $master, from $origin"
}
foreach output $eco_outputs {
  lassign $output name pin net_name
  set net [odb::dbNet_create $block $net_name]
  [[$block findInst $name] findITerm $pin] connect $net
}
foreach input $eco_inputs {
  lassign $input name pin
  [[$block findInst $name] findITerm $pin] connect [referenced_net $block [lrange $input 2 end]]
}

# the changed endpoints move to their new cones, and what drove them alone goes
set swept {}
set released {}
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin
  set net [referenced_net $block [lrange $endpoint 2 end]]
  if {$name eq "port"} {
    set bterm [$block findBTerm $pin]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
  } else {
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
  }
  puts "eco: $name/$pin from [expr {$old eq "NULL" ? "nothing" : [$old getName]}] to [$net getName]"
  if {$old ne "NULL"} {
    lappend released $old
  }
}
foreach net $released {
  sweep_net $block $net
}
puts "eco: [llength $added] cells added, [llength $swept] swept: $swept"

# Each new cell starts at the mean place of the placed pins on its nets, the
# others new cells' too as they settle, and is then legalized with every start
# cell locked where it is.
proc settle_new_cells {block cells} {
  set placed [dict create]
  for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $cells {
      set sum_x 0
      set sum_y 0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[$other_inst getPlacementStatus] eq "NONE" && ![dict exists $placed [$other_inst getName]]} continue
          set box [$other_inst getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
      }
    }
  }
  if {[dict size $placed] != [llength $cells]} {
    utl::error FLW 42 "[expr {[llength $cells] - [dict size $placed]}] new cells have no placed neighbour"
  }
}

proc legalize_new_cells {block places} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

settle_new_cells $block $added

# The new cells' nets are routed after the start's, and get no parasitics
# before they are, so repair cannot size them for their wires. Each new cell
# therefore takes the LVT flavour and the next drive up. The first ECO run,
# with synthesis's own sizes, left the match 34.3 ps short at a line-buffer
# write enable, its AO32x1 (RVT) taking 127 ps on 11.5 fF.
proc stronger_master {db name} {
  regsub {_ASAP7_75t_[A-Z]+$} $name _ASAP7_75t_L faster
  foreach {from to} {BUFx2_ BUFx4f_ x1_ x2_ x2_ x3_} {
    if {[string first $from $faster] >= 0} {
      set candidate [string map [list $from $to] $faster]
      if {[$db findMaster $candidate] ne "NULL"} {
        return $candidate
      }
    }
  }
  return $faster
}

foreach inst $added {
  set master [stronger_master $db [[$inst getMaster] getName]]
  if {$master ne [[$inst getMaster] getName]} {
    puts "eco: [$inst getName] [[$inst getMaster] getName] taken as $master"
    $inst swapMaster [$db findMaster $master]
  }
}

# A start net that now also runs to new cells far from its driver feeds them
# through a buffer of their own beside the driver, so that the new wire does
# not load the start paths through that driver.
proc isolate_new_loads {block added limit_um master} {
  set new [dict create]
  foreach inst $added {
    dict set new [$inst getName] 1
  }
  set count 0
  set nets {}
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  foreach net [lsort -unique $nets] {
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [dict exists $new [[$driver getInst] getName]]} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![dict exists $new [[$iterm getInst] getName]]} continue
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > [um $limit_um]} {
        lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {![llength $far]} continue
    insert_buffer -net [get_nets -of_objects [lindex $far 0]] -load_pins $far -buffer_cell $master \
      -location [list [dbu_um $driver_x] [dbu_um $driver_y]] -buffer_name eco_tap -net_name eco_tap_net
    puts "eco: [$net getName] feeds [llength $far] far new pins through a buffer beside its driver"
    incr count
  }
  return $count
}
isolate_new_loads $block $added 20.0 BUFx4f_ASAP7_75t_L
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
    $inst setPlacementStatus PLACED
  }
}
legalize_new_cells $block $places_before
report_corners "patched"

# The local repair round. The changed endpoints' new cones skip the hold
# buffers that the flow put on their old nets. Each endpoint whose fast hold
# slack is under the level's ECO margin gets a delay buffer on the input of a
# new cell where its shortest path enters the cone, one at a time, so that the
# cone's other inputs, such as a late match, keep their setup slack. Start
# cells are then made dont_touch, so that setup repair, where a side misses,
# sizes and buffers only the new cells.
proc hold_path {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -scenes fast -group_path_count 1]
  return [lindex $paths 0]
}

proc setup_slack {pin} {
  set paths [find_timing_paths -to $pin -path_delay max -scenes slow -group_path_count 1]
  return [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
}

# the first input pin on the path of a cell that the ECO added (the path lists
# its pins from the end)
proc cone_entry {path places} {
  foreach pin [lreverse [[$path path] pins]] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm isInputSignal] && ![dict exists $places [[$iterm getInst] getName]]} {
      return $pin
    }
  }
  return ""
}

set delay_buffers 0
foreach endpoint $eco_endpoints {
  lassign $endpoint name pin_name
  if {$name eq "port"} continue
  set pin [get_pins "$name/$pin_name"]
  for {set count 0} {$count < 8} {incr count} {
    set path [hold_path $pin]
    if {$path eq "" || [get_property $path slack] >= $eco_hold_margin_ps} break
    set entry [cone_entry $path $places_before]
    if {$entry eq ""} {
      set entry $pin
    }
    set load [sta::sta_to_db_pin $entry]
    set box [[$load getInst] getBBox]
    insert_buffer -net [get_nets -of_objects $entry] -load_pins $entry -buffer_cell $kit(HOLD_BUF_CELL) \
      -location [list [dbu_um [$box xMin]] [dbu_um [$box yMin]]] -buffer_name eco_hold -net_name eco_hold_net
    puts "eco: delay buffer in front of [get_full_name $entry]"
    incr delay_buffers
  }
  set path [hold_path $pin]
  puts [format "eco: %s/%s hold %.1f ps, setup %.1f ps, after %d delay buffers" $name $pin_name \
    [expr {$path eq "" ? "inf" : [get_property $path slack]}] [setup_slack $pin] $count]
}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]] && [$inst getPlacementStatus] eq "NONE"} {
    $inst setPlacementStatus PLACED
  }
}
set free {}
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    lappend free [$inst getName]
  }
}
set_dont_touch [get_cells -hierarchical *]
unset_dont_touch [get_cells $free]
dict for {corner sides} [corner_slacks] {
  if {[dict get $sides setup] < 0.0} {
    repair_timing -setup -setup_margin 0 {*}$repair_options
    break
  }
}
legalize_new_cells $block $places_before
global_route -end_incremental -congestion_report_file $build/congestion_functional_eco.rpt
report_corners "repaired"

# the nets whose pins changed lose their wires and are routed again
set pins_after [net_pins $block]
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    dict set touched $name $net
  }
}
set violations [route_again $block [dict values $touched]]
puts "eco: router violations: $violations"
if {$violations} {
  set violations [clean_up_violations $block]
}
if {$violations} {
  utl::error FLW 43 "$violations router violations after the functional eco"
}
if {![design_is_routed]} {
  utl::error FLW 44 "unrouted nets after the functional eco"
}
check_placement -verbose
global_connect
check_supplies
rename_nets_apart

# what the round changed against the start
set added_count 0
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places_before $name]} {
    if {![[$inst getMaster] isFiller]} {
      incr added_count
    }
    continue
  }
  lassign [dict get $places_before $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    incr moved
  }
}
set removed 0
dict for {name place} $places_before {
  if {[$block findInst $name] eq "NULL" && ![[$db findMaster [lindex $place 0]] isFiller]} {
    incr removed
  }
}
set names [open $build/added_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $places_before [$inst getName]]} {
    puts $names "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
  }
}
close $names
set figures [open $build/functional_eco.txt w]
foreach {label value} [list "cells added" $added_count "cells removed" $removed "cells resized" $resized \
    "cells moved" $moved "nets routed again" [dict size $touched] "router violations" $violations] {
  puts $figures "$label: $value"
  puts "eco: $label: $value"
}
close $figures

# timing of the routed result is read by the final stage, on its extraction
save_stage 10_eco
