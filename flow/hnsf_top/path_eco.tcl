# Repeater paths drawn by hand after the ECO stage (flow/common/path_eco.tcl).
#
# Bank 3's scan chain ends lie in the south-east, its pins and clamp on the
# bank's north edge, and their ports at the west end of the north strip.
# Placement's repeaters took scan_out[13] west along the channel between the
# bank rows and up the 0.54 um gap that bank 0's abstract leaves at the die's
# west edge, where no cell can stand: 114 um of M3 and 62 um of M2 behind one
# buffer (5.8 kohm and 31 fF, 113 ps of wire and 62 ps in the next buffer at
# the slow corner), -80.5 ps on the ECO stage's database. scan_in[13] ran
# along the strip and down the channel between banks 0 and 1 with one buffer
# between its port's buffer and the bank, about 180 um of wire on each side
# of it: flat timing over both levels read -12.6 ps at the bank's first chain
# flop on the final database that only scan_out[13]'s path had been drawn on.
# Both paths go up or down the channel between banks 0 and 1 and along the
# strip, where a buffer can stand at each step, clear of bank 3's clamp band
# (6.48 um above the bank).
# Release 1.3's placement took scan_out[15], from bank 3's fourth chain, the
# same way: west along the channel to x = 48.5 um, then 113 um up the gap to
# a BUFx6f at (3.4, 226.0), 152 ps in that one stage at the slow corner, and
# -42.6 ps on the routed database, where scan_out[13] now read +12.4 ps.
#   port  waypoints (um), from the driving end  step (um)  buffer
set path_eco_paths {
  {scan_out[13] {{150.4 109.6} {150.4 223.6} {1.0 223.6}} 45.0 BUFx12f_ASAP7_75t_L}
  {scan_out[15] {{150.4 109.6} {150.4 223.6} {1.0 223.6}} 45.0 BUFx12f_ASAP7_75t_L}
  {scan_in[13] {{150.4 223.6} {150.4 112.6} {215.5 112.6}} 45.0 BUFx12f_ASAP7_75t_L}
}

# Links that repair leaves over the slew limit between the channel above the
# lower banks and the north strip run over an upper bank, where no buffer can
# stand (a scan link across bank 1: 406 ps against 320 at sign-off, 347 ps
# with a BUFx16f driving it). They are drawn up or down the channel between
# banks 0 and 1.
set path_eco_channels {150.4}
set path_eco_link_step 45.0
set path_eco_link_buffer BUFx12f_ASAP7_75t_L

# A register or gate that the repair leaves driving a load over the slew limit
# gets a buffer at its pin for that load: on release 1.3's final database the
# QN of u_mesh_if/u_tx_dat's flit[208] (SDFHx2) drove an inverter 58 um away
# over 28.6 fF of wire, 340.9 ps against the 320 ps limit at the slow corner.
set path_eco_drive_buffer BUFx4f_ASAP7_75t_L
