# Flat timing of the top with its four banks as gates, one corner and one mode a
# session: both levels' final netlists, the top's parasitics and each bank's by
# read_spef -path. Inputs from the environment: CORNER (slow or fast), MODE (func
# or shift), TOP_DIR and BANK_DIR (build folders with final.v and final_CORNER.spef),
# REFERENCE (the port budgets' reference registers, from flat_reference.tcl),
# CONSTRAINTS (the mode's SDC as this session reads it) and REPORT (the output file).
set project [file normalize [file dirname [info script]]/..]
foreach name {CORNER MODE TOP_DIR BANK_DIR REFERENCE CONSTRAINTS REPORT} {
  if {![info exists ::env($name)]} {
    error "flat timing: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set top_dir $::env(TOP_DIR)
set bank_dir $::env(BANK_DIR)
source $top_dir/kit.tcl

# cells of the corner; the SRAMs have a typical view only. The kit's lists
# also name the bank's own Liberty view, which would stand in for the bank's
# netlist: it is left out, so that the banks are timed as gates.
switch $corner {
  slow {set cell_libs $kit(LIB_FILES)}
  fast {set cell_libs $kit(BC_NLDM_LIB_FILES)}
  default {error "flat timing: corner $corner is neither slow nor fast"}
}
set cell_libs [lsearch -all -inline -not -glob $cell_libs */fakeram*.lib]
set cell_libs [lsearch -all -inline -not -glob $cell_libs */hnsf_bank_*.lib]
lappend cell_libs $kit(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $kit(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
set inputs [list $top_dir/final.v $bank_dir/final.v $top_dir/final_$corner.spef $bank_dir/final_$corner.spef $::env(REFERENCE)]
foreach file $inputs {
  if {![file exists $file]} {
    error "flat timing: $file is missing"
  }
}

# The kit's clock gates put a condition on one falling arc that a gate held
# open meets, and the timer then drops the gate's unconditional rising arc, so
# that no rising edge passes a gate that scan shift holds open. Each gate is
# read without that condition, as sign-off reads it.
set lifted 0
foreach lib $cell_libs {
  set copy ""
  if {[file extension $lib] eq ".lib"} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set channel [file tempfile copy]
      puts -nonewline $channel $text
      close $channel
      incr lifted
    }
  }
  if {$copy eq ""} {
    read_liberty $lib
  } else {
    read_liberty $copy
    file delete $copy
  }
}
if {!$lifted} {
  error "flat timing: no clock gate's falling arc condition found in the corner's cells"
}

read_verilog $bank_dir/final.v
read_verilog $top_dir/final.v
link_design hnsf_top

read_spef $top_dir/final_$corner.spef
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  read_spef -path $bank $bank_dir/final_$corner.spef
}

# The port budgets count from the registers that sign-off takes on the top
# alone, where the mean clock arrival leaves the banks' registers out. Each
# at_mean_arrival of the mode's SDC is replaced by the register chosen there.
set channel [open $::env(REFERENCE)]
set references [dict create]
foreach line [split [string trim [read $channel]] "\n"] {
  lassign $line clock pin arrival mean
  dict set references $clock [list $pin $arrival $mean]
}
close $channel
set channel [open $project/flow/hnsf_top/$mode.sdc]
set constraints [read $channel]
close $channel
set replaced 0
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $constraints] {
  if {![dict exists $references $clock]} {
    error "flat timing: $::env(REFERENCE) names no reference register for $clock"
  }
  set pin [lindex [dict get $references $clock] 0]
  if {[llength [get_pins -quiet [list $pin]]] != 1} {
    error "flat timing: the reference pin $pin of $clock is missing"
  }
  set constraints [string map [list $call "\[list -clock $clock -reference_pin \[get_pins [list $pin]\]\]"] $constraints]
  incr replaced
}
if {!$replaced || [string match *at_mean_arrival* $constraints]} {
  error "flat timing: $mode.sdc has at_mean_arrival calls that were not replaced"
}
set channel [open $::env(CONSTRAINTS) w]
puts -nonewline $channel $constraints
close $channel

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

# The banks' ways carry the doubled derate of a typical-only view, as in the
# bank's own constraints.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Insertion delay and spread of the core clock's registers, over the top's own
# registers, each bank's, the top's registers at its ports, and all of them
# together, at this corner (one corner a session, so the late arrival is the
# corner's own). The SRAMs' clock pins are left out.
proc clock_lines {} {
  set groups [dict create]
  set arrivals [dict create]
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set group top
    regexp {^(u_bank[0-9])/} $name -> group
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      error "flat timing: $name has no clock arrival"
    }
    dict lappend groups $group $arrival
    dict lappend groups all $arrival
    dict set arrivals $name $arrival
  }
  set ports {}
  foreach pin [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrivals $cell] && ![string match u_bank* $cell] && $cell ni $ports} {
      lappend ports $cell
      dict lappend groups top_ports [dict get $arrivals $cell]
    }
  }
  set lines {}
  foreach group [lsort [dict keys $groups]] {
    set times [lsort -real [dict get $groups $group]]
    lappend lines [format "clock %s registers %d latency_min_ps %.1f latency_max_ps %.1f mean_ps %.1f spread_ps %.1f" \
      $group [llength $times] [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
  }
  return $lines
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set reference_lines {}
dict for {clock reference} $references {
  lassign $reference pin arrival mean
  set early [get_property [get_pins [list $pin]] arrival_min_rise]
  set late [get_property [get_pins [list $pin]] arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "flat timing: the reference pin $pin has no clock arrival"
  }
  lappend reference_lines [format "reference %s %s top_arrival_ps %s top_mean_ps %s flat_arrival_ps %.1f" \
    $clock $pin $arrival $mean [expr {($early + $late) / 2}]]
}
set report [open $::env(REPORT) w]
puts $report "flat $mode $corner setup_ps [format %.1f $setup] hold_ps [format %.1f $hold]"
puts $report [join $reference_lines "\n"]
if {$mode eq "func"} {
  puts $report [join [clock_lines] "\n"]
}
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $::env(REPORT)
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORT)
puts "flat $mode $corner: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
