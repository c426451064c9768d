# bad case for scripts/bump_map.py: an M9 mesh too sparse for a strap under every pad
# power grid
set strap_layer M5
set strap_pitch_um 5.4
set pin_strap_layer M6
set pin_strap_pitch_um 5.4
set bank_strap_layer M7
set bank_strap_pitch_um 10.8
set mesh_layer M8
set mesh_pitch_um 21.6
set top_mesh_layer M9
set top_mesh_nets {VDD VDD_SW VSS}
set top_mesh_offset_um 2.0
set top_mesh_width_um 1.6
set top_mesh_spacing_um 0.4
set top_mesh_pitch_um 32.4

# bumps: 50 um grid over the die, pads of 16 um; the die and the bank group's
# height are the floorplan's, which checks them
set die_um {313.092 303.21}
set bank_group_height_um 228.0
set bump_pitch_um 50.0
set bump_pad_um 16.0

