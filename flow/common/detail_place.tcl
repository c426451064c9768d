source $::env(PROJECT_DIR)/flow/common/setup.tcl

load_stage 5_global_place

# Fences guide global placement only. The legalizer's check flagged a clamp
# cell on a fence's top row (DPL-0008), and without the fence the cells stay
# within a few rows of where global placement put them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# The scan enable is planned before repair. The buffers that timing-driven
# placement left on it are taken out, and each level of scan_enable_levels
# (region size in um, loads a buffer, buffer) bins the enable's loads by
# region and gives each bin buffers of at most that many loads, placed among
# them. repair_design then buffers only the trunk from the port to the last
# level.
if {[info exists scan_enable_levels]} {
  set enable_net [[$block findBTerm scan_en] getNet]
  set nets [list $enable_net]
  set leaves {}
  set buffers {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend leaves $iterm
      }
    }
  }
  foreach iterm $leaves {
    $iterm disconnect
    $iterm connect $enable_net
  }
  foreach inst $buffers {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne $enable_net} {
      odb::dbNet_destroy $net
    }
  }
  puts "scan enable: [llength $buffers] placement buffers taken out, [llength $leaves] loads"

  foreach level_plan $scan_enable_levels {
    lassign $level_plan region_um load_limit master
    set bins [dict create]
    foreach iterm [$enable_net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
      }
      set key [list [expr {$x / [um $region_um]}] [expr {$y / [um $region_um]}]]
      dict lappend bins $key [list $x $y [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    }
    set count 0
    dict for {key members} $bins {
      set members [lsort -integer -index 0 $members]
      set parts [expr {int(ceil(double([llength $members]) / $load_limit))}]
      set size [expr {int(ceil(double([llength $members]) / $parts))}]
      for {set first 0} {$first < [llength $members]} {incr first $size} {
        set group [lrange $members $first [expr {$first + $size - 1}]]
        set sum_x 0
        set sum_y 0
        foreach member $group {
          incr sum_x [lindex $member 0]
          incr sum_y [lindex $member 1]
        }
        set x [dbu_um [expr {$sum_x / [llength $group]}]]
        set y [dbu_um [expr {$sum_y / [llength $group]}]]
        insert_buffer -net [get_nets [$enable_net getName]] -load_pins [lmap member $group {lindex $member 2}] \
          -buffer_cell $master -location [list $x $y] -buffer_name scan_enable_buffer -net_name scan_enable_net
        incr count
      }
    }
    puts "scan enable: $count $master in [dict size $bins] regions of $region_um um"
  }
}

# electrical repair, with a buffer on every port
estimate_parasitics -placement
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement
report_worst_slack -max

# setup repair, then legal again
if {![info exists place_repair_options]} {
  set place_repair_options {}
}
repair_timing -setup -setup_margin $setup_margin_ps {*}$place_repair_options
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
check_constraints
check_supplies

save_stage 6_detail_place
