set block [ord::get_db_block]
set site [placement_site]
set site_width [dbu_um [$site getWidth]]
set row_height [dbu_um [$site getHeight]]

# ways, by master and by the way index in their names
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  if {![regexp {way[^0-9]*([0-9]+)[^/]*/} [$inst getName] -> way]} {
    error "no way index in [$inst getName]"
  }
  dict set ways $way $inst
}
if {[dict size $ways] != 8} {
  error "found [dict size $ways] ways of $macro_master, expected 8"
}
set macro [[dict get $ways 0] getMaster]
set macro_width [dbu_um [$macro getWidth]]
set macro_height [dbu_um [$macro getHeight]]

# Ways sit on a row boundary and on the M4 track grid, so that their pins and
# supply rails line up with the cells beside them.
set m4_pitch [dbu_um [[[ord::get_db_tech] findLayer M4] getPitch]]
proc on_grid {y} {
  global die_margin_um row_height m4_pitch
  set rows [expr {int(ceil(($y - $die_margin_um) / $row_height - 1e-6))}]
  while {1} {
    set candidate [expr {$die_margin_um + $rows * $row_height}]
    set offset [expr {$candidate / $m4_pitch}]
    if {abs($offset - round($offset)) < 1e-6} {
      return $candidate
    }
    incr rows
  }
}

set lower_y [on_grid $die_margin_um]
set upper_y [on_grid [expr {$lower_y + $macro_height + $macro_stack_gap_um}]]

# The core holds the ways and the synthesized cells grown by scan, repair and
# hold buffers at the target utilization. It is never lower than two stacked
# ways plus the port strip, nor narrower than four columns plus two logic
# channels, and either bound stretches the other side to keep the aspect ratio.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[dbu_um [$master getWidth]] * [dbu_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned_area [expr {($macro_area + $cell_area * $std_cell_growth + $std_cell_extra_um2) / $utilization}]
set core_width [expr {sqrt($planned_area * $aspect_ratio)}]
set core_height [expr {sqrt($planned_area / $aspect_ratio)}]
set core_height [expr {max($core_height, $upper_y + $macro_height + $strip_min_um - $die_margin_um)}]
set core_width [expr {max($core_width, 4 * $macro_width + 2 * $channel_min_um, $core_height * $aspect_ratio)}]
set core_height [expr {max($core_height, $core_width / $aspect_ratio)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $die_margin_um}]
set die_height [expr {$core_height + 2 * $die_margin_um}]
puts "outline: cells [format %.0f $cell_area] um2, ways [format %.0f $macro_area] um2, core [format %.2f $core_width] x [format %.2f $core_height] um"

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $die_margin_um $die_margin_um [expr {$die_margin_um + $core_width}] [expr {$die_margin_um + $core_height}]] \
  -site $kit(PLACE_SITE)
source $kit(MAKE_TRACKS)

# four columns of two ways, pins toward the two logic channels
set core_left $die_margin_um
set core_right [expr {$die_margin_um + $core_width}]
set channel_width [expr {($core_width - 4 * $macro_width) / 2}]
set column_a $core_left
set column_b [expr {$core_left + $macro_width + $channel_width}]
set column_b [expr {$core_left + round(($column_b - $core_left) / $site_width) * $site_width}]
set column_c [expr {$column_b + $macro_width}]
set column_d [expr {$core_right - $macro_width}]
set columns [list \
  0 $column_a $lower_y MY  1 $column_a $upper_y MY \
  2 $column_b $lower_y R0  3 $column_b $upper_y R0 \
  4 $column_c $lower_y MY  5 $column_c $upper_y MY \
  6 $column_d $lower_y R0  7 $column_d $upper_y R0]
foreach {way x y orient} $columns {
  set inst [dict get $ways $way]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}
set strip_y [expr {$upper_y + $macro_height}]
puts "channels [format %.2f [expr {$column_b - $column_a - $macro_width}]] and [format %.2f [expr {$column_d - $column_c - $macro_width}]] um, port strip [format %.2f [expr {$die_margin_um + $core_height - $strip_y}]] um"

# Pins run west to east along the north edge in data-flow order: the request,
# then clock, reset, scan, clear and bist, then the response.
set pin_order {
  req_valid req_ready req_op req_id req_set req_tag req_src req_mask
  rst_n scan_en scan_in clk scan_out clr_start clr_done bist_start bist_done bist_fail
  rsp_valid rsp_id rsp_hit rsp_state rsp_presence rsp_victim_valid rsp_victim_tag
  rsp_victim_state rsp_victim_presence rsp_parity_error
}
set pins [ports_in_order $pin_order]
if {[llength $pins] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $pins]}] ports are missing from the pin order"
}
place_pins_along $pins $pin_edge $pin_layer 2.0 [expr {$die_width - 2.0}]
