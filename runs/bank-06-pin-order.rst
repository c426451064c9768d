bank-06: request pins at the centre
===================================

The placed bank (bank-04, bank-05) has the PLRU array in the west half of the
port strip and in channel 1, and little more than the compare of ways 4 to 7
in channel 2. The request pins then sat over channel 1, so this run moved the
request to the centre of the north edge, over the back-to-back columns B and
C, with the hit entry leaving to the west and the victim to the east.

.. code-block:: text

   worst slack max -144.30        (after repair_design)
   worst slack max 20.32          (after repair_timing and legalization)
   20.3 2 port_tag[4]$_DFF_P_/QN scan_out[2]
   21.8 4 rsp_presence[22]$_SDFFE_PN0P_/QN rsp_presence[22]

The PLRU array stayed in channel 1, so the pins are not what holds it there.
The responses, now split across the edge, started further from their pins:
setup repair began at -144 ps instead of -73 ps and ended 4 ps worse. The run
was stopped before the top used its views, and the pin order went back to
request, control and response from west to east.

.. list-table::
   :header-rows: 1

   * - figure
     - request at the west (bank-05)
     - request at the centre
   * - worst setup slack, placed
     - +24.1 ps
     - +20.3 ps
   * - worst slack before setup repair
     - -73 ps
     - -144 ps
   * - PLRU placement
     - west strip and channel 1
     - west strip and channel 1
   * - global route overflow
     - 0
     - 0
