bank-08: clock tree and the ways' clock gates
=============================================

Each way is clocked through its own clock gate (``hnsf_clk_gate``, an
``ICGx2_ASAP7_75t_R``). The clock tree stage takes the eight gates off the
clock net before the tree is built and hangs each one on the leaf net of the
register nearest to it afterwards, so that the tree balances the 2,370 flops
alone and no way is clocked ahead of the registers that feed it. Setup and hold
are then repaired at the slow and the fast corner in one session, with the
ways' typical view in both.

The first tree kept the gates as synthesized. The gate drives the way's 25 fF
clock pin, and the way was clocked far behind its registers:

.. code-block:: text

   173.8         network latency u_plru/tree[1187]$_DFFE_PP_/CLK
           373.3 network latency g_way[6].u_sram/u_ram/clk
   109.8  349.1 ^ g_way[6].u_sram/u_clk_gate/u_icg/GCLK (ICGx2_ASAP7_75t_R)
   [INFO RSZ-0032] Inserted 787 hold buffers.

The slew at the gate output was 233 ps at the slow corner, and every write
data and address pin of the ways then needed hold buffers to cover the 50 ps
hold time of the way plus the late clock. The gates are now sized up to
``ICGx8DC_ASAP7_75t_L`` when they are hung back on the tree, which brings the
gate delay to about 37 ps and the slew at most ways to 35 ps. Hanging the gates
one level higher, on the nets that feed the leaf buffers, was tried as well.
It cut the hold buffers to 172, but the extra load on those trunk nets moved
the registers below them by up to 30 ps: with the larger gates there, the
register spread grew from 50 ps to 79 ps, while sign-off holds the port
registers close to the mean arrival. The gates stay on the leaf nets.

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - gates as synthesized, on the leaves
     - ``ICGx4``, one level up
     - ``ICGx8DC``, on the leaves
   * - register latency, slow corner
     - from 174 ps, mean 199 ps
     - not measured
     - 200 to 250 ps, mean 216 ps
   * - way clock, slow corner
     - up to 373 ps
     - 232 to 290 ps
     - 250 to 293 ps
   * - slew at the way's clock pin, slow corner
     - up to 233 ps
     - up to 86 ps
     - up to 58 ps
   * - hold buffers after the tree
     - 787
     - 172
     - 600
   * - worst setup, slow, after repair
     - +25.4 ps
     - +23.5 ps
     - +25.6 ps
   * - worst hold, fast, after repair
     - +8.2 ps
     - +8.8 ps
     - +8.8 ps

The tree has 308 buffers in five levels over 255 leaf clusters (``CTS-0018``,
``CTS-0017``), built from ``BUFx4``, ``BUFx8`` and ``BUFx12`` in LVT with the
clock wires estimated on M5. Placement estimates overstate the tree: on the
extracted routed bank sign-off reads a latency of 177 ps at the slow corner, a
skew of 38 ps and 11 ps between the port registers and their mean
(bank-09-routed). The runs in the table repaired hold to a margin of 10 ps,
which bank-09-routed later raised to 14 ps.

The 600 hold buffers add about 50 um2, and the 205 dummy loads that the tree
builder adds for balance about 30 um2. Not checked here: routing and
extracted timing, which bank-09-routed covers.
