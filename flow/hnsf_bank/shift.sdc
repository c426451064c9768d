source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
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

# scan shift holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# port loads and drivers
set_load 10 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# the tester drives and strobes every port at mid-cycle
set period 10000
set outside [at_mean_arrival clk]
set external [expr {0.5 * $period}]

# scan chains
set_input_delay {*}$outside -max $external [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $external [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports, still timed into the unconditional flop checks
set functional_in [get_ports {rst_n req_valid req_op* req_id* req_set* req_tag* req_src* req_mask* clr_start bist_start}]
set functional_out [get_ports {req_ready rsp_* clr_done bist_done bist_fail*}]
set_input_delay {*}$outside -max $external $functional_in
set_input_delay {*}$outside -min 0 $functional_in
set_output_delay {*}$outside -max $external $functional_out
set_output_delay {*}$outside -min 0 $functional_out
