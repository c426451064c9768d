set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set project $::env(PROJECT_DIR)
source $build/kit.tcl
source $project/flow/$level/settings.tcl
source $kit(PLATFORM_DIR)/liberty_suppressions.tcl

# Repair may size the SDFH scan flops that synthesis was kept from using, but
# not the negative-edge SDFL ones.
set block_dont_use [lsearch -all -inline -not -exact $kit(DONT_USE_CELLS) SDF*]
lappend block_dont_use SDFL*

proc read_kit_lefs {} {
  global kit
  read_lef $kit(TECH_LEF)
  read_lef $kit(SC_LEF)
  foreach lef $kit(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

proc read_slow_libs {} {
  global kit
  foreach lib $kit(LIB_FILES) {
    read_liberty $lib
  }
}

# The flow leaves scan_en free, so that scan_en is buffered and shift paths
# are repaired too. Sign-off holds it in each mode by case analysis.
set ::flow_leaves_scan_free 1

# Runs a script and fails on any warning that it prints, such as a
# constraint that matches nothing or an unconstrained endpoint.
proc strictly {what script} {
  utl::redirectStringBegin
  set code [catch {uplevel 1 $script} result]
  set text [utl::redirectStringEnd]
  puts -nonewline $text
  if {$code} {
    error $result
  }
  if {[regexp -nocase {warning} $text]} {
    utl::error FLW 2 "$what is not clean"
  }
}

proc read_constraints {} {
  global project level kit block_dont_use
  strictly "reading [file tail $project/flow/$level/func.sdc]" {
    read_sdc $project/flow/$level/func.sdc
  }
  source $kit(PLATFORM_DIR)/setRC.tcl
  set_dont_use $block_dont_use
}

proc check_constraints {} {
  strictly "check_setup" {
    check_setup
  }
}

# every macro fixed, inside the die, on the manufacturing grid and clear of the others
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 3 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 4 "macro $name lies outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      utl::error FLW 5 "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        utl::error FLW 6 "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# every supply pin on a net
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 7 "$open supply pins are unconnected"
  }
}

proc load_stage {name} {
  global build
  read_slow_libs
  read_db $build/$name.odb
  read_constraints
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
}

proc placement_site {} {
  global kit
  foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite $kit(PLACE_SITE)]] ne "NULL"} {
      return $site
    }
  }
  error "no site $kit(PLACE_SITE)"
}

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# port names of the given buses, each bus in bit order
proc ports_in_order {buses} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      set bus $name
      set bit 0
    }
    dict lappend bits $bus [list $bit $name]
  }
  set names {}
  foreach bus $buses {
    if {![dict exists $bits $bus]} {
      error "no port $bus"
    }
    foreach bit [lsort -integer -index 0 [dict get $bits $bus]] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# pins spread evenly along one die edge between two offsets (um), on the edge layer's tracks
proc place_pins_along {names edge layer from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [dbu_um [$tech_layer getPitch]]
  set width [dbu_um [$tech_layer getWidth]]
  set length [expr {8 * $width}]
  set step [expr {($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set offset [expr {$from + ($index + 0.5) * $step}]
    set offset [expr {(floor($offset / $pitch) + 0.25) * $pitch}]
    switch $edge {
      top {
        set location [list $offset [expr {[dbu_um [$die yMax]] - $length / 2}]]
        set size [list $width $length]
      }
      left {
        set location [list [expr {$length / 2}] $offset]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
