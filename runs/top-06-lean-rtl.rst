top-06: the top placed on the lean engine
=========================================

The engine and datapath changes brought the top from 64,923 to 42,776 cells at
synthesis (TT_DEPTH 16), and the placer, which had stalled at an overflow of
0.96 with the old netlist (68% of the free area against a density of 0.62),
now converges. Register-to-register paths close with margin, and the only
misses left are four scan outputs in functional mode:

.. code-block:: text

   -69.1 9 u_pwr_seq/clamp_en$_SDFF_PN1_/QN scan_out[14]
   -55.5 9 u_pwr_seq/clamp_en$_SDFF_PN1_/QN scan_out[12]
   -52.2 10 u_pwr_seq/clamp_en$_SDFF_PN1_/QN scan_out[15]
   -49.5 11 u_pwr_seq/clamp_en$_SDFF_PN1_/QN scan_out[13]
    20.6 22 u_engine/u_tt/ins_key[19]$_DFF_P_/QN u_engine/u_tt/u_compack/g_entry[15].succ_n[5]$_DFFE_PP_/D

The clamp enable leaves the sequencer at the west end of the strip, crosses to
the clamps of bank 3 in the east half of the horizontal channel, and the
clamped chain output returns to the scan pins on the west edge: about 600 um
of wire, of which one repeater alone takes 201 ps. These are the bank 3 chains
(ports 12 to 15), whose outputs carry no functional data, timed against the
555 ps that the functional SDC gives scan ports.

The trial global route (five rip-up rounds) still reports 10,006 congested
gcells. The overflow is on M7 over the upper banks (24,450), in the columns
that the 0.544 um supply straps fill, and on M3 in the strip (2,650), while M7
is 6% used. The full global route with its layer adjustments is the next step.

.. list-table::
   :header-rows: 1

   * - figure
     - top-05 (TT_DEPTH 24)
     - top-06
   * - cells at synthesis
     - 64,923
     - 42,776
   * - worst setup slack, placed
     - -363 ps (fan-out pick to SNP flit)
     - -69.1 ps (scan_out in functional mode); +20.6 ps register to register
   * - total negative slack
     - -191 ns
     - -0.23 ns
   * - worst hold slack (ideal clocks)
     - +37.7 ps
     - +18.1 ps
   * - placed cells, standard-cell area
     - 71,456
     - 45,285, 6,637 um2
   * - trial global-route overflow
     - 86,399
     - 27,999 (10,006 gcells)

Not run: clock tree, routing and sign-off of the top.
