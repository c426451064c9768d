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
set block_clock_reach_um 80.0

# The tree clocks the clock gates about 300 ps ahead of the ungated
# registers, and repair after it did not finish one pass in 12 minutes, so
# timing repair is off until the tree is rebuilt. Electrical repair stays.
set timing_repair 0

# Hold is repaired to 12 ps over the 8 ps uncertainty, as in the bank less
# the margin that the bank keeps for flat timing.
set hold_margin_ps 12

# routing
set clock_min_layer M4
set layer_adjustment 0.25

# The global router reads no vertical capacity over the upper banks, where M7
# is in fact free, and cannot clear that overflow. Its guides are taken as
# they are after a bounded number of rounds, and the detailed router, which
# sees the real tracks, decides.
set global_route_options {-allow_congestion -congestion_iterations 3}
set clock_rules 0
set slew_margin_pct 10
set cap_margin_pct 10

# eco on the routed top
# A repair round routes the whole top again, so it is off for now and the
# routed top goes to sign-off with whatever it misses.
set eco_repair 0
set eco_hold_margin_ps 5
