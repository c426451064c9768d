bank-09: routed bank and its sign-off
=====================================

The bank runs from the clock tree (bank-08) through global route, detailed
route, the eco stage and the final stage, which fills the rows and writes the
database, DEF, netlist, SDC and a SPEF for each corner. KLayout then merges
the kit's cell layouts into the DEF. The kit ships no layout of
``fakeram_256x64``, so the ways stay empty cells by that name, which sign-off
takes as black boxes with their LEF pins. Global route ends with no overflow
at 15% of the resources, and the detailed router ends clean after six
iterations in 28 minutes on 8 threads:

.. code-block:: text

   Total          1421037        213327           15.01%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   pass  V2: 113072 cuts in the GDS, 113072 placed in the DEF

Extraction straight into the session that holds both corners read a hold
miss of -30.6 ps on 315 write-data and address pins of the ways, and the
first eco round built on it failed (bank-10-eco). The same database timed
from a SPEF written and read back for each corner read +7.99 ps, as sign-off
did, so every stage now extracts that way.

The first whole sign-off ran on a database that the eco stage had not yet
written, since its ``10_eco.odb`` was a copy of ``9_route.odb``. Everything
passed but ``record``, which had no row yet. Hold at the fast corner was
+8.0 ps, which flat timing at the top would cut to 2 to 4 ps, so the hold
margin of the clock-tree and global-route repairs went from 10 to 14 ps. That
build, now through the eco stage, failed four checks:

.. code-block:: text

   fail rules/Min_Area/M2: 8595 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 7366 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
   fail slew/func/SS: 4 pins over; worst place1665/A 0.3294 ns (at most 0.32)

The eco stage had saved its database after extracting it, and extraction
drops the router's patches. A bank that meets timing now passes through the
stage as it was routed, and a repaired one is saved before it is extracted.
The slew misses were the four buffers on ``sram_wdata[17]``, which global
route's estimate had read under the limit, so repair there keeps 10% clear of
the slew and capacitance limits. The third build signed off:

.. code-block:: text

   SIGNOFF PASS hnsf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - hold margin 10 ps
     - 14 ps, patches lost
     - 14 ps, signed off
   * - worst setup, slow corner
     - +24.2 ps
     - +13.8 ps
     - +14.5 ps
   * - worst hold, fast corner
     - +8.0 ps
     - +10.2 ps
     - +10.2 ps
   * - router markers
     - 0
     - 11,419
     - 0
   * - cells placed (taps, fill aside)
     - 14,901
     - 15,242
     - 15,249
   * - hold buffers
     - 623
     -
     - 964
   * - utilization
     - 48.8%
     -
     - 49.0%
   * - clock latency, skew, port skew (slow)
     - 177, 37, 11 ps
     -
     - 177, 38, 11 ps
   * - clock slew at typical
     - 22.9 ps
     -
     - 22.3 ps
   * - static drop (limit 0.6%)
     - 0.35%
     -
     - 0.32% (2.3 mV)
   * - power, bank workload
     - 19.0 mW
     - 19.1 mW
     - 19.1 mW

With the larger hold margin the setup slack fell by about 10 ps, and 340 more
hold buffers were placed. The
slack and the drop rest on the ways' typical-only view, derated 10%, and on
the Liberty power of the ways, so they are estimates. The hand-off views
(``make bank-handoff``) are written from this database, one corner a session,
and the top still reads the placed views. The routed picture is
hnsf_bank_routed.png.
