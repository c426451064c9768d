source $::env(PROJECT_DIR)/flow/common/corners.tcl

read_corner_libs
read_db $build/6_detail_place.odb
read_constraints
set block [ord::get_db_block]

# A clock gate that clocks registers spread over a wide area needs a deep
# tree of its own, and the builder then clocks the gate far ahead of the
# ungated registers, so that the gate's enable misses its setup check. Where
# the level sets gate_sink_limit, each gate is split into copies with the same
# clock, enable and test inputs, one copy for each group of at most that many
# registers within gate_sink_span_um (width and height added), the groups
# found by halving the registers' spread in turn along its longer side. Each
# copy stands at its group's centre and is then clocked
# near its registers, with a tree of one level below it.
proc sink_groups {sinks limit span} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] == 1 || ([llength $sinks] <= $limit && $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$height > $width ? 2 : 1}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [sink_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [sink_groups [lrange $sorted $half end] $limit $span]]
}

if {[info exists gate_sink_limit]} {
  set copies 0
  set split 0
  set copy_master [[ord::get_db] findMaster $gate_copy_master]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]] || [$master getName] eq $macro_gate_master} continue
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$output getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sinks {}
        break
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} continue
    $inst swapMaster $copy_master
    set master $copy_master
    set groups [sink_groups $sinks $gate_sink_limit [um $gate_sink_span_um]]
    if {[llength $groups] == 1} continue
    incr split
    set number 0
    foreach group [lrange $groups 1 end] {
      incr number
      set copy [odb::dbInst_create $block $master [$inst getName]_copy$number]
      set net [odb::dbNet_create $block [$output getName]_copy$number]
      $net setSigType CLOCK
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set input [$iterm getNet]
        if {$input ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect $input
        }
      }
      [$copy findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr copies
    }
    set sum_x 0
    set sum_y 0
    set group [lindex $groups 0]
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  }
  puts "clock gates split at $gate_sink_limit registers and $gate_sink_span_um um: $split gates, $copies copies added"

  # the enables now reach copies far apart, over wires that placement never
  # buffered
  detailed_placement
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin_pct -cap_margin $cap_margin_pct
  detailed_placement
}

# The SRAMs' clock gates leave the clock net before the tree is built. The
# builder would put them on a macro tree of their own and clock the ways
# ahead of the registers that feed them, so they join the register tree after.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set driver ""
  foreach iterm [[[$inst findITerm $macro_clock_pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
    error "macro [$inst getName] is not clocked through a clock gate"
  }
  lappend gates [list $driver [[$driver findITerm CLK] getNet]]
  [$driver findITerm CLK] disconnect
}
puts "SRAM clock gates taken off the tree: [llength $gates]"

# Hardened blocks bring their own tree, whose latency their Liberty gives.
# Their clock pins leave the net too, or the builder would balance them on the
# macro tree, and each is driven afterwards from the tree level that clocks
# its registers with the top's.
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $macro_master} continue
  set iterm [$inst findITerm $block_clock_pin]
  lappend blocks [list $inst [$iterm getNet]]
  $iterm disconnect
}
if {[llength $blocks]} {
  puts "hardened blocks taken off the tree: [llength $blocks]"
}

set_wire_rc -clock -layer $clock_wire_layer
if {![info exists tree_options]} {
  set tree_options {}
}

# Where the registers lie in regions that one box around them fits badly, as
# the top's strip and channels round the banks, the builder's H-tree puts its
# branch points over the blocks and moves them into one channel, so that
# leaf nets run 100 um and more. Each region that the level's
# find_clock_regions gives (name, box and root location in um) gets a root
# buffer of its own, fed from the clock port, and its own tree, and the
# regions are balanced after.
set region_roots {}
if {[llength [info procs find_clock_regions]]} {
  set clock_regions [find_clock_regions $block]
  set port_net [[$block findBTerm $clock_regions_port] getNet]
  set root_master [[ord::get_db] findMaster $region_root_buffer]
  set region_nets {}
  foreach {name box location} $clock_regions {
    set buffer [odb::dbInst_create $block $root_master clock_root_$name]
    $buffer setLocation [um [lindex $location 0]] [um [lindex $location 1]]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block clock_root_$name]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    dict set region_nets $name $net
    lappend region_roots [list $name $buffer $net $box]
  }
  set moved [dict create]
  foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    set region ""
    foreach entry $region_roots {
      lassign $entry name buffer net box
      lassign $box x0 y0 x1 y1
      if {$x >= [um $x0] && $x <= [um $x1] && $y >= [um $y0] && $y <= [um $y1]} {
        set region $name
        break
      }
    }
    if {$region eq ""} {
      error "clock sink [[$iterm getInst] getName] lies in no clock region"
    }
    $iterm disconnect
    $iterm connect [dict get $region_nets $region]
    dict incr moved $region
  }
  foreach entry $region_roots {
    lassign $entry name buffer net box
    [$buffer findITerm A] connect $port_net
    puts "clock region $name: [dict get $moved $name] sinks"
  }

  # every clock gate's output gets its tree too, since a listed tree leaves
  # the nets behind gates alone, but a split gate drives its few registers
  # directly
  set tree_roots [dict values $region_nets]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] <= 2} continue
    if {[info exists gate_sink_limit] && [llength [$net getITerms]] <= $gate_sink_limit + 1} continue
    lappend tree_roots $net
  }
  foreach clock $region_other_clocks {
    lappend tree_roots [[$block findBTerm $clock] getNet]
  }
  set names {}
  foreach net $tree_roots {
    lappend names [$net getName]
  }
  # the builder splits the names at spaces and reads braces as part of a name
  lappend tree_options -clk_nets [join $names " "]
  puts "trees built: [llength $names] nets"
}

clock_tree_synthesis -buf_list $clock_buffers -sink_clustering_enable -repair_clock_nets {*}$tree_options

# A split gate reaches its registers one gate delay after the ungated ones.
# Each moves one level up the tree, to the net ahead of its leaf buffer, so
# that the two meet, and a leaf buffer left without loads is removed.
if {[info exists gate_sink_limit]} {
  set raised 0
  set idle {}
  set raised_gates [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_copy_master} continue
    set clock [$inst findITerm CLK]
    set leaf [$clock getNet]
    if {$leaf eq "NULL"} continue
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set upper [[$driver findITerm A] getNet]
    $clock disconnect
    $clock connect $upper
    lassign [$inst getLocation] x y
    dict lappend raised_gates [$upper getName] [list $clock $x $y]
    incr raised
    if {[llength [$leaf getITerms]] == 1} {
      lappend idle [list $driver $leaf]
    }
  }
  foreach entry $idle {
    lassign $entry driver leaf
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf
  }
  puts "clock gates moved one level up the tree: $raised, leaf buffers removed: [llength $idle]"

  # The builder sized each tree level for its leaf buffers alone. A net that
  # took up to 40 gates drove them with 100 to 160 ps of slew, and clocked
  # them 30 ps after the ungated registers (runs/top-16). Where a net took more
  # than raised_gate_limit gates, the rest go in groups of that many to copies
  # of its buffer, fed from the same net and placed among them.
  if {[info exists raised_gate_limit]} {
    set copies 0
    dict for {name moved} $raised_gates {
      if {[llength $moved] <= $raised_gate_limit} continue
      set net [$block findNet $name]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set upstream [[$driver findITerm A] getNet]
      set groups [sink_groups $moved $raised_gate_limit [um 1000.0]]
      set number 0
      foreach group [lrange $groups 1 end] {
        incr number
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_copy$number]
        set branch [odb::dbNet_create $block ${name}_copy$number]
        $branch setSigType CLOCK
        [$copy findITerm A] connect $upstream
        [$copy findITerm Y] connect $branch
        set sum_x 0
        set sum_y 0
        foreach gate $group {
          lassign $gate clock x y
          $clock disconnect
          $clock connect $branch
          incr sum_x $x
          incr sum_y $y
        }
        $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $copy setPlacementStatus PLACED
        incr copies
      }
    }
    detailed_placement
    puts "tree buffers copied for the raised gates, at most $raised_gate_limit a net: $copies"
  }
}

# nets of the buffered tree below a root net, each with its driving buffer;
# the branches behind clock gates are left out
proc tree_nets {root} {
  set found [list [list $root ""]]
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$buffer getMaster] getName]]} continue
      set next [[$buffer findITerm Y] getNet]
      if {$next eq "NULL"} continue
      lappend found [list $next $buffer]
      lappend nets $next
    }
  }
  return $found
}

# Each way's gate hangs on the leaf net of the register nearest to it, and is
# sized up so that its delay into the way's large clock pin stays short. The
# way is then clocked one gate delay after its registers. Only registers on
# the gate's own ungated tree count, since a register behind another clock
# gate would pass that gate's enable on to the SRAM.
set gate_master [[ord::get_db] findMaster $macro_gate_master]
foreach gate $gates {
  lassign $gate driver root
  set tree {}
  foreach entry [tree_nets $root] {
    lappend tree [lindex $entry 0]
  }
  set leaves {}
  foreach net $tree {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [$iterm getMTerm] ne [[$inst getMaster] findMTerm CLK]} continue
      lassign [$inst getLocation] x y
      lappend leaves [list $x $y $net]
    }
  }
  lassign [$driver getLocation] gate_x gate_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  set net [lindex $best 1]
  $driver swapMaster $gate_master
  [$driver findITerm CLK] connect $net
  puts "[$driver getName] on [$net getName], [format %.1f [dbu_um [lindex $best 0]]] um from its register"
}

read_tree_constraints
estimate_parasitics -placement

# Regions are balanced on the mean arrival of their registers at the slow
# corner, those behind clock gates included: each early region's root gets
# delay buffers ahead of it until it is within a buffer's delay of the latest.
# Counted on the ungated registers alone, the channel came out 35 ps before
# the strip, whose gated registers are two thirds of its own (runs/top-16).
proc region_mean {net} {
  set times {}
  set nets [list $net]
  while {[llength $nets]} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
        set next [$inst findITerm [expr {[string match ICG* [$master getName]] ? "GCLK" : "Y"}]]
        if {[$next getNet] ne "NULL"} {
          lappend nets [$next getNet]
        }
      } elseif {[$master isSequential]} {
        lappend times [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

if {[llength $region_roots]} {
  set delay_master [[ord::get_db] findMaster $region_delay_buffer]
  for {set round 0} {$round < 12} {incr round} {
    set means {}
    foreach entry $region_roots {
      lassign $entry name buffer net
      set mean [region_mean $net]
      if {$mean ne ""} {
        lappend means [list $name $mean $buffer]
      }
    }
    set latest [tcl::mathfunc::max {*}[lmap entry $means {lindex $entry 1}]]
    set changed 0
    foreach entry $means {
      lassign $entry name mean buffer
      if {$latest - $mean <= $region_balance_ps} continue
      set input [$buffer findITerm A]
      set upstream [$input getNet]
      set delay [odb::dbInst_create $block $delay_master clock_root_${name}_delay$round]
      lassign [$buffer getLocation] x y
      $delay setLocation $x [expr {$y + [[$buffer getMaster] getHeight]}]
      $delay setPlacementStatus PLACED
      set net [odb::dbNet_create $block clock_root_${name}_delay$round]
      $net setSigType CLOCK
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $net
      $input disconnect
      $input connect $net
      set changed 1
    }
    estimate_parasitics -placement
    puts "region balance $round: [join [lmap entry $means {format {%s %.1f} [lindex $entry 0] [lindex $entry 1]}] {, }] ps"
    if {!$changed} break
  }
}

# With block_clock_feed set to port, the blocks are fed from the clock port
# instead of tree nets, for blocks that no tree net of the right arrival comes
# near: repeaters spaced block_clock_step_um apart run from the port to the
# block's buffer, first along the port's column and then along the block's
# edge.
proc feed_block_from_port {name buffer port_net} {
  global block block_clock_buffer block_clock_step_um
  set bterm [lindex [$port_net getBTerms] 0]
  set port_box [$bterm getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set repeater_master [[ord::get_db] findMaster $block_clock_buffer]
  lassign [$buffer getLocation] end_x end_y
  set down [expr {abs($port_y - $end_y)}]
  set across [expr {abs($port_x - $end_x)}]
  set length [expr {$down + $across}]
  set count [expr {max(1, int(ceil(double($length) / [um $block_clock_step_um])))}]
  set upstream $port_net
  for {set index 0} {$index < $count} {incr index} {
    set distance [expr {$length * $index / $count}]
    if {$distance <= $down} {
      set x $port_x
      set y [expr {$port_y + ($end_y > $port_y ? $distance : -$distance)}]
    } else {
      set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * ($distance - $down)}]
      set y $end_y
    }
    set y [expr {min($y, $port_y - [$repeater_master getHeight])}]
    set repeater [odb::dbInst_create $block $repeater_master ${name}_clock_feed$index]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock_feed$index]
    $net setSigType CLOCK
    [$repeater findITerm A] connect $upstream
    [$repeater findITerm Y] connect $net
    set upstream $net
  }
  [$buffer findITerm A] connect $upstream
}

# a delay buffer ahead of a clock input, on a net of its own
proc delay_ahead {iterm name x y} {
  global block region_delay_buffer
  set master [[ord::get_db] findMaster $region_delay_buffer]
  set upstream [$iterm getNet]
  set delay [odb::dbInst_create $block $master $name]
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$delay findITerm A] connect $upstream
  [$delay findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
}

proc mean_arrival {pins} {
  return [expr {[tcl::mathop::+ {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] / [llength $pins]}]
}

# A block's registers are clocked with the top's when its pin sees the top
# registers' mean arrival less the block's own latency, the middle of the
# clock tree paths in its slow Liberty. Each pin gets a buffer of its own just
# outside the block, fed from the tree net within reach whose arrival comes
# closest, and the estimate of buffer and wire is corrected by the arrival
# measured after each try.
set block_lines {}
if {[llength $blocks]} {
  set root [lindex $blocks 0 1]
  set bterm [lindex [$root getBTerms] 0]
  foreach clock [all_clocks] {
    if {[get_full_name [get_property $clock sources]] eq [$bterm getName]} {
      set block_clock $clock
    }
  }
  set masters {}
  foreach entry $blocks {
    if {[lindex $entry 1] ne $root} {
      error "[[lindex $entry 0] getName] is not clocked from [$bterm getName]"
    }
    lappend masters [[[lindex $entry 0] getMaster] getName]
  }
  set register_pins {}
  foreach pin [all_registers -clock $block_clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ne $macro_master && $master ni $masters} {
      lappend register_pins $pin
    }
  }

  # every buffer of the tree, with the arrival at its output; the port's own
  # net is left out, as a long wire on it would slow the whole tree
  set candidates {}
  foreach entry [lrange [tree_nets $root] 1 end] {
    lassign $entry net buffer
    lassign [$buffer getLocation] x y
    lappend candidates [list $net [get_property [get_pins [$buffer getName]/Y] arrival_max_rise] $x $y]
  }

  set buffer_master [[ord::get_db] findMaster $block_clock_buffer]
  set fed {}
  foreach entry $blocks {
    lassign $entry inst
    set name [$inst getName]
    set liberty [lsearch -inline -glob $kit(LIB_FILES) */[[$inst getMaster] getName]_slow.lib]
    set file [open $liberty]
    set text [read $file]
    close $file
    set paths {}
    foreach type {min_clock_tree_path max_clock_tree_path} {
      if {![regexp "timing_type : $type;\\s*cell_rise\\(scalar\\) \\S\\s*values\\(\"(\[0-9.\]+)\"" $text -> value]} {
        error "$liberty has no $type"
      }
      lappend paths $value
    }
    set internal [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

    # the buffer just outside the block edge nearest to the pin
    set iterm [$inst findITerm $block_clock_pin]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set box [$inst getBBox]
    set step [um 1.0]
    set sides [list \
      [list [expr {$pin_y - [$box yMin]}] $pin_x [expr {[$box yMin] - $step - [$buffer_master getHeight]}]] \
      [list [expr {[$box yMax] - $pin_y}] $pin_x [expr {[$box yMax] + $step}]] \
      [list [expr {$pin_x - [$box xMin]}] [expr {[$box xMin] - $step - [$buffer_master getWidth]}] $pin_y] \
      [list [expr {[$box xMax] - $pin_x}] [expr {[$box xMax] + $step}] $pin_y]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] -> buffer_x buffer_y
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_buffer]
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    if {[info exists block_clock_feed] && $block_clock_feed eq "port"} {
      feed_block_from_port $name $buffer $root
      lappend fed [list $name $buffer $internal]
      continue
    }
    set estimate 20.0
    set best ""
    set tried {}
    for {set try 0} {$try < 4} {incr try} {
      set arrivals {}
      foreach pin $register_pins {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
      set register_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set target [expr {$register_mean - $internal}]
      set choice ""
      foreach candidate $candidates {
        lassign $candidate net arrival x y
        set distance [dbu_um [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]
        if {$distance > $block_clock_reach_um} continue
        set predicted [expr {$arrival + $estimate + 0.15 * $distance}]
        if {$choice eq "" || abs($predicted - $target) < abs([lindex $choice 1] - $target)} {
          set choice [list $net $predicted]
        }
      }
      if {$choice eq ""} {
        error "no tree net within $block_clock_reach_um um of $name"
      }
      lassign $choice net predicted
      if {$net in $tried} break
      lappend tried $net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set arrival [get_property [get_pins $name/$block_clock_pin] arrival_max_rise]
      set estimate [expr {$estimate + $arrival - $predicted}]
      if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} {
        set best [list $arrival $net]
      }
    }
    lassign $best arrival net
    if {[[$buffer findITerm A] getNet] ne $net} {
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
    }
    lappend block_lines [format "%s on %s: pin %.1f ps against %.1f, own latency %.1f, so its registers at %.1f against the top's %.1f (slow)" \
      $name [$net getName] $arrival $target $internal [expr {$arrival + $internal}] $register_mean]
    puts [lindex $block_lines end]
  }

  # A fed block that its repeaters cannot clock early enough delays the whole
  # tree: delay buffers go ahead of every region's root until the latest
  # block meets the registers' mean less its own latency. Every block then
  # gets delay buffers ahead of its buffer until it is on time.
  if {[llength $fed]} {
    estimate_parasitics -placement
    for {set round 0} {$round < 8} {incr round} {
      set register_mean [mean_arrival $register_pins]
      set late [tcl::mathfunc::max {*}[lmap entry $fed {
        lassign $entry name buffer internal
        expr {[get_property [get_pins $name/$block_clock_pin] arrival_max_rise] - ($register_mean - $internal)}
      }]]
      puts [format "fed blocks: the latest %.1f ps behind its target, registers at %.1f ps" $late $register_mean]
      if {$late <= 10.0} break
      foreach entry $region_roots {
        lassign $entry region buffer
        lassign [$buffer getLocation] x y
        delay_ahead [$buffer findITerm A] clock_root_${region}_late$round $x [expr {$y - ($round + 1) * [[$buffer getMaster] getHeight]}]
      }
      estimate_parasitics -placement
    }
    foreach entry $fed {
      lassign $entry name buffer internal
      lassign [$buffer getLocation] x y
      for {set index 0} {$index < 16} {incr index} {
        set register_mean [mean_arrival $register_pins]
        set target [expr {$register_mean - $internal}]
        set arrival [get_property [get_pins $name/$block_clock_pin] arrival_max_rise]
        if {$arrival >= $target - 10.0} break
        delay_ahead [$buffer findITerm A] ${name}_clock_delay$index $x [expr {$y + ($index + 1) * [[$buffer getMaster] getHeight]}]
        estimate_parasitics -placement
      }
      set net [[$buffer findITerm A] getNet]
      lappend block_lines [format "%s on %s: pin %.1f ps against %.1f, own latency %.1f, so its registers at %.1f against the top's %.1f (slow)" \
        $name [$net getName] $arrival $target $internal [expr {$arrival + $internal}] $register_mean]
      puts [lindex $block_lines end]
    }
  }
}
# Scan chains again, now that the registers have their clock nets. A link
# between two registers on one clock net needs no hold buffer, but one between
# leaves of the tree did in four cases of ten (top-17: 1,698 of its 2,850 hold
# buffers were on scan links). Each chain keeps its registers and its ends and
# takes them one clock net at a time, the nets in the order in which they first
# come along the chain, and a buffer left driving nothing is removed.
if {[info exists restitch_by_clock] && $restitch_by_clock} {
  # the next scan input reached from a net, through buffers, and the buffers passed
  proc scan_reach {net} {
    set nets [list $net]
    set passed {}
    while {[llength $nets]} {
      set current [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list $iterm $passed]
        }
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL" && [lsearch -exact $passed $inst] < 0} {
            lappend passed $inst
            lappend nets $output
          }
        }
      }
    }
    return [list "" $passed]
  }

  set stale_buffers {}
  set ports {}
  dict for {clock chain_ports} $scan_chains {
    lappend ports {*}$chain_ports
  }
  foreach port $ports {
    set head [[$block findBTerm "scan_in\[$port\]"] getNet]
    lassign [scan_reach $head] si passed
    if {$si eq ""} continue
    lappend stale_buffers {*}$passed
    set head [$si getNet]
    set chain {}
    while {$si ne ""} {
      set inst [$si getInst]
      lappend chain $inst
      lassign [scan_reach [[$inst findITerm QN] getNet]] si passed
      if {$si ne ""} {
        lappend stale_buffers {*}$passed
      }
    }

    # the load on the last register's output that leads to scan_out
    set tail [[[lindex $chain end] findITerm QN] getNet]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    set exit ""
    if {[$scan_out getNet] eq $tail} {
      set exit $scan_out
    } else {
      foreach iterm [$tail getITerms] {
        if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
        set nets [list [[[$iterm getInst] findITerm Y] getNet]]
        set depth 0
        while {[llength $nets] && $depth < 8} {
          set current [lindex $nets 0]
          set nets [lrange $nets 1 end]
          if {$current eq [$scan_out getNet]} {
            set exit $iterm
            break
          }
          foreach load [$current getITerms] {
            if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
              lappend nets [[[$load getInst] findITerm Y] getNet]
            }
          }
          incr depth
        }
        if {$exit ne ""} break
      }
    }
    if {$exit eq ""} {
      error "chain $port: no path from [[lindex $chain end] getName] to scan_out"
    }

    # registers grouped by clock net, in order of first appearance
    set groups [dict create]
    set crossings_before 0
    set last_net ""
    foreach inst $chain {
      set net [[$inst findITerm CLK] getNet]
      dict lappend groups [$net getName] $inst
      if {$last_net ne "" && $net ne $last_net} {
        incr crossings_before
      }
      set last_net $net
    }
    set order {}
    dict for {name members} $groups {
      lappend order {*}$members
    }

    # The last register keeps its place. Its output can reach scan_out through
    # a buffer that also drives logic, and moving that buffer onto another
    # register's output changed the function: top-20's final netlist drove
    # mesh_txlinkactivereq and a DAT flit bit from mesh input registers.
    set tail [lindex $chain end]
    set order [concat [lsearch -all -inline -not -exact $order $tail] [list $tail]]

    foreach inst $order {
      [$inst findITerm SI] disconnect
    }
    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    $exit disconnect
    $exit connect $previous
    puts "chain $port: [llength $order] registers on [dict size $groups] clock nets, $crossings_before links between clock nets before"
  }

  # buffers of the old links that now drive nothing
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [lsort -unique $stale_buffers] {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      set stale_buffers [lsearch -all -inline -not -exact $stale_buffers $inst]
      incr removed
      set changed 1
    }
  }
  puts "scan link buffers removed: $removed"
}

# Constant nets split before routing, where a level asks for it: repair
# leaves them alone, and top-18's table had a tie cell driving 79 loads with
# 483 ps of slew at global route.
if {[info exists split_constants_at_tree] && $split_constants_at_tree} {
  split_constant_nets $block
}
detailed_placement
# the port delays follow the registers' mean arrival, which the regions'
# balance and the blocks' feeds have moved
if {[llength $region_roots] || [llength $blocks]} {
  read_tree_constraints
}
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_latency -scenes $corner -digits 1 > $build/clock_latency_$corner.rpt
  report_clock_skew -setup -scenes $corner -digits 1 > $build/clock_skew_$corner.rpt
}
report_corners "after the tree"

if {![info exists timing_repair] || $timing_repair} {
  repair_setup_hold $setup_margin_ps $hold_margin_ps
}
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"
clock_figures $build/clock_tree.txt
if {[llength $block_lines]} {
  set figures [open $build/clock_tree.txt a]
  puts $figures [join $block_lines "\n"]
  close $figures
}
puts [read [open $build/clock_tree.txt]]
write_timing_reports cts
global_connect

# constraints and supplies are checked on the saved database by
# check_stage.tcl, in a fresh session
save_stage 7_cts
