source /opt/signoff/sdc.tcl

# both clocks at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the line-buffer SRAMs have a typical view only, so they carry twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_64x256]

# scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# the tester drives and strobes every port at mid-cycle
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set external 5000

# scan chains: 0 to 19 on clk, 20 on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max $external $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $external $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max $external [get_ports {scan_in[20]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[20]}]
set_output_delay {*}$ring_outside -max $external [get_ports {scan_out[20]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[20]}]

# functional ports, still timed into the unconditional flop checks
set mesh_in [get_ports -filter "direction == input" mesh_*]
set mesh_out [get_ports -filter "direction == output" mesh_*]
set pm_in [get_ports -filter "direction == input" pm_*]
set pm_out [get_ports -filter "direction == output" pm_*]
set_input_delay {*}$core_outside -max $external $mesh_in
set_input_delay {*}$core_outside -min 0 $mesh_in
set_output_delay {*}$core_outside -max $external $mesh_out
set_output_delay {*}$core_outside -min 0 $mesh_out
set_input_delay {*}$core_outside -max $external $pm_in
set_input_delay {*}$core_outside -min 0 $pm_in
set_output_delay {*}$core_outside -max $external $pm_out
set_output_delay {*}$core_outside -min 0 $pm_out
set_input_delay {*}$ring_outside -max $external [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max $external [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# asynchronous resets
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]

# The resets are asserted asynchronously and released through two-flop
# synchronizers. The bound keeps each reset within one shift cycle of its
# synchronizers, and hold is not checked on an asynchronous input.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Every crossing between clk and ring_clk goes through a two-flop synchronizer
# or is data held stable under a request and acknowledge handshake. The clocks
# stay asynchronous in shift, so the crossings keep a bound of one cycle and
# hold does not apply.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
