# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set macro_clock_pin clk
set macro_gate_master ICGx8DC_ASAP7_75t_L

# Hold is repaired to 14 ps over the 8 ps uncertainty. The routed bank reads
# about 2 ps less than global route does, and flat timing of the bank inside
# the top reads hold 4 to 6 ps worse than the bank alone.
set hold_margin_ps 14

# routing
set clock_min_layer M4
set layer_adjustment 0.25

# The extracted bank read slews up to 3% above those of the global route's
# estimate (329 ps against the 320 ps limit at the slow corner), so repair at
# global route keeps 10% clear of the limits.
set slew_margin_pct 10
set cap_margin_pct 10

# eco on the routed bank
# A round runs when hold is under 8 ps at either corner: flat timing reads
# the bank's hold 4 to 6 ps worse inside the top, and a reroute moves it by
# about 2 ps.
set eco_hold_margin_ps 8
