# Instances, pins and nets of a netlist or database, flattened as the flow
# names them, for the functional ECO's comparison (eco_cones.py). NETLIST is a
# synthesized Verilog netlist, linked against the kit's and the macros' LEFs,
# or DATABASE an .odb. DUMP is the output.
source $::env(BUILD_DIR)/kit.tcl

if {[info exists ::env(NETLIST)]} {
  read_lef $kit(TECH_LEF)
  read_lef $kit(SC_LEF)
  foreach lef [concat $kit(ADDITIONAL_LEFS) [split [string trim $::env(EXTRA_LEFS)]]] {
    if {$lef ne ""} {
      read_lef $lef
    }
  }
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
} else {
  read_db $::env(DATABASE)
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "-" : [$net getName]}]
}

set block [ord::get_db_block]
set out [open $::env(DUMP) w]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out "port [$bterm getName] [$bterm getIoType] [net_name [$bterm getNet]]"
}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    lappend pins [list [[$iterm getMTerm] getName] [$iterm getIoType] [net_name [$iterm getNet]]]
  }
  if {![llength $pins]} continue
  puts $out "inst [$inst getName] [$master getName] [expr {[$master isBlock] ? "block" : "cell"}]"
  foreach pin $pins {
    puts $out "pin [$inst getName] [join $pin]"
  }
  incr count
}
close $out
puts "dumped $count instances with signal pins from [$block getName]"
