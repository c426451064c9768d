top-10: global route of the top
===============================

The report stage's trial route (five rounds, no layer adjustment) left 44,403
overflow, 35,843 of it on M7, and listed 10,008 congested gcells. Of those,
9,874 are vertical edges with a capacity of zero, and they lie over the upper
banks (y from 120 to 228 um) in nearly every gcell column, not only in the
columns of the 0.544 um M7 straps:

.. code-block:: text

   violation type: Vertical congestion
           srcs: net:net6381
           comment: capacity:0 usage:1 overflow:1
           bbox = (66.1200, 167.5800) - (66.6900, 168.1500) on Layer -

Over a bank the top has only M7 for vertical wires, and the lower banks'
buses cross the upper banks there. Trials on the placed database looked for
the cause:

.. list-table::
   :header-rows: 1

   * - trial (placed database, no adjustment)
     - M7 resources
     - M7 overflow
     - total overflow
   * - as placed, five rounds
     - 588,638
     - 35,843
     - 44,403
   * - every M7 strap removed, five rounds
     - 636,555
     - 40,783
     - 44,909

The straps are not the cause: without any of them M7 gains 8% of resources
and the overflow stays. The bank's abstract has no M7 shape at all, so the
missing capacity comes from the router's model of the block, which takes the
box around a block's obstructions on each layer. A third trial read the
placed top from its DEF, with the bank's abstract stripped of its
obstructions and their shapes on M2 to M6 given to the top as its own
routing obstructions, and routed in three rounds:

.. code-block:: text

   M6         Horizontal    1028322       1028322          0.00%
   M7         Vertical      2171527       2171527          0.00%
   M6             1028322        130022           12.64%             2 /  0 / 118
   M7             2171527         89498            4.12%             0 /  0 /  0
   Total          6469355       1291781           19.97%             5 /  0 / 212

M7 gets its capacity over the banks back (588,638 to 2,171,527), M6 keeps the
bank's free tracks (575,826 to 1,028,322), and the overflow falls from 44,403
to 212, on M4 and M6. The M3 overflow of the north strip (5,755) goes too,
since the strip's wires no longer crowd round the banks. The global route
stage now does the same for the blocks in ``open_blocks``: it swaps each bank
for a copy of its abstract and Liberty without obstructions, gives the top the
bank's obstructions shape by shape, routes and repairs, and puts the bank and
its obstructions back before it saves.

Before that fix, the stage could not clear the overflow and kept taking the
clock tree's non-default rules off a few nets at a time and starting its ten
rounds again (``GRT-0273``), four times in 25 minutes, and was stopped. With
the overflow allowed and three rounds it ended at 96,078 (68,706 on M7), and
the incremental route after electrical repair then spent over ten minutes
picking nets near the congestion and was stopped as well.

.. list-table::
   :header-rows: 1

   * - figure
     - report trial (placed)
     - stage, block as one box
     - trial, bank obstructions as the top's
   * - layer adjustment, rounds
     - 0, 5
     - 0.25, 3
     - 0, 3
   * - M7 resources
     - 588,638
     - 588,638
     - 2,171,527
   * - total overflow
     - 44,403
     - 96,078
     - 212
   * - M7 overflow
     - 35,843
     - 68,706
     - 0
   * - worst setup, slow
     - -32.0 ps (ideal clock)
     - -295.3 ps
     -
   * - worst hold, fast
     -
     - -166.8 ps
     -

The stage with the fix (adjustment 0.25, up to 50 rounds, overflow not
allowed) had not cleared its overflow after 20 rounds in 18 minutes, about 80
seconds a round, and was stopped, so no ``8_global_route.odb`` came of it.
A fourth trial routed the top-09 tree database with the fix at an adjustment
of 0.1 and ten rounds, and ended with an overflow of 3 in under four minutes:

.. code-block:: text

   M2              647814        332415           51.31%             0 /  0 /  0
   M3              853400        367335           43.04%             0 /  0 /  0
   M4              628915        293443           46.66%             0 /  0 /  0
   M6              800962        160488           20.04%             1 /  0 /  2
   M7             1920848        132762            6.91%             1 /  0 /  1
   Total          5498563       1421398           25.85%             2 /  0 /  3

The top's stage now uses 0.1. The bank keeps 0.25.
