bank-10: the eco stage on the routed bank
=========================================

The eco stage (``flow/common/eco.tcl``, ``10_eco.odb``) extracts the routed
bank, times it at both corners and makes one round of repair only where a
corner misses. The routed bank of bank-09 had no miss, so the stage copied it
through. To prove the repair path before it is needed, it was run once on a
scratch copy of ``9_route.odb`` with the repair forced and a hold margin of
14 ps, which gives it real work:

.. code-block:: text

   routed: fast setup 110.773834 ps, hold 7.989956 ps
   [INFO RSZ-0046] Found 310 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 309 hold buffers.

The first attempt extracted straight into the two-corner session. Its repair
then read a hold miss of -30.6 ps on 315 way inputs that does not exist (see
bank-09-routed), and the incremental global route stopped:

.. code-block:: text

   [WARNING GRT-0304] Fail to restore routing segments from guides for net _0553_.
   [ERROR GRT-0116] Global routing finished with congestion.

With the parasitics read back from a file for each corner, the incremental
global route passed. The detailed router then crashed with a segmentation
fault while it read the guides, on a database where only the 959 changed nets
had lost their wires. The stage now removes every signal wire once the guides
are updated and routes the whole bank again along them, as a plain detailed
route would:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 03:18:48, elapsed time = 00:30:14
   router violations: 0
   after the eco: fast setup 109.821709 ps, hold 12.761361 ps

.. list-table::
   :header-rows: 1

   * - figure (flow's own extraction)
     - routed bank
     - after the forced round
   * - worst setup, slow corner
     - +28.7 ps
     - +29.4 ps
   * - worst hold, fast corner
     - +8.0 ps
     - +12.8 ps
   * - hold buffers added
     -
     - 309
   * - router violations
     - 0
     - 0

A round costs a full detailed route, about 30 minutes on 8 threads. The forced
run showed that a larger hold margin costs no setup, so the margin of the
clock-tree and global-route repairs went from 10 ps to 14 ps (bank-09-routed).
The forced database was not signed off.
