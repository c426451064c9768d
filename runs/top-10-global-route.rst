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
buses cross the upper banks there. Two trials on the placed database looked
for the cause:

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
   * - the bank's M6 obstructions removed from its master, two rounds
     - 588,638
     - 51,317
     - 59,535

The straps are not the cause: without any of them M7 gains 8% of resources
and the overflow stays. The bank's abstract has no M7 shape at all (its
obstructions and pins stop at M6), so the zero capacity over the banks comes
from the router's model of the block, not from the layout. The detailed
router reads the real tracks.

In the global route stage the router could not clear the overflow and kept
taking the clock tree's non-default rules off a few nets at a time and
starting its ten rounds again (``GRT-0273``). It was stopped after four such
restarts in 25 minutes. The stage now takes the rules off first for a level
that routes with overflow (``clock_rules 0``), allows the overflow and keeps
three rounds, so that the detailed router decides:

.. code-block:: text

   M3              721238        353959           49.08%             1 /  5 / 12890
   M5              561308        174091           31.02%             1 /  4 / 7854
   M7              398747        103236           25.89%             1 /  4 / 68706
   Total          3174048       1409242           44.40%            13 / 16 / 96078
   global route: slow setup -295.305328 ps, hold -228.716873 ps
   global route: fast setup 87.349907 ps, hold -166.81958 ps

The layer adjustment of 0.25 that the bank uses cuts every layer's resources
by a quarter and doubles the overflow against the trial. The M3 overflow in
the north strip (12,890) is real congestion at 85% placement utilization and
is not explained by the banks.

.. list-table::
   :header-rows: 1

   * - figure
     - report trial (placed)
     - global route stage
   * - layer adjustment, rounds
     - 0, 5
     - 0.25, 3
   * - total overflow
     - 44,403
     - 96,078
   * - M7 overflow
     - 35,843
     - 68,706
   * - worst setup, slow
     - -32.0 ps (ideal clock)
     - -295.3 ps
   * - worst hold, fast
     -
     - -166.8 ps

Not done: a global route without overflow. The bank's abstract, or the
router's handling of it, must give M7 its capacity over the banks first.
