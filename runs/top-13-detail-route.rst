top-13: detailed route of the top (stopped)
===========================================

The router took the top-12 database (no global-route overflow) with eight
threads. Pin access took 12 minutes, and the first pass 47 minutes, after
which it counted 53,045 violations, nearly all on M2 to M4:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 53045.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   1076      0    609      0    173      0    135      0
   EOL                  0   2687      0   1190      0    775      0    160      0     52      0     15
   Metal Spacing       14   1455      0   2895      0   1113      0    159      0    447      0     29
   Recheck              2   2314      0   1585      0    724      0    224      0     85      0     19
   Short                0   6673    390   2686     55   2207     80    588     39    421     15     71
   eolKeepOut           0  11997      0   3964      0   4353      0   1220      0    300      0     48
   Total wire length = 846060 um.

The bank, at a third of the cells, ended its first pass with about 2,000.
Over the banks (M6 and M7) there are few, so the banks' obstructions and
free tracks are not the cause. The strip holds its cells at 58% of its area
with the line-buffer SRAMs counted (6,896 um2 of cells, 4,609 of them hold
buffers), so the crowding is local, and the global route did not see it: at
a layer adjustment of 0.1 it read M2 at 50% and M3 at 43% of their
capacity. The bank routes at 0.25 on every layer.

A global-route trial on the top-11 tree with the bank's adjustments for the
lower layers (0.5 on M2, 0.35 on M3, 0.25 on M4, 0.1 above) did not clear in
15 rounds. It moved wires up, and M6 in the strip overflowed in their place:

.. code-block:: text

   M2              363680        213644           58.75%             3 /  0 / 248
   M4              558488        318945           57.11%             5 /  0 / 410
   M6              800962        253635           31.67%             5 /  0 / 511
   Total          4896149       1484013           30.31%            16 /  5 / 1203

The strip lacks wiring for what it holds: its nets run east and west over
313 um in a band 55 um tall, and the tree, the gate copies and 4,609 hold
buffers added 8,700 cells after placement. The next run needs a taller strip
or fewer cells in it (hold buffers from the tree's spread, the gate copies),
judged at global route with the bank's adjustments. The second pass stood at
45,263 violations at 30% when the run was stopped. Not done: the top's
detailed route, final database, GDS and full sign-off.

The top's netlist checks ran on the clock-tree database instead (its nets
renamed as the final stage renames them): the scan flush passes on all 21
chains (16,448 flops), the four-state reset, the BIST runs and the power cycle
pass, and the clamp check fails:

.. code-block:: text

   error: u_bank1.rsp_parity_error[0] reaches u_clamp1/place11380 BUFx2_ASAP7_75t_R.A, a cell with one input, which clamps nothing
   480 bank output bits of 4 instances checked, 0 unused, 6 unclamped
   FAIL netsim-clamp

Placement's electrical repair had buffered six bank outputs ahead of their
clamps, which puts always-on buffers on inputs that float while the banks are
off. The top's floorplan now marks the 480 bank output nets don't-touch.
