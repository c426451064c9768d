set project [file normalize [file dirname [info script]]/..]
foreach name {CORNER MODE TOP_DIR BANK_VIEW_DIR REFERENCE} {
  if {![info exists ::env($name)]} {
    error "flat reference: $name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set top_dir $::env(TOP_DIR)
source $top_dir/kit.tcl

# cells of the corner, the SRAMs' typical view and the bank's view of the corner
switch $corner {
  slow {set cell_libs $kit(LIB_FILES)}
  fast {set cell_libs $kit(BC_NLDM_LIB_FILES)}
  default {error "flat reference: corner $corner is neither slow nor fast"}
}
set cell_libs [lsearch -all -inline -not -glob $cell_libs */fakeram*.lib]
set cell_libs [lsearch -all -inline -not -glob $cell_libs */hnsf_bank_*.lib]
lappend cell_libs $kit(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $kit(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
lappend cell_libs $::env(BANK_VIEW_DIR)/hnsf_bank_$corner.lib
foreach file [concat $cell_libs [list $top_dir/final.odb $top_dir/final_$corner.spef]] {
  if {![file exists $file]} {
    error "flat reference: $file is missing"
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
  error "flat reference: no clock gate's falling arc condition found in the corner's cells"
}

# The top alone with each bank as its Liberty view, as sign-off times it. The
# database marks the banks and SRAMs as blocks, so that the mean clock arrival
# is taken over the top's own registers.
read_db $top_dir/final.odb
read_spef $top_dir/final_$corner.spef

set ::clock_tree_built 1
read_sdc $project/flow/hnsf_top/$mode.sdc
set_propagated_clock [all_clocks]

# the registers that at_mean_arrival chose
set references [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[dict exists $references $clock]} {
    error "flat reference: $mode.sdc took two reference registers for $clock"
  }
  set early [get_property [get_pins [list $pin]] arrival_min_rise]
  set late [get_property [get_pins [list $pin]] arrival_max_rise]
  set arrival [expr {($early + $late) / 2}]
  dict set references $clock [list $clock $pin [format %.1f $arrival] [format %.1f [mean_clock_arrival $clock]]]
}
if {![dict size $references]} {
  error "flat reference: $mode.sdc chose no reference register"
}
set channel [open $::env(REFERENCE) w]
puts $channel [join [dict values $references] "\n"]
close $channel
dict for {clock line} $references {
  puts "flat reference $mode $corner: [lindex $line 1], arrival [lindex $line 2] ps, mean [lindex $line 3] ps"
}
