source $::env(PROJECT_DIR)/flow/common/setup.tcl

load_stage 3_pdn
set block [ord::get_db_block]

# Synchronizer stages stay plain flops, so that no chain starts or ends on a
# first stage. They are found by their module in the hierarchical netlist.
set children {}
set module ""
set netlist [open $build/1_synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+\\?([^\s(]+)} $line -> name]} {
    set module $name
  } elseif {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s*\($} $line -> type instance]} {
    dict lappend children $module [list $type $instance]
  }
}
close $netlist
set excluded_paths {}
set pending [list [list $level ""]]
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry module path
  if {![dict exists $children $module]} continue
  foreach child [dict get $children $module] {
    lassign $child type instance
    set child_path [expr {$path eq "" ? $instance : "$path/$instance"}]
    if {[lsearch -glob $scan_exclude_modules [lindex [split $type \$] 0]] >= 0} {
      lappend excluded_paths $child_path
    } elseif {[dict exists $children $type]} {
      lappend pending [list $type $child_path]
    }
  }
}

# the remaining DFFHQN flops become the SDFH of the same drive and flavour
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set path [string map {\\ {}} $name]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive flavour]} continue
  set synchronizer 0
  foreach excluded $excluded_paths {
    if {[string first "$excluded/" $path] == 0} {
      set synchronizer 1
    }
  }
  if {$synchronizer} {
    incr kept
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFH${drive}_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, $kept synchronizer stages kept"

global_connect
check_supplies
save_stage 4_scan
