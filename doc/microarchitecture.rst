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
     - inbound flit registers, the DAT out register, link activation, credit counters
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
the cycle that it is presented. Fields that the node never reads are not registered and
reach the engine as zero: PA[5:0] and the reserved bits of REQ, the bits of RSP above
Resp, and the reserved header bits of DAT.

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
       its REQ flit is presented until its request is complete, and a completing flit
       that has not left yet (a MemRead or Comp in the RSP output register, a last
       CompData or StashData beat in the line buffer) keeps one entry counted
   * - ``snp_out_valid``, ``snp_out_flit[95:0]``, ``snp_out_ready``
     - engine, engine, mesh_if
     - SNP flit; moves when valid and ready are both high
   * - ``rsp_out_valid``, ``rsp_out_flit[63:0]``, ``rsp_out_ready``
     - engine, engine, mesh_if
     - RSP flit, alike

SNP and RSP flits leave from the engine's own output registers, which drive the port
through the mesh interface. ``snp_out_ready`` and ``rsp_out_ready`` are high when the
outbound link is active and a credit is held, and ``mesh_txsnp_flitv`` is high exactly
when ``snp_out_valid`` and ``snp_out_ready`` are (RSP alike), so a flit is on the port
in the cycle that it moves. The mesh interface issues a REQ credit only while
``req_entries_free`` exceeds the REQ credits held by the partner plus the REQ flits that
it has registered but the engine has not yet seen.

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
       write takes the same SRAM in that cycle, during BIST, while ``dat_out_room`` is
       low, or while the line buffer owes a beat that it reads again
   * - ``lb_rd_retry``
     - linebuf
     - a beat that the DAT out register did not take is read again before any other
   * - ``dat_out_valid``, ``dat_out_flit[287:0]``, ``dat_out_ready``
     - linebuf, linebuf, mesh_if
     - DAT flit to the mesh interface, in the cycle after its read; ``dat_out_ready``
       is low only while the DAT out register holds a waiting flit
   * - ``dat_out_room``
     - mesh_if
     - a read may start in this cycle: the link is active, the DAT out register holds
       no waiting flit, and a credit is left for this beat after any beat presented now

A read that is accepted is sent: the engine counts a beat as sent when ``lb_rd_valid``
and ``lb_rd_ready`` are both high. The beat leaves the SRAM output in the next cycle and
goes straight into the DAT out register of the mesh interface, which is on the port a
cycle later. Because ``dat_out_room`` keeps a credit for every beat in the read stage,
the line buffer needs no buffer of its own. The DAT out register sends a beat only when
the edge that registers it also samples ``mesh_txlinkactiveack`` high, so a beat that
meets an outbound link that the partner has just deactivated waits there, and reads stop,
until the link is active again and a credit arrives. The beat read in the cycle before
the deactivation is then not taken. The line buffer keeps its index and header and reads
it again from its line once there is room, ahead of the engine's reads.

One March C- engine tests SRAM 0 and then SRAM 1, and checks the read data of either
SRAM through the same multiplexer that selects the DAT out beat, with a fail flag per
SRAM. Both SRAMs share one write bus, so the test pauses in every cycle in which the
engine writes either SRAM. A line that the engine writes during the test is left out of
the rest of it, so that stash and write-back data arriving meanwhile are kept. Without
such writes the test takes 1,282 cycles.

Banks
-----

The engine drives every bank input from its own flops, and captures the clamped bank
outputs in flops, so that the clamp and the channel between the levels have a whole
cycle. At most one bank responds in a cycle and a bank drives its response low when
``rsp_valid`` is low, so the four responses pass an OR ahead of a single capture
register, and only the four ``rsp_valid`` strobes are captured one by one. Bank ``k``
serves lines with PA[7:6] equal to ``k``.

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
   * - ``sweep_end``
     - pwr_seq
     - strobe in the cycle after a clear sweep ends: every valid request and CompAck
       tracker entry is marked as having skipped its bank pass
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

The job stage keeps its own flag of a tag- or state-slice parity error, set in the cycle
after the response that reported it and cleared by ``sweep_end``. While it is set every
response takes the broadcast set. The sequencer's broadcast mode comes two cycles after
the error, with no cycle to spare before the next response of the same bank, and it
does not come at all while a power-down drains the banks in filtered mode.

``skipped_busy`` is registered, and the marks of ``sweep_end`` reach it two cycles after
the sweep ends, so the sequencer reads it from the third cycle of tracking mode on. Its
flush permission (``STATUS`` bit 8) then lowers ``pm_off_ack`` at the next edge, and
``pm_flush_done`` is watched from the edge after that.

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
   * - ``node_id_loaded``
     - ring_cdc
     - the first transfer since the core reset has arrived; the inbound link gives no
       REQ credit while it is low
   * - ``bcast_req``, ``bist_start_cmd``, ``err_clear``
     - ring_cdc
     - ``CTRL`` on ``clk``: a level and two strobes
   * - status and results
     - pwr_seq, err_log
     - ``STATUS``, ``BIST_FAIL*``, ``ERR_FIRST``, ``ERR_COUNT`` in ``clk``, moved to
       ``ring_clk`` by a continuous handshake

Each domain's reset is also synchronized into the other clock. The receiving side of each
handshake is held in reset while the sending domain is, so that it never takes a request
that the sender's synchronous reset has yet to remove. While the ring side sees the core
in reset through its synchronizer of ``rst_n``, it clears the ``CTRL`` strobes that wait
for the next transfer. The first transfer after a core reset updates only the copies of
``NODE_ID`` and the broadcast request. Which BIST starts and log clears are dropped
as a result is given in :doc:`interface`, "Resets".

A response flit that matches no entry, no victim and no CompAck is logged as a protocol
error one cycle after it is presented: its match against every entry and the tracker
takes the whole cycle, so the error event is registered before the log counts it.

Transaction table
-----------------

The table (``hnsf_tt``) holds the request entries (``hnsf_tt_req``), the victim
entries (``hnsf_tt_victim``, four per bank) and the CompAck tracker
(``hnsf_compack``). An entry keeps only its state, its fields and its own compares.
Everything that is the same for all entries is done once in the table: the opcode and
Resp of the inbound RSP and DAT flits are decoded into strobes, the transaction index
into a hit per entry, and the shared inputs of the entries are inverted once.

.. list-table::
   :header-rows: 1

   * - entry
     - fields
     - compares
   * - request
     - op, PA[47:6], requester (5 bits), TxnID (7 bits), stash target (5 bits), phase,
       snoop vector and response count, successor, older CompAcks
     - REQ line and victim line on PA[47:22] and PA[15:6]; CompAck (SrcID, TxnID);
       the SrcID and TxnID of the previous cycle's allocation
   * - victim
     - PA[47:22] and PA[15:8] (the bank is the entry's own, PA[21:16] is ``NODE_ID``),
       state, snoop vector and response count, successor
     - REQ line and victim line, each with one bank compare shared by the bank's four
       entries
   * - CompAck tracker
     - PA[47:22] and PA[15:6], expected SrcID (5 bits) and TxnID, successor, older
       CompAcks
     - REQ line and victim line; CompAck; the SrcID and TxnID of the previous cycle's
       allocation

The victim line is compared in the cycle in which the victim is filled, and each entry
registers the result for the insertion in the next cycle. A victim whose line has a head
past its bank pass joins behind the last victim that already waits behind that head, or
behind the head when none waits. That entry is the only one among the head and the
line's victims without a victim as its successor, so it is found from the registered
successor fields. Inserted right behind the head, as the table first did, a new
back-invalidation went ahead of waiting ones against the ordering table (a change after
the RTL freeze, found by the transaction table bench). A request allocated in the fill
cycle, and a line that moves into the CompAck tracker then, are compared with their
incoming line. A request on the victim's line that is allocated in the insertion cycle
links behind the tail of the line without waiting for the insertion. When the victim
joins behind that same entry, the entry's successor becomes the victim and the request
becomes the victim's successor.

The kit's flops have only an inverted output, and synthesis keeps the hierarchy, so a
flop that drives a module output costs an inverter. The fields, snoop vectors and
successors of the entries, and the bank request registers, are therefore held
inverted, and their inputs are inverted once for all entries. The request entry's
phase keeps its binary code, since synthesis would otherwise recode it one-hot.

The dispatch stage registers only the position of its candidate, whether a waiting entry
chosen by round robin or a request allocated in the previous cycle with nothing ahead
of it, and reads the candidate's fields from its entry into the bank request register.
A bank request register holds its fields through a load enable, not a clock gate: the
enable settles late at the lower banks, and a gate's enable is checked one tree level
ahead of the registers that it clocks.
The job stage takes one bank response per cycle (stage a) and loads the entry's snoop
vector one cycle later (stage b). The rsp unit picks among the entries' live requests by
round robin, leaving out its current pick, and serves the pick in the next cycle; the
line-buffer read unit does the same and reads both beats of a line in turn, the second
on the held pick alone, because an entry can stop requesting between them. It holds
the reads of an entry while the entry's MemWrite or Comp is still in the RSP output
register, so that MemWrData and StashData follow them on the port.

A cluster can reuse a read's TxnID once it has the data, before its CompAck, so several
lines and entries can expect one CompAck, and the oldest takes it. In the cycle after a
read is allocated, the table marks the request entries and tracker lines that still
expect a CompAck with its SrcID and TxnID. In the next cycle it counts them, less a
CompAck with that ID taken in the marking cycle, and the read keeps the count of older
CompAcks (5 bits at ``TT_DEPTH`` 16, 6 at 32). A read cannot expect its own CompAck
that early. Each CompAck with its SrcID and TxnID that another takes counts it down by
one in the next cycle, which the match of that cycle already sees, and a line or entry
matches a CompAck only at a count of zero. The count moves with the line into the
tracker.

An entry leaves the table through one of three release ports: a request entry that is
done (port a, by round robin, moving to the tracker when a CompAck is still due), a
victim entry that is done (port b), or a CompAck (port c). Each port names the
successor of the leaving entry in the next cycle. An entry whose MemRead or Comp the rsp
unit has picked asks port a at once, and the port checks the entry when it carries the
move out, which takes a cycle off every read's stay in the table. No request entry is
done while a MemRead or Comp waits in the RSP output register, or a line-buffer beat
waits for the outbound link, so that a request keeps its entry, index and REQ credit
until the flit that completes it has left on the port. With credits in hand this never
delays an entry.

.. list-table:: Entry of a ReadShared with nothing to snoop, and its credit
   :header-rows: 1

   * - cycle
     - action
   * - 0
     - REQ flit presented to the engine; the entry counts as used
   * - 1
     - entry allocated; candidate for dispatch
   * - 2
     - bank request on the port, accepted at the next edge
   * - 7
     - bank response captured (stage a)
   * - 8
     - stage b: the entry asks for its MemRead
   * - 9
     - MemRead served into the RSP output register; the entry asks port a
   * - 10
     - port a carries out the move to the CompAck tracker
   * - 11
     - the entry is free in ``req_entries_free``'s count
   * - 13
     - the REQ credit on the port, after ``req_entries_free`` and the mesh interface
   * - 14
     - the partner sends the next REQ flit
   * - 15
     - that flit presented to the engine

A request entry thus serves a new request every 15 cycles, and 16 entries carry the
throughput stream at one request per cycle with one cycle to spare.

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
     - first target registered by the fan-out
   * - 9
     - SNP flit registered in the fan-out's output register, which drives the port

This is two edges inside the limit of 11.

Snoop fan-out
-------------

The fan-out sends one SNP flit per cycle. The first snoop of a job comes from the job
stage together with the bank response, and is registered in the fan-out as soon as its
register is free. It goes out in the next cycle, ahead of the other jobs, which wait
meanwhile. The remaining targets of every job are sent in turn, one flit per job, in
three stages:

.. list-table::
   :header-rows: 1

   * - stage
     - registered
     - action
   * - pick
     - snoop-pending flags of the request and victim entries, one cycle old
     - round robin over the request entries and over the victim entries, the two
       groups taking turns
   * - serve
     - the picked entry if its flag is still set, a copy of its snoop vector and the
       copy's lowest target
     - target and transaction index encoded, line address and opcode selected
   * - output
     - the SNP flit
     - held until the mesh interface has a credit for it

The served entry's vector is written back without the target that was sent. When the
same entry is picked in the next cycle, its vector in the table is still one target
behind, so the serve stage takes its own copy instead. A pick can wait out a long stall
of SNP out, in which its entry may finish that job and take a new one that may not snoop
yet (a victim behind a transaction on its line), so the serve stage drops a pick whose
flag has fallen. A job that ends while it is being picked again costs up to two empty
cycles, which send nothing. The lowest target is found while the copy is loaded, so no
path from a flop to the output register runs through a 32-bit priority pick, only
through one encoder and the opcode and target selection.

The job stage looks for the first target only in a filtered snoop set. A broadcast set
always starts at cluster 0, or at cluster 1 when cluster 0 is the requester of a read,
and a response and a skipped pass are each worked out in full before the response
selects between them. The job stage keeps only the strobe of a first snoop that the
fan-out took, and reads the target back from the fan-out's register when it writes the
remaining targets to the entry.
