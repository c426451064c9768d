bank-03: scan enable in the flow
================================

The functional constraints hold scan_en at 0 by case analysis. With that in
the flow, repair_design left the scan enable unbuffered after the 2,305 flops
were swapped to SDFH, and the trial global route reported:

.. code-block:: text

   [WARNING GRT-0281] Net clk has a large fanout of 2325 terminals.
   [WARNING GRT-0281] Net scan_en has a large fanout of 2325 terminals.

The flow now leaves scan_en free (the SDC reads the variable
flow_leaves_scan_free and skips the case analysis), so the net is buffered and
the shift paths are timed and later repaired. Sign-off reads the same file
without the variable and holds scan_en at 0 in func and at 1 in shift.

The first free run gave scan_en the bank's port budget of 833 ps, and setup
repair started from:

.. code-block:: text

   0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -685.657 |     -685.7 |  -785153.2 |   2265 | u_plru/tree\[1155\]$_DFFE_PP_/SE

The scan enable is constant in both sign-off modes, so its delay only steers
the flow. The flow now gives it an input delay of 0, the whole cycle for its
buffer tree, and the run was stopped and repeated.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - scan_en buffered
     - no (fanout 2,325)
     - yes
   * - worst slack at setup repair start
     - -686 ps (scan_en at 833 ps)
     - +42.6 ps
   * - worst setup slack, placed
     - +29.5 ps
     - +43.1 ps
