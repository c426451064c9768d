top-18: the top on the 53% bank
===============================

The top was floorplanned again on the bank of bank-11 (144.45 x 103.68 um). The
banks form the 2x2 group flush with the south, west and east edges, with channels of
11.934 and 11.968 um, so the die is 300.834 um wide. The strip was sized from its
content: about 9,800 um2 of cells and line-buffer SRAMs at placement in top-17, which
routed at 42% of a 75 um strip on a 313 um die. At 300.8 um the same share needs 78.2
um, which leaves the die under 300 um and five bump rows, with three ``VDD`` bumps for
the whole strip; at 80.9 um the die holds six rows, 12 ``VDD_SW``, 6 ``VDD`` and 18
``VSS`` bumps, as before. The bump map and the sign-off sources were generated again
(``scripts/bump_map.py``).

.. code-block:: text

   outline: die 300.834 x 300.240 um, channels 11.934 and 11.968 um, north strip 80.91 um

The run is on the RTL with the four changes after the freeze since top-17 (the
untrusted flag, the MemRead routing, the REQ credit after a core reset and the victim
insertion point), 43,938 cells at synthesis, and three flow changes read from the
top-16 sign-off and a diagnosis of top-17's tree:

* The scan enable is planned at detailed placement. The buffers that timing-driven
  global placement had left on it are taken out, its 7,074 loads get a BUFx4f for each
  24 or fewer within 30 um and a BUFx12f for each 16 of those within 90 um, and repair
  then buffers only the trunk. On top-17's placement this gave a worst enable slew of
  142 ps at placement with setup unchanged (+21.2 ps against +21.0 ps).
* The scan chains are stitched again once the tree is built, one clock net at a time.
  In top-17, 1,698 of the tree's 2,850 hold buffers sat on scan links between leaves
  of the tree; links within one clock net needed none. Here the five chains went from
  4,228 links between clock nets to 1,160.
* The clock regions are found from the banks' places, and the tree's clock figure
  counts only the core clock's registers.

Detailed placement first stopped in its setup repair:

.. code-block:: text

   [ERROR ODB-0373] Attempt to connect iterm to dont_touch net raw_scan_out\[12\]

Gate cloning copied a clamp gate whose input is a bank output net, which is kept from
repair. The placement stage now takes a level's own repair options, and the top skips
gate cloning and pin swapping there as in its later stages. The run was then made from
the floorplan to global route on 8 threads:

.. code-block:: text

   scan enable: 404 placement buffers taken out, 7074 loads
   scan enable: 312 BUFx4f_ASAP7_75t_R in 35 regions of 30.0 um
   scan enable: 24 BUFx12f_ASAP7_75t_R in 9 regions of 90.0 um
   chain 16: 1709 registers on 315 clock nets, 1207 links between clock nets before
   [INFO RSZ-0032] Inserted 1386 hold buffers.
   after repair: slow setup -5.635492 ps, hold 23.353319 ps
   after repair: fast setup 184.807281 ps, hold 11.698531 ps
   global route: slow setup -224.032349 ps, hold 13.972351 ps
   after repair: slow setup -23.792746 ps, hold 23.779478 ps
   after repair: fast setup 191.573029 ps, hold 7.900625 ps

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-18
   * - die
     - 313.092 x 303.21 um (94,933 um2)
     - 300.834 x 300.24 um (90,322 um2)
   * - detailed placement, worst setup (ideal clock)
     - +21.0 ps
     - +19.9 ps
   * - hold buffers of the tree's repair
     - 2,850
     - 1,386
   * - after the tree's repair, setup (slow), hold (slow, fast)
     - +6.7 ps, +23.5 ps, +9.5 ps
     - -5.6 ps, +23.4 ps, +11.7 ps
   * - global route after repair, setup (slow), hold (slow, fast)
     - -16.2 ps, +22.9 ps, +11.6 ps
     - -23.8 ps, +23.8 ps, +7.9 ps
   * - global route overflow
     - 0
     - 0 (21.4% of the resources, M2 44.4%)
   * - banks' registers against the top's mean (slow)
     - 
     - 1.8 ps early to 13.5 ps late (mean 423.1 ps)

The setup misses left at global route are all of one kind: a REQ flit register into
the victim entries' successor fields, through the line match and the new insertion
point. The worst has 1,016 ps of data path and would pass by about 36 ps at zero skew;
it misses because its launch is clocked late and its capture early:

.. code-block:: text

   454.6  454.6   clock network delay (propagated)
          u_mesh_if/u_rx_req/stored[25]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_L)
   363.6 1474.6   clock network delay (propagated)
          u_engine/u_tt/g_victim[4].u_victim/succ_n[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                             -23.8   slack (VIOLATED)

At global route the top's own registers are clocked from 384 to 479 ps at the slow
corner: the ungated strip registers at a mean of 426.8 ps (the earliest on level-6
tree nets), the gated ones at 441.1 ps (the latest behind gate copies that drive 16 to
18 registers). That spread, not the logic, is what the next tree change must remove.

Global route's electrical report also lists slews of up to 483 ps (limit 320 ps) on
one net: a tie cell in the transaction table that drives 79 entry and victim inputs over
about 100 um. The eco round gives each load of a long constant net a tie cell of its
own; that is not yet done before routing.

A diagnosis of the tree on the global-route database found that the arrivals above
counted the 730 clock-gate copies as registers. Without them, the strip's ungated
registers come at 415 to 467 ps and the gated ones at 411 to 479 ps, a spread of 68 ps.
The largest term on the failing path (24 of its 38 ps of skew) is on the west side of
the strip, where the step that copies tree buffers for raised gates fed the copies from
the net ahead and left its buffer driving 15 and 16 loads where the builder had put 4
to 6. Upsizing those eleven buffers in memory gave -16.4 ps at global route. A trial
of the tree stage from the same placement, with each group of copies fed from a copy of
the buffer ahead instead, was judged at global route and not taken:

.. list-table::
   :header-rows: 1

   * - figure
     - top-18
     - trial: copies on a copy of the buffer ahead
   * - after the tree's repair, setup (slow), hold (fast)
     - -5.6 ps, +11.7 ps
     - -8.5 ps, +11.4 ps
   * - hold buffers of the tree's repair
     - 1,386
     - 1,556
   * - global route after repair, setup (slow), hold (fast)
     - -23.8 ps, +7.9 ps
     - -25.7 ps, +7.2 ps
   * - worst path's launch and capture clock (slow)
     - 454.6 ps, 363.6 ps
     - 455.6 ps, 375.6 ps

The capture came 12 ps later, but the launch, a REQ flit register behind a gate copy
that drives 17 registers, stayed 30 ps after the mean, and the data path came out
longer. The gate copies' own delay (33 ps at up to 8 registers, 44 to 52 ps at 16 to
20) and the level at which each gate is hung are the terms left.

The detailed route of top-18 was started after global route; its first pass ended with
21,655 violations (top-17: 22,767). Not done in this run: the rest of the detailed
route, the eco round, sign-off, flat timing and the IR drop of the new grid through
sign-off.
