top-02: placed top
==================

The first placement of the top stopped in legalization, and its global
placement ended far from the period:

.. code-block:: text

   worst slack max -2047.63
   [INFO DPL-0034] Detailed placement failed on the following 26 instances:
   [INFO DPL-0035]  output21997

The worst path was the scan enable: repair_design had buffered its 9,200 loads
as a chain of about 40 BUFx16f, 3 ns long, against the zero delay the flow
gave it, and the timing-driven placer weighted those nets first. The flow now
bounds the scan enable by one shift cycle (10 ns), which is all that shift asks
of it. The 26 cells were buffers of DAT pins that stood over the line-buffer
SRAMs, where no row lies within reach, so the north pins now stop short of
the SRAMs, with the DAT channels last, beside them.

The second run legalized, then failed its placement check:

.. code-block:: text

   [WARNING DPL-0008] Region placement check failed (1).
    u_clamp2/_050_
   [ERROR DPL-0033] detailed placement checks failed.

The cell sat on the top row of its clamp fence. A fence of 6.48 um instead of
4.32 um failed the same way, so the fences now guide global placement only and
are removed before legalization. Every clamp gate then lies within 7.5 um of
its bank's port edge (the floorplan check's clamps item).

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - placed top
   * - worst setup slack
     - -2,048 ps (global placement)
     - -391 ps
   * - total negative slack
     -
     - -861 ns, 3,824 endpoints before repair
   * - worst hold slack (ideal clocks)
     -
     - +28 ps
   * - placed cells, SLVT
     - 67,124 synthesized
     - 77,309, 22.3%
   * - standard-cell area, macros
     -
     - 10,621 um2, 68,197 um2
   * - global route overflow (5 rounds)
     -
     - 101,972 (M7 69,925, M3 17,254)

The remaining misses are the design's, not the flow's. The top holds 67,124
cells at TT_DEPTH 24 (54,147 at 16) against 17,000 planned. Its 10,600 um2 of
cells fill the north strip and both channels (hnsf_top_placed.png), and the
global route overflows. The worst path runs from u_engine/u_job/captured_id[13]
to the count registers of every TT request entry, 35 to 40 cells deep with
repeaters, at -391 ps; at global placement it was u_engine/u_job/captured_id[17]
to u_engine/u_tt/g_entry[3].u_entry/vector[29], 18 gates and 15 repeaters,
at -1,176 ps.

These runs used a copy of the top RTL with the engine's scan_en connected and
rtl/top/hnsf_engine_decode.sv added (top-01). Not run: clock tree, hold repair,
the fast corner and routing.
