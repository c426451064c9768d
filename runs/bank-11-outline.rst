bank-11: the bank at 53% utilization
====================================

The routed bank of bank-09 held 7,781 um2 of ways and cells on a 149.58 x 106.92 um
core, 49.0% against the specification's 53%. Its outline came from the floorplan's
height bound, two stacked ways and a port strip of at least 20 um, which raised the
core above the 102 um that the utilization asks for, and the 1.4:1 ratio then widened
it. The utilization check accepted 45% to 53%, so the bank passed. With the check at
52% to 54% and the die held to the outline goal, the same layout fails both:

.. code-block:: text

   FAIL  utilization              49.0% (52 to 54%)
   FAIL  die_area                 150.7 x 108.0 um, 16271 um2 (14700 to 15350 um2)

The core is now sized from the routed bank's cell area: 1,807 um2 at synthesis, 15%
more and 85 um2 of taps, tree and hold buffers at routing. The strip's and channels'
lower bounds come from what they held in bank-09 (910 um2 in the strip, 1,044 um2 in
channel 1): 13 um and 30 um. At 53% the utilization sets the outline and both bounds
hold:

.. code-block:: text

   outline: cells 1807 um2, ways 5618 um2, core 143.37 x 102.60 um
   channels 38.25 and 38.24 um, port strip 15.78 um

The same build also times the tree on its M5 clock wires after the constraints are
read again, as the top does, and lets the eco round run when hold is under 8 ps at
either corner. The bank ran from the floorplan to its hand-off views on 8 threads,
with the scripts of 97d6fe8. Global route ended with no overflow at 16.7% of the
resources, and the detailed router ended clean after five iterations in 39 minutes
(5,425, 870, 603, 51, 0 violations). The routed bank met both corners, with hold at
10.3 ps over its 8 ps margin, so the eco round did not run:

.. code-block:: text

   routed: slow setup 19.472647 ps, hold 32.28809 ps
   routed: fast setup 97.784889 ps, hold 10.333248 ps
   eco: 0 corner sides miss, no repair round

.. list-table::
   :header-rows: 1

   * - figure
     - bank-09 (49.0%)
     - bank-11 (53%)
   * - die
     - 150.66 x 108.00 um (16,271 um2)
     - 144.45 x 103.68 um (14,977 um2)
   * - channels, strip
     - 41.3 um, 20.1 um
     - 38.2 um, 15.8 um
   * - utilization, final database (check)
     - 49.0%
     - 53.3%
   * - worst setup after the tree's repair, slow
     - +25.6 ps
     - +17.4 ps
   * - worst setup and hold after global route's repair
     - 
     - +7.0 ps (slow), +14.0 ps (fast)
   * - routed setup (slow), hold (fast), flow's extraction
     - +28.7 ps, +8.0 ps
     - +19.5 ps, +10.3 ps
   * - hold buffers (tree, global route)
     - 
     - 718, 76
   * - detailed route
     - 0 violations, 6 iterations, 28 min
     - 0 violations, 5 iterations, 39 min (the machine shared with a top run)

A sign-off run without ``--record`` on this database passed every check but
``record``, whose figures were those of the 49% bank (die 16,271 against 14,977 um2,
core 15,993 against 14,710 um2).

The scripts then changed for the top (the scan enable planned at detailed placement,
the chains stitched again after the tree, the clock regions found by query, a level's
own repair options at placement), all in code that the bank does not take. The bank
was built again from detailed placement with them, on 8 threads, and every stage gave
the same figures as before, to the picosecond:

.. code-block:: text

   after repair: slow setup 17.413181 ps, hold 34.823978 ps
   routed: fast setup 97.784889 ps, hold 10.333248 ps
   eco: 0 corner sides miss, no repair round

Its full sign-off, with ``--record``, passed:

.. code-block:: text

   figures: ... die_area_um2=14977 core_area_um2=14710 cell_area_um2=2170 ... power_mw=19.108 period_ns=1.111 setup_slack_ns=0.019199 hold_slack_ns=0.010333
   SIGNOFF PASS hnsf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks on the same database pass: utilization 53.3% (52% to 54%)
and the floorplan check, die 14,977 um2 against the goal of 14,700 to 15,350 um2. The
IR maps drawn from that run's voltages (``make ir-maps-bank``) give 0.29% on ``VDD``
and 0.39% on ``VSS`` against the bank's 0.6% share.

Since the routed bank needs no eco round, the round was run once end to end on a copy
of its routed database, from a scratch checkout whose bank settings asked for 14 ps of
hold margin in place of 8 ps, on 4 threads. Every step of the round ran: the constant
nets (none over 50 um), repair of slew and capacitance, the scan-enable step (no net
over 270 ps), setup and hold repair, and the detailed route of every signal net along
the updated guides:

.. code-block:: text

   scan-enable nets buffered: 0
   [INFO RSZ-0032] Inserted 51 hold buffers.
   eco: 67 cells added, moved or resized, 15831 of 15831 signal nets routed again
   router violations: 0
   after the eco: slow setup 21.763924 ps, hold 35.499035 ps
   after the eco: fast setup 99.292351 ps, hold 13.66858 ps

The router ended clean after six iterations in 48 minutes (5,641 violations after the
first). That copy was not signed off and is not the hand-off database.
