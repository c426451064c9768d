# clock port behind a register, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set input NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        foreach pin {CLK A} {
          if {[set input [[$load getInst] findITerm $pin]] ne "NULL"} break
        }
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Each clock's scan flops are cut into equal slices from west to east, one a
# chain. A chain runs south through the west half of its slice and back north
# through the east half, in bands that alternate direction, so that it starts
# and ends near the ports on the north edge.
proc chain_order {flops band} {
  set xs {}
  foreach flop $flops {
    lappend xs [lindex $flop 1]
  }
  set middle [lindex [lsort -real $xs] [expr {[llength $xs] / 2}]]
  set order {}
  foreach half {west east} {
    set bands {}
    foreach flop $flops {
      lassign $flop inst x y
      if {($half eq "west") != ($x < $middle)} continue
      dict lappend bands [expr {int(floor($y / $band))}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$half eq "west"} {
      set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

set block [ord::get_db_block]
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set clock [clock_source [$inst findITerm CLK]]
  dict lappend domains $clock [list $inst [dbu_um [expr {([$box xMin] + [$box xMax]) / 2}]] [dbu_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_chains $clock]} {
    error "[llength [dict get $domains $clock]] scan flops on clock '$clock', which has no chain"
  }
}

set ties {}
dict for {clock ports} $scan_chains {
  if {![dict exists $domains $clock]} {
    utl::warn FLW 1 "no scan flops on clock $clock, chains [join $ports {, }] left open"
    continue
  }
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set count [llength $ports]
  set index 0
  foreach port $ports {
    set first [expr {$index * [llength $flops] / $count}]
    set last [expr {($index + 1) * [llength $flops] / $count - 1}]
    set chain [chain_order [lrange $flops $first $last] $scan_band_um]
    incr index

    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $previous
    }
    foreach flop $chain {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set previous [net_of [$inst findITerm QN] "[$inst getName]_scan"]
    }

    # scan_out leaves the constant that the RTL drives it with
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {[set old [$scan_out getNet]] ne "NULL"} {
      $scan_out disconnect
      lappend ties $old
    }
    $scan_out connect $previous
    puts "chain $port on $clock: [llength $chain] flops"
  }
}

# constant drivers left with nothing to drive
foreach net [lsort -unique $ties] {
  if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [[lindex [$net getITerms] 0] getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $driver
  }
}
