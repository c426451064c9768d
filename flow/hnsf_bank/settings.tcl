# floorplan
set utilization 0.53
set aspect_ratio 1.4
# The routed bank of bank-09 held 2,163 um2 of cells against 1,807 um2
# synthesized: 15% for scan and repair and 85 um2 of taps, tree and hold
# buffers.
set std_cell_growth 1.15
set std_cell_extra_um2 85.0
set die_margin_um 0.54
set macro_master fakeram_256x64
set macro_stack_gap_um 1.08
set macro_halo_um 2.0
# Lower bounds from what each area holds in the routed bank-09. The strip
# holds 910 um2 (port registers, final select, part of the PLRU flops), which
# at 50% over the core's width and one row of pin access needs 13 um. Channel 1
# holds 1,044 um2 beside 85 um of ways, which at 40% needs 30 um.
set strip_min_um 13.0
set channel_min_um 30.0
set pin_edge top
set pin_layer M5
set min_routing_layer M2
set max_routing_layer M6
set reserved_layer M6
set reserved_track_period 3

# power grid
set rail_layers {M1 M2}
set strap_layer M5
set strap_pitch_um 5.4
set pin_strap_layer M6
set pin_strap_pitch_um 5.4

# scan: chain port indices by clock, and modules that stay unscanned
set scan_chains {clk {0 1 2 3}}
set scan_exclude_modules {hnsf_sync2 hnsf_rst_sync}
set scan_band_um 2.16

# placement
set place_density 0.62
set setup_margin_ps 20
