Top-17: the top from synthesis on the top-16 fixes
==================================================

Top-17 runs the top from synthesis on the changes that the top-16 sign-off run asked
for (runs/top-16-signoff.rst): the registered error event of an unmatched response
(RTL), the grid halo of 1.9 um and the 2.0 um M8 and M9 straps, the tree stage's
buffer copies for raised clock gates, regions balanced on all their registers with the
clock wires on M5, nets renamed apart from instances before extraction and in the ECO
session, and a sizing-only ECO round. ``make THREADS=6 top-gds`` ran in a clone of
main with a build folder of its own, so that the top-16 databases stay as the sign-off
run read them.

The bank was built again first, since its closure stages share the changed scripts.
Its final database, netlist, timing views and abstract came out byte for byte the same
as the signed-off bank's, and its GDS has the same geometry (KLayout's layout
comparison); its parasitics files differ in their date line only.

Synthesis, grid and placement
-----------------------------

The top is 43,814 cells at synthesis (43,813 in top-16; the error event's register).
The grid stage places all 36 bumps on M9 straps of their nets, and every net's shapes
are connected (``PSM-0040``); the rail check passes on it (0 of 1,306 rail segments
with more than 12 um between vias), as do the pin-clearance and floorplan checks.
Detailed placement ends at +21.0 ps of setup on ideal clocks (top-16: +12.8 ps).

Clock tree
----------

.. code-block:: text

   clock gates split at 20 registers and 30 um: 92 gates, 546 copies added
   clock gates moved one level up the tree: 640, leaf buffers removed: 126
   tree buffers copied for the raised gates, at most 8 a net: 66
   region balance 0: strip 343.5, channel 273.2, column 203.6 ps
   region balance 6: strip 343.5, channel 349.4, column 357.5 ps
   fed blocks: the latest 102.8 ps behind its target, registers at 355.9 ps
   fed blocks: the latest -1.5 ps behind its target, registers at 459.0 ps
   after the tree: slow setup -90.84333 ps, hold -72.856445 ps
   after the tree: fast setup 144.298904 ps, hold -50.872307 ps
   [INFO RSZ-0032] Inserted 2850 hold buffers.
   after repair: slow setup 6.662337 ps, hold 23.490932 ps
   after repair: fast setup 156.577087 ps, hold 9.538509 ps

The core clock's registers at the slow corner on the tree stage's database, with the
clock wires estimated on M5 for both runs (ps):

.. list-table::
   :header-rows: 1

   * - registers
     - top-16: count
     - median
     - 90th percentile
     - mean
     - top-17: count
     - median
     - 90th percentile
     - mean
   * - strip, leaf buffer
     - 2,220
     - 473.1
     - 492.7
     - 473.5
     - 2,253
     - 461.7
     - 475.8
     - 460.3
   * - strip, clock gate
     - 4,401
     - 502.1
     - 528.2
     - 502.8
     - 4,427
     - 469.2
     - 484.8
     - 469.2
   * - horizontal channel
     - 66
     - 434.7
     - 435.6
     - 434.9
     - 66
     - 475.0
     - 475.6
     - 475.1
   * - vertical channel, leaf buffer
     - 127
     - 460.8
     - 467.5
     - 460.7
     - 95
     - 484.5
     - 486.0
     - 484.7
   * - vertical channel, clock gate
     - 26
     - 463.0
     - 510.7
     - 478.2
     - 0
     -
     -
     -

The gated registers of the strip now come 9 ps after the ungated ones (29 ps in
top-16), and the channels 15 to 25 ps after the strip, where they came 39 ps before
it; the region balance works in steps of one delay buffer (about 25 ps). The stage's
clock figure (``registers slow: latency 140.4 to 496.0 ps``) includes the
``ring_clk`` registers, which start at 140 ps. Setup after the tree's repair is
positive for the first time (+6.7 ps; top-16 -62.0 ps), with 2,850 hold buffers
against 4,464.

Global route
------------

The first global-route stage stopped after its global route, before any repair:

.. code-block:: text

   global route: slow setup -48.813175 ps, hold 8.040901 ps
   global route: fast setup 173.897003 ps, hold -19.075602 ps
   [ERROR STA-0100] unsupported object type Pin.

The stage held the scan-enable pins to 250 ps with ``set_max_transition``, which takes
ports, clocks and designs but no pins. That setting was withdrawn: the scan enable's
long nets are now buffered in the ECO round, on the routed parasitics, where each net
whose far pins read over 270 ps gets a BUFx12f for the far half of its loads. On
top-16's routed database that step found 61 nets over 250 ps and buffered them in a
session of its own (not routed).

The global route was then 0 overflow on every layer (M2 44.4%, M3 36.5% of capacity),
and the routed estimate before repair is 49 ps better than top-16's (-98.1 ps).
Taking the setting out of the closure settings changed the tree stage's inputs too, so
the tree was built again before the next global route, at eight threads in place of
six; it came out with the same figures to the last digit. The second global route:

.. code-block:: text

   global route: slow setup -47.750359 ps, hold 8.803736 ps
   global route: fast setup 173.898224 ps, hold -19.075102 ps
   [INFO RSZ-0038] Inserted 362 buffers in 231 nets.
   [INFO RSZ-0032] Inserted 194 hold buffers.
   after repair: slow setup -16.239899 ps, hold 22.91567 ps
   after repair: fast setup 151.056778 ps, hold 11.635942 ps

No layer overflows (M2 44.3%, M3 36.5% of capacity), and no antenna violation is
found. Setup is 43.7 ps better than top-16's after the same stage (-59.9 ps), hold as
good at both corners. The detailed route started on this database; its result, the ECO
round and the sign-off run are not part of this record.

The eco round on top-17's routed database (the session's first run of the round's new
steps on a routed top) read the routed parasitics without an STA-1652 warning, split
four constant nets of over 50 um, sized for setup, buffered the far loads of the
scan-enable nets that read 270 to 330 ps, and inserted 121 hold buffers:

.. code-block:: text

   eco: 4 constant nets longer than 50 um given a tie cell at each load
   scan enable net13388: 327.2 ps at its far pins, 12 of 24 loads behind a buffer at (193.5, 245.8)
   [INFO RSZ-0032] Inserted 121 hold buffers.
   eco: 1012 cells added, moved or resized, 4261 of 55222 signal nets routed again

Its detailed route of the 4,261 nets ended its first pass with 19,542 violations and
was stopped in its second pass after more than an hour, to give the machine to the
top on the new bank (top-18). The round's timing after routing is not known.
