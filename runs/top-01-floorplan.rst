top-01: top floorplan, bank views and grid
==========================================

The top reads the bank as a block: the abstract of the placed bank, its timing
model at one corner a session, and a port list for synthesis. With the bank's
own RTL in the file list, the SystemVerilog front end turned the bank's
generate indices into parameters of the black box, and synthesis stopped:

.. code-block:: text

   ERROR: Module `hnsf_bank' referenced in module `hnsf_top' in cell `u_bank3' does not have a parameter named 'group'.

The top's synthesis now leaves out rtl/bank and reads a port list written from
the bank's netlist instead.

The banks were first placed with the rows inset from the die edge, but
place_macro accepts only the core, and it snaps a macro's x to the M5 pitch,
which pushed the east column past the die:

.. code-block:: text

   [INFO MPL-0035] Macro u_bank1 placed. Bounding box (162.672um, 120.000um), (313.332um, 228.000um). Orientation R0
   [ERROR MPL-0034] Cannot place u_bank2 at (0, 0) (150.66, 108), outside of the core (0, 0.27) (313.308, 282.69).

The core is now the die. The east column starts on a multiple of 0.432 um
(both the M5 pitch and the site) and the upper row on a multiple of the M6
pitch, so the banks' pins and reserved tracks stay on the top's tracks. The
row on the south edge and the two on the north edge are removed, because the
rails there had no room for vias (PSM-0038 on VSS in the line-buffer channel).

The grid first left the switched rail in pieces. With the cut pitch that keeps
V6 cuts 45 nm apart given as {0.34 0.08}, pdngen made no M6 to M7 via at all;
{0.078 0.078} gives 4 x 7 cuts at 78 nm. The four banks' switched grids were
then joined only within each row of banks, until an M9 mesh crossed them:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD_SW at (0.540um, 121.293um) - (150.120um, 121.581um), layer: M6.
   [ERROR PSM-0069] Check connectivity failed on VDD_SW.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - top synthesis
     - stopped (parameter 'group')
     - 67,124 cells at TT_DEPTH 24
   * - die
     - 313.308 x 282.96 um, east banks off the die
     - 313.092 x 283.23 um, channels 11.772 and 12.000 um, strip 55.23 um
   * - VDD, VDD_SW, VSS connectivity
     - VSS, then VDD_SW failed
     - all connected

The top RTL leaves the engine's scan_en unconnected (rtl/top/hnsf_top.sv,
instance u_engine), so 103 clock-gate test enables float and check_setup
reports them as unconstrained endpoints. The flow stops there, as it should.
These runs used a copy of the RTL with that one connection added, and
rtl/top/hnsf_engine_decode.sv, which design.json did not list yet.
