top-11: the top's clock tree by region, with the clock gates split
==================================================================

The tree of top-09 clocked the 100 clock gates about 300 ps ahead of the
ungated registers. Its gates clock 12 to 288 registers each, spread over up to
185 um (the DAT transmit stage gate alone clocks 288 registers across 122 um
of the strip), so the builder put each gate on a tree of its own ahead of the
registers. Trials on the placed database, stopped after the tree (no timing
repair), looked for the cause:

.. list-table::
   :header-rows: 1

   * - trial (slow corner, placement estimates, before repair)
     - registers' clock, p10 to p90 (max)
     - clock gates' clock, median
     - worst setup
     - worst hold
   * - top-09 as committed
     - 181 to 694 (all)
     -
     - -345.6
     - -281.2
   * - gates split at 20 registers, stock builder
     - 661 to 751 (858)
     - 630
     - -338.0
     - -227.6
   * - same, trees listed by -clk_nets
     - 452 to 564 (759)
     - 425
     - -361.9
     - -283.4
   * - same, -no_insertion_delay (and -balance_levels, identical)
     - 455 to 725 (849)
     - 520
     - -420.9
     - -309.4
   * - gates split at 20, one tree for each region
     - 398 to 524 (928)
     - 411
     - -337.4
     - -343.2
   * - gates split at 20 within 30 um, one tree for each region
     - 416 to 525 (538)
     - 434
     - -448.2
     - -100.4
   * - same, with the gates' enables buffered
     - 416 to 525 (538)
     - 434
     - -284.5
     - -100.4
   * - same, copies in ICGx4 with no tree below, one level up the tree
     - 388 to 499 (538)
     - 411
     - -176.1
     - -115.8

With the builder's own separation, the clock gates count as macros and get a
tree of their own ("Clock net "clk" for macros has 319 sinks", clustered in
groups of four over 301 um). Without it (``-no_insertion_delay``) the spread
grew, and a trace of the latest register showed why: the die's registers lie
in the north strip and in the two channels between the banks, and the
H-tree over the whole die put its root at the die's centre and every branch
point in the vertical channel (x = 152.8 um), so that leaf nets ran 100 um
and more over the banks behind long-wire buffers:

.. code-block:: text

   BUFx8_ASAP7_75t_L    152.8  156.3  out  419.8  clkbuf_5_14__f_clk
   BUFx16f_ASAP7_75t_L  152.8  164.2  out  449.5  wire13097
   BUFx24_ASAP7_75t_L    51.4  230.0  out  607.2  wire13096
   BUFx8_ASAP7_75t_L     10.0  270.5  out  749.0  clkbuf_leaf_43_clk

The stage now gives each region (the strip, the horizontal channel, the
vertical channel) a root buffer at the clock port and a tree of its own,
built with ``-clk_nets`` and ``-no_insertion_delay``, with every clock gate's
output listed too, and balances the regions by delay buffers ahead of the
earlier roots (strip 369, channel 417, column 367 ps; after two rounds 419,
410 and 414 ps). Each clock gate is split into copies of at most 20
registers within 30 um (95 gates, 697 copies), since the victim vectors'
gates clock 32 registers spread over the whole strip and their registers
otherwise reached 928 ps. The copies' enables are then buffered before the
tree (340 buffers in 179 nets).

In that tree each copy drove its registers through a tree of two buffer
levels of its own, so the gated registers came about 90 ps after the ungated
ones (p50 510 against 416 ps), and both setup (a gated launch, an ungated
capture) and hold (scan paths from ungated to gated registers, -75 ps at the
scan inputs) paid for it. The copies are now ICGx4, which drive their 20
registers without a tree, and each is moved after the tree to the net ahead
of its leaf buffer (795 gates; 54 leaf buffers left without loads are
removed). The gated registers then come at 381 to 531 ps (p50 464) and the
ungated ones at 380 to 538 ps (p50 427).

What fails after the tree is mostly logic. Of the 830 setup misses at the slow
corner, 565 are at registers, 498 of them in the transaction table, where the
placed paths had at most a few tens of picoseconds (the worst takes 1,042 ps
from clock to data against 1,056 ps), and the rest is the tree's spread and
its on-chip variation. The worst is a dispatch field gate of a lower bank.
Its registers stand at the bank's ports in the horizontal channel, so the
enable, computed in the strip, crosses about 200 um to reach its copies:

.. code-block:: text

   u_engine/u_dispatch/_2385_/Y (AND3x1_ASAP7_75t_L)                  1253.0
   wire13178/Y (BUFx6f_ASAP7_75t_R)                                   1535.2
   u_engine/u_dispatch/g_bank[3].u_field_gate/u_icg_copy11/ENA        1541.6
   -54.2 library setup time
   -176.1 slack (VIOLATED)

Timing repair after this tree had not finished its first step after 15
minutes, in two runs. A trial on the saved tree with ``-skip_gate_cloning``
reported every ten repairs about every 20 seconds and took the worst slack
from -175.2 to -109.8 ps within 90 of them, so the top repairs without gate
cloning.

The stage itself, with repair held to 400 repairs a stage
(``-max_iterations``, which the repair counts per endpoint pass), ended as
follows. Hold repair stopped with misses left (``RSZ-0064``), on scan paths
from ungated registers to gated ones whose copy hangs on a crowded net (fast
corner, 217 against 333 ps):

.. code-block:: text

   [INFO RSZ-0051] Resized 1237 instances: 257 up, 0 up match, 0 down, 980 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       0 |    4820 |            0 |    +0.5% | -68.237 | -7895.215 | u_mesh_if/u_rx_req/stored[38]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   after repair: slow setup -102.558739 ps, hold -64.761589 ps
   after repair: fast setup 162.467758 ps, hold -68.332642 ps

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - top-09
     - top-11 after the tree
     - top-11 after repair
   * - worst setup, slow
     - -345.6 ps
     - -176.1 ps
     - -102.6 ps (246 endpoints, TNS -3.0 ns)
   * - worst hold, slow and fast
     - -281.2, -218.9 ps
     - -115.8, -82.6 ps
     - -64.8, -68.3 ps
   * - core-clock registers, slow
     - 180.8 to 694.2 ps
     - 380.4 to 538.3 ps
     - 126.2 to 533.6 ps (the ring clock's included), mean 443.9
   * - hold buffers
     -
     -
     - 4,820

The banks' pins land within 20 ps of their target for banks 0 and 3, and 50
and 77 ps late for banks 1 and 2, whose nearest tree nets within 80 um are
all later than the target. Not done here: the crowded nets that the raised
gates share, and the dispatch field gates' enables, whose cure is in the RTL
(an enable registered near the lower banks).

