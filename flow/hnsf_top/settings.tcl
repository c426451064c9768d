# floorplan
set bank_master hnsf_bank
set bank_slots {0 {0 1} 1 {1 1} 2 {0 0} 3 {1 0}}
set bank_channel_um 12.0
# The strip holds 9,800 um2 of cells and line-buffer SRAMs at placement
# (top-17), 42% of the 313 um wide 75 um strip that routed; a 55 um strip
# did not route (runs/top-13). Over the 300.8 um of the 53% banks the same
# share needs 78.2 um, which leaves the die under 300 um and five bump rows,
# with three VDD bumps for the strip. At 80.9 um the die holds six rows and
# six VDD bumps.
set north_strip_um 80.9
set line_buffer_master fakeram7_64x256
set line_buffer_channel_um 20.0
set clamp_module hnsf_bank_clamp
set clamp_band_um 6.48
set macro_halo_um 2.0
set pin_layer_north M5
set pin_layer_west M4
set min_routing_layer M2
set max_routing_layer M7

# power grid; the first M5 straps stand 2.6 um in from the west edge, which
# leaves the west pins' M4 tracks free of the straps' via stacks there
set strap_layer M5
set strap_pitch_um 5.4
set strap_offset_um 2.7
set strap_width_um 0.12
set strap_spacing_um 0.072
# At the placement halo of 2.0 um the banks' grid kept the strip's M5 straps
# off the lowest strip rail (VSS at y 230.04), which was then fed along
# 150 um of M2 from the column, 58 mV at its west end (runs/top-16). At 1.9
# um the straps reach it.
set grid_halo_um 1.9
set pin_strap_layer M6
set pin_strap_pitch_um 5.4
set bank_strap_layer M7
set bank_strap_pitch_um 10.8
# M8 and M9 straps are 2.0 um wide, the deck's widest, and 1.0 um apart,
# its spacing for wide metal over a long run
set mesh_layer M8
set mesh_width_um 2.0
set mesh_spacing_um 1.0
set mesh_bank_nets {VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD_SW VSS VDD VSS VDD_SW VSS}
set top_mesh_layer M9
set top_mesh_nets {VDD VDD_SW VSS}
set top_mesh_offset_um 2.0
set top_mesh_width_um 2.0
set top_mesh_spacing_um 1.0
set top_mesh_pitch_um 9.0

# bumps: 50 um grid over the die, pads of 16 um; the die and the bank group's
# height are the floorplan's, which checks them
set die_um {300.834 300.24}
set bank_group_height_um 219.328
set bump_pitch_um 50.0
set bump_pad_um 16.0

# scan: chain port indices by clock, and modules that stay unscanned
set scan_chains {clk {16 17 18 19} ring_clk {20}}
set scan_exclude_modules {hnsf_sync2 hnsf_rst_sync}
set scan_band_um 2.16

# placement
set place_density 0.62
# Gate cloning and pin swapping would connect a copied clamp input to a bank
# output net, which is kept from repair (ODB-0373 stopped the stage).
set place_repair_options {-skip_gate_cloning -skip_pin_swap}
# The top's 8,000 scan enable loads: BUFx4f cells for at most 24 loads within
# 30 um, then BUFx12f cells for at most 16 of those within 90 um. Left to
# repair, the enable had nets of up to 308 um and 352 ps (runs/top-16-signoff).
set scan_enable_levels {
  {30.0 24 BUFx4f_ASAP7_75t_R}
  {90.0 16 BUFx12f_ASAP7_75t_R}
}
set setup_margin_ps 20
