top-08: engine depth
====================

Two paths of top-07 were logic depth, and both moved a cycle earlier in the
RTL. The job stage now works out its response job and its skip job side by
side and picks between them at the end, and the fan-out finds its lowest
target while it loads the serve copy. A victim's line is compared with every
entry in the cycle that the victim entry fills, and the registered match
drives the insertion, so the successor field is written from a flop.

At the start of placement repair the worst slack was -301 ps, against -493 ps
in top-07, and repair brought it to:

.. code-block:: text

   -32.0 19 u_engine/u_dispatch/accept_class[0]$_DFF_P_/QN u_engine/u_job/stage_taken$_DFF_P_/D
   -11.4 21 u_mesh_if/u_rx_rsp/stored[14]$_DFF_P_/QN u_engine/u_err/pending[8]$_SDFFE_PN0P_/D
     9.2 20 u_engine/u_dispatch/accept_class[0]$_DFF_P_/QN u_engine/u_fanout/fresh_valid$_SDFFE_PN0P_/D
    18.6 23 u_mesh_if/u_rx_req/stored[33]$_DFF_P_/QN u_engine/u_tt/g_victim[12].u_victim/succ_n[1]$_DFFE_PP_/D

Two endpoints miss. The job stage's handshake with the fan-out still starts in
dispatch (19 cells), and the error unit's pending flags sit behind the RSP
decode (21 cells). The trial global route of the report stage reads the same
10,008 congested gcells as top-06, on M7 under the supply straps over the
banks and on M3 in the strip.

.. list-table::
   :header-rows: 1

   * - figure
     - top-07
     - top-08
   * - worst setup slack, placed
     - -67.1 ps
     - -32.0 ps
   * - total negative slack
     - -5.7 ns
     - -0.044 ns (2 endpoints)
   * - worst hold slack (ideal clocks)
     - +18.3 ps
     - +18.2 ps
   * - placed cells, standard-cell area
     - 47,487, 6,959 um2
     - 47,093, 6,925 um2

The rewritten insertion is reached by the top bench only in part. The same
cycle cases (a request that links behind the victim's head, an insertion
behind an entry that retires in that cycle) were compared with the old table
in a side-by-side simulation with random stimulus, which is not a committed
check. Not run: clock tree, routing and sign-off of the top.
