# bank timing views
# The closure stages read the bank's views from BANK_VIEW_DIR, the routed
# hand-off unless make is told otherwise. The kit's lists name only the slow
# view, so the fast corner is given the bank's fast one here.
set bank_views $::env(BANK_VIEW_DIR)
foreach list {LIB_FILES ADDITIONAL_LIBS} {
  set kit($list) [lsearch -all -inline -not -glob $kit($list) */${bank_master}_*.lib]
}
lappend kit(LIB_FILES) $bank_views/${bank_master}_slow.lib
lappend kit(ADDITIONAL_LIBS) $bank_views/${bank_master}_fast.lib

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_master $line_buffer_master
set macro_clock_pin clk
set macro_gate_master ICGx8DC_ASAP7_75t_L
set block_clock_pin clk
set block_clock_buffer BUFx12_ASAP7_75t_L
# The banks' pins are fed from the clock port by repeaters of their own. With
# the 75 um strip the tree nets near the lower banks' pins arrived late, and
# those banks were clocked 60 and 110 ps after the top's registers. Repeaters
# 60 um apart took about 55 ps a stage at the slow corner, which left the
# lower banks 70 ps late, so they stand 100 um apart.
set block_clock_feed port
set block_clock_step_um 100.0

# The top's clock gates each clock 12 to 288 registers spread over up to
# 185 um, and a tree built below each gate clocked the gates about 300 ps
# ahead of the ungated registers (gating checks to -345.6 ps, runs/top-09).
# Each gate is split into copies of at most 20 registers within 30 um, in a
# size that drives them without a tree of its own.
# At 12 registers a copy is faster (33 ps against 44 to 52 ps at 20) and the
# tree's repair ended at +13.5 ps in top-19, but the tx_dat flit gate's copies
# then crowded the line buffer's SRAM clock pins at the north edge, and after
# global route's repair the SRAMs were clocked about 130 ps late at the fast
# corner (-244 ps setup, -59 ps hold at their pins). The limit stays at 20.
set gate_sink_limit 20
set gate_sink_span_um 30
set gate_copy_master ICGx4_ASAP7_75t_L
# the gates raised onto one tree net, beyond which the net's buffer is copied
set raised_gate_limit 8
# scan links taken one clock net at a time once the tree is built
set restitch_by_clock 1
# constant nets given a tie cell at each far load before routing
set split_constants_at_tree 1

# The registers lie in the north strip and the channels between the banks.
# One H-tree over the die put its branch points in the vertical channel and
# spread the registers' arrivals over 420 to 849 ps (runs/top-11), so each
# region gets a tree of its own: the strip above the bank group, the
# horizontal channel and the vertical one, found from the banks' places. The
# roots stand near the clock port, at the strip's centre, and the channels'
# roots at the foot of the strip over the vertical channel. The clock gates
# are clocked on the same trees as the registers, not on a tree of their own
# ahead of them.
set clock_regions_port clk
set region_other_clocks {ring_clk}
set region_root_buffer BUFx12_ASAP7_75t_L
set region_delay_buffer BUFx4_ASAP7_75t_L
set region_balance_ps 15
proc find_clock_regions {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::bank_master} {
      lappend boxes [$inst getBBox]
    }
  }
  set die [$block getDieArea]
  set group_top [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
  set lower_top [tcl::mathfunc::min {*}[lmap box $boxes {$box yMax}]]
  set upper_bottom [tcl::mathfunc::max {*}[lmap box $boxes {$box yMin}]]
  set west_right [tcl::mathfunc::min {*}[lmap box $boxes {$box xMax}]]
  set east_left [tcl::mathfunc::max {*}[lmap box $boxes {$box xMin}]]
  set width [dbu_um [$die xMax]]
  set height [dbu_um [$die yMax]]
  set top [dbu_um $group_top]
  set middle [dbu_um [expr {($west_right + $east_left) / 2}]]
  set foot [expr {$top - 4.0}]
  return [list \
    strip [list 0 $top $width $height] [list [expr {$middle - 4.5}] [expr {$height - 5.2}]] \
    channel [list 0 [dbu_um $lower_top] $width [dbu_um $upper_bottom]] [list [expr {$middle - 4.5}] $foot] \
    column [list [dbu_um $west_right] 0 [dbu_um $east_left] $top] [list [expr {$middle + 4.5}] $foot]]
}
set tree_options {-no_insertion_delay}

# Timing repair after the split gates ran 15 minutes and more without
# finishing its first step. Without gate cloning it repairs about ten paths
# in 25 seconds (runs/top-11), and it is held to 400 of them a stage, so that
# the top reaches its GDS and sign-off with its misses counted.
# Pin swapping on a clamp tried to move its input off a bank output net,
# which is kept from repair (ODB-0372), and stopped the stage.
set repair_options {-skip_gate_cloning -skip_pin_swap -max_iterations 400}
# Hold repair runs on its own without that cap: within it, it stopped with
# misses of up to -62 ps left (RSZ-0064).
set hold_repair_options {}

# Hold is repaired to 12 ps over the 8 ps uncertainty, as in the bank less
# the margin that the bank keeps for flat timing.
set hold_margin_ps 12
# At global route the margin is 4 ps. At 12 ps, top-19's repair there added 64
# hold buffers at the line buffer's SRAM inputs, in the packed strip beside the
# SRAMs, where legalization put one of a chain of three 47 um away; the write
# data then missed setup by 300.7 ps, against -24.1 ps before the hold repair.
# The tree stage's repair has left hold at +11.0 ps at the fast corner.
set global_route_hold_margin_ps 4

# routing
set clock_min_layer M4

# At 0.1 the 55 um strip routed globally but not in detail (runs/top-13). The
# 75 um strip's placement routes globally at the bank's 0.25 with no overflow
# in ten rounds (runs/top-14).
set layer_adjustment 0.25

# A few overflows left after the router's rounds go to the detailed router
# rather than stopping the stage (top-10's trial kept 3 after ten rounds).
set global_route_options {-allow_congestion}

# The global router models a block by the box around its obstructions on
# each layer and leaves M6 and M7 over the banks without capacity, though the
# bank keeps a third of its M6 tracks and all of M7 free. Global route reads the
# bank's obstructions as the top's own routing obstructions instead.
set open_blocks [list $bank_master]
set slew_margin_pct 10
set cap_margin_pct 10

# eco on the routed top
# One round of repair on the routed parasitics, after which only the nets
# whose pins changed are routed again.
set eco_repair 1
set eco_reroute touched
# The top-16 round inserted a BUFx2 on the worst path and BUFx2 and BUFx3
# cells on the scan enable, chosen with no wire on their nets, and lost 27 ps
# of setup and broke the slew limit on five nets once they were routed. Setup
# is repaired by sizing alone, and the round's buffers are of BUFx4 and up.
set eco_repair_options {-skip_gate_cloning -skip_pin_swap -skip_buffering -max_iterations 400}
set eco_dont_use {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}
# Hold misses of the top-16 round moved by up to 12 ps in its reroute.
set eco_hold_margin_ps 12
# Top-21's round repaired hold to 12 ps and its reroute left +1.1 ps at the
# fast corner; a side under 2 ps after the round and its clean-up is
# repaired once more. The routed stages now choose the port budgets'
# reference register as sign-off does, so the flow's hold and sign-off's
# differ by the extraction alone.
set eco_settle_floor_ps 2
# Routed top-20 missed setup on 84 endpoints of the victim entries' successor
# fields (-41.8 ps), all captured about 60 ps before the registers' mean, while
# every path that those registers launch had 270 ps to spare and their data
# inputs 55 ps of hold. Two BUFx4 delay their clock by about 50 ps at the slow
# corner and 25 ps at the fast one; their scan inputs' hold is then repaired.
# The round with that delay left the line buffer's two BIST fail registers at
# -7.6 ps, captured 70 ps before the mean from its read-beat select, and they
# are delayed alike.
# With both delayed, the dispatch's bank 3 tag register bit 7 read -13.3 ps,
# captured 60 ps early, while the dispatch's tag registers launch with 640 ps
# to spare and have 30 ps of hold at their data inputs.
set eco_delay_registers {u_engine/u_tt/g_victim*.u_victim/succ_n* u_linebuf/u_bist/fail* u_engine/u_dispatch/g_bank*.tag_n*}
set eco_delay_buffers {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Top-20's sign-off missed port skew by 6.3 ps (61.9 ps at the slow corner):
# 54 tx_dat flit registers behind three gate copies at the far end of one
# level-6 tree net, whose far loads come 50 ps after its near ones. Its BUFx8
# as a BUFx12f brought those gates' outputs 17 ps earlier on top-20's final
# parasitics, with setup and hold unchanged.
set eco_resize_cells {clkbuf_6_59__f_clock_root_strip BUFx12f_ASAP7_75t_L}
