Microarchitecture of the top
============================

The top is split into a shell, which owns the ports, clocks, resets, power and the
register ring, and the transaction engine, which owns every transaction. The banks and
the line buffer sit between them. Each unit below is one module, or a small group of
modules, in ``rtl/top``.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``hnsf_top``
     - instances and wiring only
   * - ``hnsf_mesh_if``
     - flit registers on every mesh channel, link activation, credit counters
   * - ``hnsf_engine``
     - transient table, victim entries, CompAck tracker, bank dispatch, snoop fan-out,
       stash converter, RSP out messages, line-buffer read scheduling
   * - ``hnsf_linebuf``
     - two ``hnsf_sram_64x256``, write-first arbiter, DAT out assembly, March C- BIST
   * - ``hnsf_bank_clamp``
     - one AND gate with the inverted clamp enable on every bank output, one instance
       per bank
   * - ``hnsf_pwr_seq``
     - power sequencer, mode, bank reset, clear sweep, BIST control
   * - ``hnsf_err_log``
     - first error and sticky count on ``clk``
   * - ``hnsf_ring_node``, ``hnsf_ring_regs``, ``hnsf_ring_cdc``
     - ring node and registers on ``ring_clk``, and the handshakes to ``clk``

Resets
------

``rst_n`` and ``ring_rst_n`` each pass through one ``hnsf_rst_sync``, and every other
flop of that domain resets synchronously from its output. The banks get ``rst_n`` from a
flop of the power sequencer, which holds it low while the banks are off and for 16
cycles after power-up.

Mesh interface and engine
-------------------------

Inbound flits are registered at the port and handed to the engine in the next cycle.
Credit-return flits end in the mesh interface. The engine accepts every inbound flit in
the cycle that it is presented.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``req_in_valid``, ``req_in_flit[127:0]``
     - mesh_if
     - REQ flit
   * - ``rsp_in_valid``, ``rsp_in_flit[63:0]``
     - mesh_if
     - RSP flit
   * - ``dat_in_valid``, ``dat_in_flit[287:0]``
     - mesh_if
     - DAT flit
   * - ``req_entries_free[5:0]``
     - engine
     - free request entries, registered; an entry counts as used from the cycle that
       its REQ flit is presented
   * - ``snp_out_valid``, ``snp_out_flit[95:0]``, ``snp_out_ready``
     - engine, engine, mesh_if
     - SNP flit; moves when valid and ready are both high
   * - ``rsp_out_valid``, ``rsp_out_flit[63:0]``, ``rsp_out_ready``
     - engine, engine, mesh_if
     - RSP flit, alike

``snp_out_ready`` and ``rsp_out_ready`` are high when the outbound link is active, a
credit is held and the output register is free or leaving. The mesh interface issues a
REQ credit only while ``req_entries_free`` exceeds the REQ credits held by the partner
plus the REQ flits that it has registered but the engine has not yet seen.

Line buffer
-----------

The line index is the transaction index: request entries 0 to 31, victim entries 32
to 47. Beat b of a line is in SRAM b.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``lb_wr_valid``, ``lb_wr_index[5:0]``, ``lb_wr_beat``, ``lb_wr_data[255:0]``
     - engine
     - write of one beat; always taken
   * - ``lb_rd_valid``, ``lb_rd_index[5:0]``, ``lb_rd_beat``, ``lb_rd_header[31:0]``,
       ``lb_rd_ready``
     - engine, engine, engine, engine, linebuf
     - read of one beat, sent on DAT out with this header; ``lb_rd_ready`` is low when a
       write takes the same SRAM in that cycle, during BIST, or when the DAT out stage
       has no room
   * - ``dat_out_valid``, ``dat_out_flit[287:0]``, ``dat_out_ready``
     - linebuf, linebuf, mesh_if
     - DAT flit to the mesh interface

A read that is accepted is sent: the engine counts a beat as sent when ``lb_rd_valid``
and ``lb_rd_ready`` are both high.

Banks
-----

The engine drives every bank input from its own flops, and captures every clamped bank
output in a flop, so that the clamp and the channel between the levels have a whole
cycle. Bank ``k`` serves lines with PA[7:6] equal to ``k``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``bank_req_*[k]``
     - engine
     - request port of bank ``k`` (``req_valid``, ``req_op``, ``req_id``,
       ``req_set``, ``req_tag``, ``req_src``, ``req_mask``)
   * - ``bank_req_ready[k]``, ``bank_rsp_*[k]``
     - bank through its clamp
     - ready and response of bank ``k``
   * - ``bank_rst_n``, ``clamp_en``
     - pwr_seq
     - bank reset and clamp enable (high clamps every bank output to zero; held open
       while ``scan_en`` is high)
   * - ``clr_start``, ``bist_start``
     - pwr_seq
     - strobes to all four banks
   * - ``clr_done[k]``, ``bist_done[k]``, ``bist_fail[k]``
     - bank through its clamp
     - to pwr_seq

Power sequencer and engine
--------------------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``mode[1:0]``
     - pwr_seq
     - broadcast, tracking or filtered
   * - ``dispatch_enable``
     - pwr_seq
     - the engine starts no bank operation while low
   * - ``bank_busy[3:0]``
     - engine
     - bank ``k`` has an operation whose response has not come back
   * - ``skipped_busy``
     - engine
     - a transaction that made no bank pass (table or CompAck tracker) is in flight
   * - ``engine_idle``
     - engine
     - no request, victim or CompAck entry is valid
   * - ``parity_broadcast``
     - engine
     - strobe: a bank reported a tag- or state-slice parity error
   * - ``lb_bist_start``, ``lb_bist_done``, ``lb_bist_fail[1:0]``
     - pwr_seq, linebuf, linebuf
     - line-buffer BIST

The engine reads ``mode`` when a transaction becomes ready for its bank pass. In
broadcast mode the pass is skipped and the transaction is marked as having skipped it;
otherwise it waits for ``dispatch_enable``. The snoop set is fixed by the mode in force
when the bank response arrives, or when the pass is skipped. A second bank pass (stash
decline, or a repeat after a victim) is skipped in broadcast mode.

Errors and ring
---------------

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - description
   * - ``err_valid``, ``err_kind[2:0]``, ``err_bank[1:0]``, ``err_set[7:0]``
     - engine
     - one error event
   * - ``node_id[5:0]``
     - ring_cdc
     - ``NODE_ID`` on ``clk``
   * - ``bcast_req``, ``bist_start_cmd``, ``err_clear``
     - ring_cdc
     - ``CTRL`` on ``clk``: a level and two strobes
   * - status and results
     - pwr_seq, err_log
     - ``STATUS``, ``BIST_FAIL*``, ``ERR_FIRST``, ``ERR_COUNT`` in ``clk``, moved to
       ``ring_clk`` by a continuous handshake

Latency of the first snoop
--------------------------

.. list-table::
   :header-rows: 1

   * - edge
     - action
   * - 0
     - REQ flit registered in the mesh interface
   * - 1
     - line matched against every entry and allocated
   * - 2
     - bank request registered in the engine
   * - 3
     - request accepted by the bank
   * - 6
     - bank response registered in the bank
   * - 7
     - clamped response registered in the engine
   * - 8
     - first SNP flit registered by the fan-out
   * - 9
     - SNP flit registered on the port
   * - 10
     - SNP flit sampled by the partner

This is one edge inside the limit of 11.
