set block [ord::get_db_block]
set site [placement_site]
set site_width [dbu_um [$site getWidth]]
set row_height [dbu_um [$site getHeight]]

# macros by master, numbered by the first index in their names
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    if {![regexp {([0-9]+)} [$inst getName] -> index]} {
      error "no index in [$inst getName]"
    }
    dict set found $index $inst
  }
  return $found
}
set banks [macros_of $bank_master]
if {[dict size $banks] != 4} {
  error "found [dict size $banks] banks, expected 4"
}
set bank [[dict get $banks 0] getMaster]
set bank_width [dbu_um [$bank getWidth]]
set bank_height [dbu_um [$bank getHeight]]

# The banks fill the south of the die as a 2x2 group with channels of at most
# 12 um, and the always-on logic fills a strip along the north edge. The east
# banks start on a multiple of the M5 pitch and the site, and the upper banks
# on the M6 pitch, so that the banks' pins and reserved tracks stay on the
# top's tracks.
set m5_pitch [dbu_um [[[ord::get_db_tech] findLayer M5] getPitch]]
set m6_pitch [dbu_um [[[ord::get_db_tech] findLayer M6] getPitch]]
# least common multiple of two pitches, on the database grid
proc common_step {a b} {
  set x [um $a]
  set y [um $b]
  set p $x
  set q $y
  while {$q} {
    set r [expr {$p % $q}]
    set p $q
    set q $r
  }
  return [dbu_um [expr {$x / $p * $y}]]
}
set column_step [common_step $m5_pitch $site_width]
set east_x [expr {floor(($bank_width + $bank_channel_um) / $column_step + 1e-6) * $column_step}]
set upper_y [expr {floor(($bank_height + $bank_channel_um) / $m6_pitch + 1e-6) * $m6_pitch}]
set die_width [expr {$east_x + $bank_width}]
set group_height [expr {$upper_y + $bank_height}]
set die_height [expr {ceil(($group_height + $north_strip_um) / $row_height - 1e-6) * $row_height}]
# the bump map is drawn for this outline
lassign $die_um bump_die_width bump_die_height
if {abs($die_width - $bump_die_width) > 0.001 || abs($die_height - $bump_die_height) > 0.001 || abs($group_height - $bank_group_height_um) > 0.001} {
  error "die [format %.3f $die_width] x [format %.3f $die_height] um, bank group [format %.3f $group_height] um: settings.tcl and the bump map (scripts/bump_map.py) are drawn for $die_um and $bank_group_height_um"
}
puts "outline: die [format %.3f $die_width] x [format %.3f $die_height] um, channels [format %.3f [expr {$east_x - $bank_width}]] and [format %.3f [expr {$upper_y - $bank_height}]] um, north strip [format %.2f [expr {$die_height - $group_height}]] um"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height] \
  -site $kit(PLACE_SITE)
source $kit(MAKE_TRACKS)

# The row on the south edge and the two on the north edge go, because their
# outer rails would have no room for vias there.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] >= [um [expr {$die_height - $row_height}]]} {
    odb::dbRow_destroy $row
  }
}

dict for {index slot} $bank_slots {
  lassign $slot column row
  set inst [dict get $banks $index]
  set x [expr {$column ? $east_x : 0}]
  set y [expr {$row ? $upper_y : 0}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# Line-buffer SRAMs sit at the east end of the strip under the DAT pins, the
# first mirrored, so that both face the line-buffer logic between them.
set rams [macros_of $line_buffer_master]
if {[dict size $rams] != 2} {
  error "found [dict size $rams] line-buffer SRAMs, expected 2"
}
set ram [[dict get $rams 0] getMaster]
set ram_width [dbu_um [$ram getWidth]]
set ram_height [dbu_um [$ram getHeight]]
set m4_pitch [dbu_um [[[ord::get_db_tech] findLayer M4] getPitch]]
set ram_y [expr {$die_height - $row_height - $ram_height}]
while {abs($ram_y / $m4_pitch - round($ram_y / $m4_pitch)) > 1e-6 || abs($ram_y / $row_height - round($ram_y / $row_height)) > 1e-6} {
  set ram_y [expr {round(($ram_y - 0.006) * 1000) / 1000.0}]
}
set ram_east_x [expr {floor(($die_width - $ram_width) / $column_step) * $column_step}]
set ram_west_x [expr {floor(($ram_east_x - $line_buffer_channel_um - $ram_width) / $column_step) * $column_step}]
place_macro -macro_name [[dict get $rams 0] getName] -location [list $ram_west_x $ram_y] -orientation MY
place_macro -macro_name [[dict get $rams 1] getName] -location [list $ram_east_x $ram_y] -orientation R0
dict for {index inst} $rams {
  $inst setPlacementStatus FIRM
}

# Each bank's clamps stay on the always-on side of its port edge: in the strip
# above an upper bank, in the horizontal channel above a lower one.
foreach inst [$block getInsts] {
  if {[regexp {^u_clamp([0-9]+)/} [$inst getName] -> index]} {
    dict lappend clamp_cells $index $inst
  }
}
dict for {index slot} $bank_slots {
  if {![dict exists $clamp_cells $index]} {
    error "no clamp cells for bank $index"
  }
  set box [[dict get $banks $index] getBBox]
  set region [odb::dbRegion_create $block clamp$index]
  odb::dbBox_create $region [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [um $clamp_band_um]}]
  set group [odb::dbGroup_create $region clamp$index]
  foreach inst [dict get $clamp_cells $index] {
    $group addInst $inst
  }
}

# Mesh port on the north edge, clock and reset at its centre. The pins stop
# short of the line-buffer SRAMs, which leave no rows for port buffers under
# them, and the DAT channels come last, beside the SRAMs.
set mesh_order {
  mesh_rxreq_flitv mesh_rxreq_flit mesh_rxreq_lcrdv
  mesh_txsnp_flitv mesh_txsnp_flit mesh_txsnp_lcrdv
  mesh_rxrsp_flitv mesh_rxrsp_flit mesh_rxrsp_lcrdv
  mesh_txrsp_flitv mesh_txrsp_flit mesh_txrsp_lcrdv
  mesh_rxlinkactivereq mesh_rxlinkactiveack mesh_txlinkactivereq mesh_txlinkactiveack
  mesh_rxdat_flitv mesh_rxdat_flit mesh_rxdat_lcrdv
  mesh_txdat_flitv mesh_txdat_flit mesh_txdat_lcrdv
}
set north [ports_in_order $mesh_order]
set north_end [expr {$ram_west_x - 2.0}]
set middle [expr {round(($die_width / 2 - 2.0) / ($north_end - 2.0) * ([llength $north] + 2))}]
set north [linsert $north $middle clk rst_n]

# Pins go on the pin layer's tracks, evenly over the tracks that are free.
# On the north edge the M5 supply straps run up to the die edge (the VDD ones
# into the M6 rail along it), so the tracks under a strap pair and within the
# wide-metal spacing and a pitch of it are left out: a pin there has no way
# down.
proc strap_keepouts {layer from to} {
  global strap_offset_um strap_width_um strap_spacing_um strap_pitch_um
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set clearance [dbu_um [expr {[$tech_layer getSpacing [um $strap_width_um] [um 1.0]] \
    + [$tech_layer getWidth] / 2 + [$tech_layer getPitch]}]]
  set keepouts {}
  set first [expr {$strap_offset_um - $strap_width_um / 2 - $clearance}]
  set span [expr {2 * $strap_width_um + $strap_spacing_um + 2 * $clearance}]
  for {set low [expr {$first + floor(($from - $first) / $strap_pitch_um - 1) * $strap_pitch_um}]} \
      {$low < $to} {set low [expr {$low + $strap_pitch_um}]} {
    lappend keepouts [list $low [expr {$low + $span}]]
  }
  return $keepouts
}
proc place_pins_clear {names edge layer from to keepouts} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [dbu_um [$tech_layer getWidth]]
  set length [expr {8 * $width}]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge eq "top" ? [$grid getGridX] : [$grid getGridY]}]
  set slots {}
  foreach track $tracks {
    set at [dbu_um $track]
    if {$at < $from || $at > $to} continue
    set free 1
    foreach keepout $keepouts {
      if {$at > [lindex $keepout 0] && $at < [lindex $keepout 1]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots $at
    }
  }
  if {[llength $slots] < [llength $names]} {
    error "[llength $names] pins on the $edge edge, [llength $slots] free $layer tracks"
  }
  set index 0
  foreach name $names {
    set at [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / [llength $names])}]]
    switch $edge {
      top {
        set location [list $at [expr {[dbu_um [$die yMax]] - $length / 2}]]
        set size [list $width $length]
      }
      left {
        set location [list [expr {$length / 2}] $at]
        set size [list $length $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
  puts "$edge edge: [llength $names] pins on [llength $slots] free $layer tracks"
}
place_pins_clear $north top $pin_layer_north 2.0 $north_end [strap_keepouts $pin_layer_north 2.0 $north_end]

# ring, power manager and scan on the west edge of the strip, ring northmost
set west [ports_in_order {
  ring_clk ring_rst_n ring_in_valid ring_in_data ring_out_valid ring_out_data
  pm_off_req pm_flush_done pm_off_ack pm_filtered
  scan_en scan_in scan_out
}]
set west [lreverse $west]
place_pins_clear $west left $pin_layer_west [expr {$group_height + 2.0}] [expr {$die_height - 2.0}] {}

if {[llength $north] + [llength $west] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $north] - [llength $west]}] ports are missing from the pin order"
}

# The nets from the banks' outputs to their clamps take no buffer. A buffer
# ahead of a clamp is an always-on cell whose input floats while the banks are
# off, as netsim-clamp found on six nets buffered by placement's repair.
set kept 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr kept
    }
  }
}
puts "bank output nets kept from repair: $kept"
