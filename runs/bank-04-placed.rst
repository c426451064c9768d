bank-04: placed bank
====================

This is the bank through detailed placement with timing repair, on the bank
RTL as it stood when the run was made (its own snapshot, since the RTL was
still changing and designs/hnsf_bank.json did not list the new files yet).
Timing is at the slow corner with 5% derates, 10% on the ways, 30 ps of setup
uncertainty and ideal clocks, with the scan flops and clock gates in.

.. code-block:: text

   hnsf_bank cells after synthesis: 14053
   scan flops: 2332 swapped, 0 synchronizer stages kept
   chain 0 on clk: 583 flops
   worst slack max 42.61          (after repair_design)
   worst slack max 43.11          (after repair_timing and legalization)
   Total          1966242        201681           10.26%             0 /  0 /  0

The worst paths are the outputs, each a flop, the SDFH inverter and two
buffers to the north edge against the 278 ps that the bank keeps of the
period (rsp_parity_error[1], 43 ps). The way read path, from the SRAM through
the tag compare and the 4:1 pre-select to result_hit_data, arrives at 650 ps,
as the plan estimated, and has 386 ps of slack. The worst register-to-register
path ends at forward_match with 181 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 149.58 x 106.92 um (1.4:1), channels 41.33 and 41.37 um, port strip 20.1 um
   * - placed cells (taps, fill aside)
     - 13,800, 22.7% SLVT
   * - cell area, ways
     - 2,039 um2, 5,618 um2
   * - utilization (the plan's definition)
     - 47.9%
   * - worst and total setup slack
     - +43.1 ps, 0 ps
   * - worst hold slack (ideal clocks)
     - +11.5 ps
   * - global route overflow
     - 0 (10.3% of the routing resource used)

Not checked here: clock tree, hold after the tree, the fast corner, routing,
DRC and IR drop. The utilization is below 53% because the bank holds 14,000
cells rather than the 24,000 planned, and the outline keeps 1.4:1 with room for
the stacked ways and the port strip. The layout picture is
hnsf_bank_placed.png.
