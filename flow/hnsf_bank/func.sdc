source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the ways have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# functional mode holds scan shift off, except in the flow
if {![info exists ::flow_leaves_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# port loads and drivers
# the timing views are written with no driving cell, because the top counts its own drivers
set_load 10 [all_outputs]
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# Every bank port is a flop at the bank side, and the top puts its clamp, the
# channel crossing and the bus over the other banks on the same cycle. The bank
# keeps a quarter of the period (278 ps) for the port buffer, up to 60 um of wire
# between the north edge and the port registers, setup or clock-to-output, and
# the 30 ps setup uncertainty. The top gets the other 833 ps.
set period 1111
set outside [at_mean_arrival clk]
set external [expr {0.75 * $period}]

# request
set request_in [get_ports {req_valid req_op* req_id* req_set* req_tag* req_src* req_mask*}]
set_input_delay {*}$outside -max $external $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max $external [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# response
set_output_delay {*}$outside -max $external [get_ports rsp_*]
set_output_delay {*}$outside -min 0 [get_ports rsp_*]

# clear sweep and bist
set_input_delay {*}$outside -max $external [get_ports {clr_start bist_start}]
set_input_delay {*}$outside -min 0 [get_ports {clr_start bist_start}]
set_output_delay {*}$outside -max $external [get_ports {clr_done bist_done bist_fail*}]
set_output_delay {*}$outside -min 0 [get_ports {clr_done bist_done bist_fail*}]

# reset, synchronous from the power sequencer
set_input_delay {*}$outside -max $external [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan chains
set_input_delay {*}$outside -max $external [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $external [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# The flow gives the scan enable one shift cycle to reach every flop, which is
# all that shift asks of it, so that placement and repair do not chase it. It
# is constant in both sign-off modes.
if {[info exists ::flow_leaves_scan_free]} {
  set_input_delay {*}$outside 0 [get_ports scan_en]
  set_max_delay 10000 -from [get_ports scan_en]
}
