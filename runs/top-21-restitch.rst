top-21: the top with the scan restitching fixed
===============================================

Top-21 is top-20 run again from the tree stage, whose scan restitching now keeps each
chain's last register in place (runs/top-20-routed.rst). The tree came out as in
top-20, and global route better, on the same placement:

.. code-block:: text

   after repair: slow setup -3.626765 ps, hold 23.353319 ps
   after repair: fast setup 184.807281 ps, hold 11.698531 ps
   global route: slow setup -272.80954 ps, hold 17.073399 ps
   after repair: slow setup -20.0443 ps, hold 22.637808 ps
   after repair: fast setup 171.484604 ps, hold 6.172091 ps

Detailed routing ended with no violation (-20.9 ps, -0.7 ps hold at the fast corner,
extracted). The repair round delayed the clock pins of 202 registers on 40 leaf nets
(the victim entries' successor fields, the line buffer's BIST fail bits and the
dispatch's tag registers), sized the far-loaded tree buffer up, repaired setup to
+13.6 ps by sizing and added 127 hold buffers. Its detailed route stopped once on a
pin without access point and was run again around that pin:

.. code-block:: text

   clock pins delayed: 202 on 40 leaf nets, behind 2 buffers each
   clkbuf_6_59__f_clock_root_strip resized to BUFx12f_ASAP7_75t_L
   eco: 564 cells added, moved or resized, 2172 of 52775 signal nets routed again
   [ERROR DRT-1231] Pin u_engine/u_dispatch/delay_src\[5\]$_DFF_P_/SI does not have access point
   eco: 32 nets around 1 cells without pin access routed again
   router violations: 214
   after the eco: slow setup 15.843771 ps, hold 11.037394 ps
   after the eco: fast setup 183.154327 ps, hold 1.063399 ps

The second route stalled at 214 violations (50 shorts, 60 metal spacing, 61 end-of-line
keep-out, 28 cut spacing, 10 end-of-line spacing, 5 to check again) from its 6th to
its 64th iteration. It had started from the round's nets as the stopped route left
them, part-done; the round now removes their wires too before it routes again. The
final database carries those 214 violations.

The project's own checks on the final databases (make netsim-top flat-timing
layout-figures, one make on five jobs beside the sign-off run):

.. code-block:: text

   PASS netsim-clamp
   PASS netsim-reset-top-netlist (41 s)
   PASS netsim-scan-top (132 s)
   PASS netsim-bist-top-clean (143 s)
   PASS netsim-bist-top-bank (147 s)
   PASS netsim-bist-top-linebuf (147 s)
   PASS netsim-power (89 s)
   PASS netsim-bist-top-each-0-7 (872 s)
   PASS netsim-bist-top-each-8-15 (698 s)
   PASS netsim-bist-top-each-16-23 (748 s)
   PASS netsim-bist-top-each-24-33 (833 s)
   pass  flat func slow: setup 15.8 ps, hold 14.9 ps
   pass  flat func fast: setup 205.4 ps, hold 7.5 ps
   pass  flat shift slow: setup 4493.7 ps, hold 22.8 ps
   pass  flat shift fast: setup 4653.1 ps, hold 7.5 ps
   pass  slvt_share               0.0% of 51612 cells (at most 28%)
   pass  utilization              53.3% (52 to 54%)

Flat timing reads the four banks' registers at 400 to 498 ps (slow) against the top's
own 395 to 498 ps; the banks' means lie 1.8 to 33.8 ps after the top's 425.7 ps, bank 3
latest, as its feed comes last.

The full sign-off run of top-21's final database (top-full, recorded in
runs/signoff.csv; 35 minutes on seven jobs beside the checks above) passes every check
but one, once the pending rows of top-20 that it no longer needs are taken away:

.. code-block:: text

   SIGNOFF FAIL hnsf_top (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir, clocks;
   open: slack
   FAIL  equiv        6 of 7 items passed
           fail pending/*: nothing fails under the pending row hnsf_top:equiv: remove the row
   (clocks, power, gatesim, rtl and ir alike)
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 193 of the die's 961 windows; --seed draws others
   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.00168 ns (at least 0), mesh_rxdat_flit[96] to
           u_mesh_if/u_rx_dat/stored[96]$_DFF_P_/D; 1 of 15542 endpoints miss
           fail hold/shift/FF: the same endpoint
   figures: setup_slack_ns=0.01214 hold_slack_ns=-0.00168 power_mw=99.067 cell_area_um2=7309

Setup passes (+12.1 ps), the clock check passes its port skew, the function checks
pass on the final netlist, and IR drop is within 1.8% on every rail (maps drawn from
this run's voltages):

.. code-block:: text

   ir_map: VDD.voltage.csv: 162007 points, worst drop 7.71 mV, 1.101% of 0.7 V
   ir_map: VDD_SW.voltage.csv: 4 points, worst drop 11.53 mV, 1.648% of 0.7 V
   ir_map: VSS.voltage.csv: 162011 points, worst drop 11.97 mV, 1.710% of 0.7 V

Two things stand between top-21 and sign-off. One mesh DAT input misses hold by
1.7 ps at the fast corner; the flow's final stage read -4.2 ps on its own extraction
and the round +1.1 ps before its fill, so the round's 12 ps margin did not survive the
reroute there. And the 214 router violations, 50 of them shorts, are in the final
layout: the DRC deck's sample of 193 windows did not meet them, so they are not shown
by this run, but the layout is not clean. The next run of the repair round, with the
part-done nets removed before the second route, is meant to clear both; it did not fit
in this session. The VDD_SW map has only four points, as the top's switched supply is
read at the bank straps alone.
