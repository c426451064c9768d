top-07: clamp enable copies
===========================

Each clamp wrapper now holds its own copy of the clamp enable, loaded from the
sequencer's next state, so the enable no longer crosses the die inside the
cycle. The four scan outputs of top-06 left the list of misses. This run's
global placement started from a worse point, and the engine's deep paths now
lead:

.. code-block:: text

   -67.1 25 u_engine/u_job/response_seen[2]$_SDFF_PN0_/QN u_engine/u_job/stage_taken$_DFF_P_/D
   -40.8 28 u_engine/u_tt/ins_key[1]$_DFF_P_/QN u_engine/u_tt/g_victim[10].u_victim/succ_n[4]$_DFFE_PP_/D
   -37.9 25 u_engine/u_job/response_seen[2]$_SDFF_PN0_/QN u_engine/u_fanout/fresh_valid$_SDFFE_PN0P_/D
   -35.8 27 u_engine/u_tt/ins_key[1]$_DFF_P_/QN u_engine/u_tt/u_compack/g_entry[11].succ_n[2]$_DFFE_PP_/D

Both are logic depth, 25 to 28 cells: the job stage's pick of its first pending
entry ahead of the fan-out's handshake, and a victim's insertion, which compares
its line with every entry and writes the index into the predecessor's successor
field in the same cycle. Before repair the first stood at -565 ps, so placement
noise alone moves it by tens of picoseconds, which is why top-06 closed it and
this run did not. Both are RTL work: the pick and the compare must move a cycle
earlier.

.. list-table::
   :header-rows: 1

   * - figure
     - top-06
     - top-07
   * - worst setup slack, placed
     - -69.1 ps (scan_out, functional mode)
     - -67.1 ps (job stage to fan-out)
   * - total negative slack
     - -0.23 ns
     - -5.7 ns
   * - worst hold slack (ideal clocks)
     - +18.1 ps
     - +18.3 ps
   * - placed cells, standard-cell area
     - 45,285, 6,637 um2
     - 47,487, 6,959 um2

Not run: clock tree, routing and sign-off of the top.
