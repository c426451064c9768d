bank-01: power grid and reserved M6 tracks
==========================================

The bank's floorplan, pins and grid were first built on the placeholder RTL,
which holds only the eight ways. The reserved M6 tracks were made in the
floorplan stage, before the grid, and the grid stage then stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (0.0000, -0.0090) - (126.9000, 105.3090) on M5 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

pdngen treats the routing obstructions as blockages, so no M6 strap survived
and the M5 straps had nothing to connect to. The obstructions are now made
after pdngen, in the grid stage, and a reserved track that falls under an M6
supply strap is left out, because the strap already occupies it and the top
sees the strap as a pin.

With the die edge on the core edge (no margin), the grid then failed its
connectivity check:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VSS at (82.188um, -0.009um) - (108.162um, 0.009um), layer: M1.
   [ERROR PSM-0069] Check connectivity failed on VSS.

The rail of the first row lay on the die edge, where no M2 to M5 via fits. The
core is now inset by 0.54 um (two rows, a whole number of sites), and the ways
start at 2.16 um, the first height that is on both the row grid and the M4
track grid, so that their pins line up with the M4 tracks.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - M6 supply straps
     - none (PDN-0179)
     - every 5.4 um
   * - reserved M6 tracks
     - 549 of 1645
     - 483 of 1688, 80 more under supply straps
   * - VSS connectivity
     - failed (PSM-0069)
     - all shapes connected

On the placeholder the flow ran through detailed placement with a worst slack
of -277 ps, because the placeholder wires the request ports straight into the
SRAM pins. That figure says nothing about the bank and was not pursued.
