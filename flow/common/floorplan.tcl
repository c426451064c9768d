source $::env(PROJECT_DIR)/flow/common/setup.tcl

read_kit_lefs
read_slow_libs
read_verilog $build/1_synth.v
link_design $level
read_constraints

source $project/flow/$level/floorplan.tcl

# well taps, clear of the macro halos
tapcell -distance 25 \
  -tapcell_master $kit(TAP_CELL_NAME) \
  -endcap_master $kit(TAP_CELL_NAME) \
  -halo_width_x $macro_halo_um \
  -halo_width_y $macro_halo_um

check_constraints
check_macros
report_design_area
save_stage 2_floorplan
