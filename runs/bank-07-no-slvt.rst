bank-07: mapping without SLVT
=============================

The first build of the bank from a clean checkout, on the RTL whose responses are
zero without ``rsp_valid``, failed the SLVT check in CI:

.. code-block:: text

   FAIL  slvt_share               28.2% of 13397 cells (at most 28%)

Synthesis picks SLVT cells wherever they are fastest, so the share moves with the RTL
and sat at the limit. The mapping now offers LVT and RVT only
(``flow/common/asap7.mk``). Setup repair after global placement starts further back
and ends with positive slack:

.. code-block:: text

   worst slack max -103.44        (after repair_design)
   worst slack max 20.55          (after repair_timing and legalization)

.. list-table::
   :header-rows: 1

   * - figure
     - LVT, RVT and SLVT
     - LVT and RVT
   * - SLVT share
     - 28.2%
     - 0.0%
   * - placed cells
     - 13,397
     - 13,732
   * - worst setup slack, placed, slow corner
     - not run past the check
     - +20.6 ps
   * - worst hold slack, ideal clocks
     -
     - +18.0 ps
   * - utilization (placed)
     - 47.8%
     - 48.0%

SLVT remains available for a later swap by slack on the routed database, where the
share can be held below the limit. The top has not been placed with this setting yet.
