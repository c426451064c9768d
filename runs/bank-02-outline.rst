bank-02: outline of the first bank RTL
======================================

The first full bank RTL synthesized to 14,053 cells (7,290 um2 with the ways),
well under the 24,000-cell estimate. The floorplan stage sizes the core from the
synthesized cell area, grown by 15% plus 170 um2 for scan, repair and hold
buffers, at 53% utilization. That gave 102.8 um of height at 1.4:1, less than
the two stacked ways and the port strip need (87.36 um to the top of the upper
way plus 20 um), so the height was raised and the width was not:

.. code-block:: text

   FAIL  aspect_ratio             core 144.0 x 106.9 um is 1.346:1, settings 1.40, target 1.40

Either lower bound now stretches the other side, so the core stays at 1.4:1
and the utilization falls below 53% while the RTL is smaller than planned.

Timing-driven global placement also inserts buffers, and those had no supply:

.. code-block:: text

   [ERROR FLW-0007] 1550 supply pins are unconnected

global_connect now runs after global placement and after each repair, and the
stage checks every supply pin before it saves the database.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - core
     - 144.0 x 106.9 um (1.346:1)
     - 149.58 x 106.92 um (1.399:1)
   * - placed utilization
     - 49.5%
     - 47.9%
   * - worst setup slack, placed
     - +23 ps
     - +29 ps

The placed design holds 13,800 cells. The PLRU array (9,875 of the
synthesized cells) spreads over the west half of the port strip and into
channel 1, so channel 1 is crowded and channel 2 holds little beyond the
compare of ways 4 to 7. Fences for the PLRU and the way groups were tried:
the global placer treats regions as exclusive, and the cells left outside them
had no room (GPL-0302, then GPL-0305). Placement is left unfenced, and the
global route of the placed bank shows no overflow.
