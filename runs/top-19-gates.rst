top-19: clock-gate copies of 12 registers, judged at global route
=================================================================

Top-19 is top-18's placement (the same synthesis netlist, 43,938 cells, and the same
placement scripts on 8 threads, +19.9 ps at detailed placement) with three changes at
the tree stage, run from the bank of bank-11 rebuilt on this machine (the same figures
at every stage, and SIGNOFF PASS again in its full sign-off run):

* Each clock gate is split into copies of at most 12 registers, not 20. At 20 an
  ICGx4 copy took 44 to 52 ps at the slow corner, against 33 ps at 8 or fewer, and the
  copies at the far end of top-18's spread set its worst path.
* Constant nets longer than 50 um get a tie cell at each load at the tree stage. Four
  nets were split, among them the table's tie cell with 79 loads and 483 ps of slew at
  top-18's global route.
* The tree's clock figure leaves out the four banks' clock pins.

The tree stage ran on 12 threads:

.. code-block:: text

   clock gates split at 12 registers and 30 um: 92 gates, 710 copies added
   4 constant nets longer than 50 um given a tie cell at each load
   after repair: slow setup 13.480661 ps, hold 26.472935 ps
   after repair: fast setup 185.529266 ps, hold 10.955209 ps
   registers slow: 6842, latency 399.5 to 471.5 ps, mean 422.5, spread 72.0

The port registers, read in a session of their own against the mean that the
constraints' arrival helper computes (393.9 ps at the slow corner, midway between
early and late arrivals), came 20.7 ps before to 41.4 ps after
it, inside the 55.6 ps of the clock check.

Global route then undid the gain. Its repair ended at -24.1 ps, but once the repaired
cells were legalized and their nets routed again, the line buffer's SRAMs were clocked
about 130 ps later at the fast corner than the same stage read before its repair
(434.2 ps against 305.3 ps at `g_sram[1]`):

.. code-block:: text

   global route: slow setup -249.603226 ps, hold 25.996704 ps
   global route: fast setup 156.266327 ps, hold 6.480344 ps
   after repair: slow setup -300.747314 ps, hold 25.868362 ps
   after repair: fast setup 144.231964 ps, hold -52.403164 ps

The hold repair had put 64 buffers at the SRAMs' inputs, and legalization placed one
of a chain of three 47 um from the other two (`u_linebuf/hold15052` at x 251.2 um
between two at x 204 um), which set the -300.7 ps. A second run of global route alone,
with its hold margin lowered from 12 to 4 ps, inserted 25 hold buffers and still ended
at -244.0 ps (slow) and -59.1 ps (fast), both at the SRAM pins, so the late SRAM clock
was the cause and the displaced buffer only added to it. The leaf net that clocks both
SRAM gates also carries eight copies of the tx_dat flit gate, seven of them between
the two SRAMs within 16 um of their clock pins at the north edge, and its guides run
13 um past its loads. That crowding is the reading taken here; the incremental route of the net was
not traced, because the global router's state is not kept in the database.

.. list-table::
   :header-rows: 1

   * - figure
     - top-18 (20 registers)
     - top-19 (12 registers)
   * - after the tree's repair, setup (slow), hold (fast)
     - -5.6 ps, +11.7 ps
     - +13.5 ps, +11.0 ps
   * - hold buffers of the tree's repair
     - 1,386
     - 1,937
   * - global route after repair, setup (slow), hold (fast)
     - -23.8 ps, +7.9 ps
     - -300.7 ps, -52.4 ps (hold margin 12 ps); -244.0 ps, -59.1 ps (4 ps)

The limit went back to 20 registers. The constant-net split, the clock figure without
the banks and the hold margin of 4 ps at global route stay, and the next run (top-20)
starts from the tree stage with them.
