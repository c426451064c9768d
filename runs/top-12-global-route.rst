top-12: global route of the top on the top-11 tree
==================================================

The stage routed the top-11 tree with the banks' obstructions given to the
top shape by shape (top-10) at a layer adjustment of 0.1, and the overflow
allowed to stand after the router's rounds, since the trial on the top-09
tree had kept an overflow of 3 after ten. It cleared it in 27 extra rounds
of about 45 seconds each:

.. code-block:: text

   M6              800962        167908           20.96%             0 /  0 /  0
   M7             1920848        127827            6.65%             0 /  0 /  0
   Total          5497567       1415977           25.76%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 928238 um

The global-route parasitics took the worst setup from -102.6 ps (placement
estimates after the tree) to -209.9 ps. Electrical repair buffered 244 nets
(404 buffers), and timing repair, held to 400 repairs a pass, ended at
-97.2 ps on 169 endpoints. Hold repair stopped early again (``RSZ-0064``,
52 buffers): the worst misses are scan paths into gated registers, as after
the tree.

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 926 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   after repair: slow setup -98.517754 ps, hold -28.105352 ps
   after repair: fast setup 136.05661 ps, hold -74.642929 ps

.. list-table::
   :header-rows: 1

   * - figure
     - top-10 (block as one box)
     - top-12
   * - total overflow
     - 96,078 (stopped)
     - 0
   * - worst setup, slow
     - -295.3 ps
     - -98.5 ps
   * - worst hold, fast
     - -166.8 ps
     - -74.6 ps

The stage ran from a copy of the flow scripts with the overflow setting
appended (the committed ``global_route_options``); the same stage started
from the Makefile's scripts was stopped at round 27 of 50 to free the cores,
with no result.
