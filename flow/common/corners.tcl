source $::env(PROJECT_DIR)/flow/common/setup.tcl
set repair_options {}
source $project/flow/$level/closure.tcl

# Slow and fast corners in one session. The macros have a typical view only,
# so the same file stands in both, under the SDC's extra derate.
proc read_corner_libs {} {
  global kit
  define_corners slow fast
  foreach lib $kit(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $kit(BC_NLDM_LIB_FILES) $kit(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# After the tree the SDC is read again, so that the port delays count from
# the registers' mean clock arrival at each corner.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]

  # The constraints source the platform's RC script, which puts the clock
  # wires back at 51 ohm/um. The tree is built and balanced on its own layer
  # (M5, 19 ohm/um, as the routed trees measure), so that layer is set again.
  set_wire_rc -clock -layer $::clock_wire_layer
}

# A net that has the name of an instance, as the clock tree stage gives its
# region roots, delays and block feeds and the eco round its tie cells, is
# read from a SPEF as that instance's pins, and its nodes are dropped
# (STA-1652); nor can it be read back from Verilog. Every session that
# extracts or reads the level's parasitics renames such nets alike.
proc rename_nets_apart {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}

# The SDC's port budgets take as reference the register nearest the mean
# clock arrival, chosen once, when the SDC is read. Sign-off reads the routed
# parasitics first and chooses at each corner. A stage chosen without
# parasitics took a register 3 ps ahead of the mean at the fast corner on
# top-21's final database, and the choice moved between sessions, so the
# stages that time routed parasitics give them here, as a script run before
# the constraints are read.
proc load_corner_stage {name {parasitics {}}} {
  global build
  read_corner_libs
  read_db $build/$name.odb
  if {$parasitics ne ""} {
    uplevel #0 $parasitics
  }
  read_tree_constraints
}

# Setup, then hold. A level that gives hold_repair_options repairs hold in a
# call of its own, so that a cap on the setup repair's iterations does not
# cut the hold repair short as well.
proc repair_setup_hold {setup_margin hold_margin} {
  global repair_options
  if {[info exists ::hold_repair_options]} {
    repair_timing -setup -setup_margin $setup_margin {*}$repair_options
    repair_timing -hold -hold_margin $hold_margin {*}$::hold_repair_options
  } else {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_options
  }
}

# worst setup and hold slack at each corner (ps)
proc corner_slacks {} {
  set slacks {}
  foreach corner {slow fast} {
    foreach {side delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "inf"}]
      dict set slacks $corner $side $slack
    }
  }
  return $slacks
}

proc report_corners {what} {
  dict for {corner sides} [corner_slacks] {
    puts [format "%s: %s setup %s ps, hold %s ps" $what $corner [dict get $sides setup] [dict get $sides hold]]
  }
}

# setup and hold reports of both corners, and the electrical violators
proc write_timing_reports {prefix} {
  global build
  foreach corner {slow fast} {
    report_checks -path_delay max -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $build/${prefix}_setup_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 \
      -digits 1 > $build/${prefix}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${prefix}_electrical.rpt
}

# Parasitics of the routed wires, written for each corner and read back into
# that corner. Extraction straight into a session with two corners leaves the
# corners without their wire parasitics.
proc extract_corners {prefix} {
  global kit
  if {![info exists ::process_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::process_corner X
  }
  extract_parasitics -ext_model_file $kit(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner {slow typical fast} {
    write_spef ${prefix}_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Insertion delay and spread of the core clock's registers, and each way's
# clock. With both corners loaded the latest arrival is the slow corner's and
# the earliest the fast corner's. The banks' clock pins are left out of the
# registers' figures: their feeds are timed against the bank views' own
# latency and listed apart.
proc clock_figures {path} {
  set figures [open $path w]
  foreach {corner property} {slow arrival_max_rise fast arrival_min_rise} {
    set times {}
    foreach pin [all_registers -clock_pins -clock [get_clocks clk]] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {$master eq $::macro_master || ([info exists ::bank_master] && $master eq $::bank_master)} continue
      lappend times [get_property $pin $property]
    }
    set times [lsort -real $times]
    puts $figures [format "registers %s: %d, latency %.1f to %.1f ps, mean %.1f, spread %.1f" $corner [llength $times] \
      [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::macro_master"] -filter "name == $::macro_clock_pin"] {
    puts $figures [format "%s: slow %.1f ps, fast %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $figures
}

proc routing_layers {} {
  global min_routing_layer max_routing_layer clock_min_layer
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_layer-$max_routing_layer
}

# the value of a net that a tie cell drives through inverters and buffers
proc constant_value {net} {
  global kit
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $kit(TIEHI_CELL_AND_PORT) 0]} {
      return 1
    } elseif {$master eq [lindex $kit(TIELO_CELL_AND_PORT) 0]} {
      return 0
    } elseif {[regexp {^(INV|BUF)} $master -> kind] && [$inst findITerm A] ne "NULL" && [[$inst findITerm A] getNet] ne "NULL"} {
      set value [constant_value [[$inst findITerm A] getNet]]
      if {$value eq ""} {
        return ""
      }
      return [expr {$kind eq "INV" ? !$value : $value}]
    }
  }
  return ""
}

# A constant net is left alone by repair_design, and one such net at the top
# (a bank request id bit that the table's depth holds at zero) ran 1.2 ns of
# slew to the four banks. Each load of a constant net longer than 50 um gets
# a tie cell of its own instead.
proc split_constant_nets {block} {
  global kit
  set split 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getBTerms]] || [$net getSigType] ne "SIGNAL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $xs] < 2} continue
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span <= [um 50.0]} continue
    set value [constant_value $net]
    if {$value eq ""} continue
    lassign [expr {$value ? $kit(TIEHI_CELL_AND_PORT) : $kit(TIELO_CELL_AND_PORT)}] tie_cell tie_port
    set tie_master [[ord::get_db] findMaster $tie_cell]
    set index 0
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set name [$net getName]_tie$index
      set tie [odb::dbInst_create $block $tie_master $name]
      set box [$load getBBox]
      $tie setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block $name]
      [$tie findITerm $tie_port] connect $tie_net
      $load disconnect
      $load connect $tie_net
      incr index
    }
    remove_unloaded $net
    incr split
  }
  puts "$split constant nets longer than 50 um given a tie cell at each load"
}

# a net left with its driver alone goes, with the inverter, buffer or tie
# cell that drives it, and so on up its input
proc remove_unloaded {net} {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]]} return
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(INV|BUF|TIE)} [[$inst getMaster] getName]]} return
  set input [$inst findITerm A]
  set upstream [expr {$input ne "NULL" ? [$input getNet] : "NULL"}]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$upstream ne "NULL"} {
    remove_unloaded $upstream
  }
}
