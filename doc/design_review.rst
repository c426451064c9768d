Design review
=============

The first and second reviews read the requirements and the plan only. The cases after
RTL freeze and after release 1.0 were worked through the specification and the RTL.
Each finding below is a concrete failing case, and the specification now carries its
fix. Bench runs are named as ``level:run`` (the ``+test=`` name of ``hnsf_bank_tb`` or
``hnsf_top_tb``); the protocol models are described in :doc:`protocol_models`.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 1
     - With one victim entry per bank, three allocating misses in full sets at edges 0,
       2 and 4 report a second victim while the first still holds the entry, and there is
       no back-pressure on the bank response, so its sharers become untracked.
     - serious
     - Four victim entries per bank, reserved at dispatch of any operation that may
       allocate and released on a response without a victim.
     - ``bank:evict``, ``top:evict``, pipeline model with two victims in flight
   * - 2
     - A ReadUnique past its bank pass waits for snoop responses when a miss in the same
       set evicts its line; the back-invalidation snoops the new owner before its data
       arrives.
     - serious
     - A victim is ordered against every transaction on its line: one past its bank
       pass stays ahead, one that has not read the bank or read it after the eviction
       waits behind and repeats its pass.
     - protocol and pipeline models, ``top:evict``
   * - 3
     - A victim and a ReadUnique of the same line allocated in one cycle miss each
       other, and the read is granted M while another cluster holds the line.
     - serious
     - The REQ allocation and the victim allocation of one cycle are compared with each
       other; the request waits behind the victim.
     - ``top:evict``, pipeline model
   * - 4
     - A bank request accepted three cycles after another reads on the edge at which the
       first writes its single-port SRAM.
     - serious
     - ``req_ready`` is low on edges a+1 and a+3 of every acceptance a.
     - ``bank:gaps``
   * - 5
     - The clamp enable's flop shifts with its chain and cuts the bank chains in scan
       shift.
     - serious
     - The clamps are held open while ``scan_en`` is high.
     - ``make netsim-scan-bank`` (4 chains pass on the placed bank); ``make
       netsim-scan-top`` (21 chains, needs the placed top)
   * - 6
     - A core reset alone in mid-traffic clears the credit counters while the partner
       keeps its credits.
     - serious
     - CHI-style link activation; no link is active in reset and credits exist only
       while it is; a core reset restarts in broadcast mode and needs the sweep and the
       flush.
     - ``top:reset_core``
   * - 7
     - BIST started during filtered traffic leaves every way invalid while the node
       keeps filtering.
     - serious
     - BIST is accepted only in broadcast mode with the banks powered and nothing in
       flight; sweep, tracking and the flush always follow it.
     - ``top:bist``
   * - 8
     - The SRAM Liberty charges 1.345 pJ on every clock edge, so sign-off would count
       20.4 mW of SRAM power per bank.
     - serious
     - Every SRAM clock is gated by its access enable in the SRAM wrapper.
     - bank sign-off power on ``bank:workload``: 19.1 mW in all, 12.0 mW of it in the
       eight SRAMs
   * - 9
     - The throughput stream loads each bank at a quarter of its rate and leaves the line
       buffer idle, half the peak load.
     - serious
     - The bank's workload runs at its full rate, and the top's workload has a peak
       window with the line buffer busy every cycle.
     - ``bank:workload``, ``top:workload``; sign-off drop: bank 0.29% (VDD) and 0.39% (VSS)
       against 0.6% (bank-11), top 1.12%, 1.65% and 1.71% (VDD, VDD_SW, VSS) against 1.8%
       (release-1.0-clean)
   * - 10
     - Entries held until CompAck make the request rate depend on the table depth.
     - moderate
     - A CompAck tracker frees the entry and its credit at Comp.
     - ``top:workload`` at the chosen depth; depths 16 and 32 by ``make throughput``
   * - 11
     - A reserved M6 band over the bank's north third starves its flop strip of supply.
     - moderate
     - Every third M6 track is kept free instead of a band.
     - bank sign-off drop 0.29% (VDD) and 0.39% (VSS) against 0.6% (bank-11); IR maps runs/hnsf_bank_ir_VDD.png and
       runs/hnsf_bank_ir_VSS.png
   * - 12
     - The bank outline sized at synthesis area reaches 56 to 59% once scan, repair and
       hold buffers are in.
     - moderate
     - The outline is derived from the expected routed area and set at RTL freeze.
     - own utilization script on the routed bank
   * - 13
     - A one-cycle parity pulse on ``clk`` is seen by a 10 ns synchronizer only
       sometimes.
     - moderate
     - First error and a sticky count are captured on ``clk`` and moved by a handshake.
     - ``top:parity``
   * - 14
     - A parity error is written back with fresh parity, so a lost sharer is never
       snooped.
     - moderate
     - Presence error in the hit way: all-ones presence; tag or state error in any way:
       broadcast until the next sweep and flush.
     - ``bank:parity``, ``top:parity``
   * - 15
     - The kit's ``fakeram_256x64`` model ORs every write into the old word and fails
       March C-.
     - moderate
     - The project's own models of both SRAMs are used in every simulation.
     - ``bank:bist``, ``top:bist``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 16
     - A victim of a line whose grant waits for CompAck finds no table entry and snoops
       the requester before its data arrives, so the line becomes untracked.
     - serious
     - Victims are matched against the CompAck tracker as well and wait for the CompAck.
     - ``top:evict``, protocol model
   * - 17
     - Four stashes in one bank, each with a back-invalidation behind it, need a second
       allocating bank pass on accept and no victim entry is free.
     - serious
     - The first bank pass of a stash sets the target's presence, so an accepted stash
       needs no second pass; a decline's second pass has an empty mask and never
       allocates.
     - ``top:stash``, pipeline model
   * - 18
     - A read started in broadcast mode installs its line after the flush has passed its
       set, and filtering then misses it.
     - serious
     - ``pm_off_ack`` falls, and the flush-may-start status rises, only once no
       transaction that skipped its bank pass is in flight, CompAck included.
     - ``top:power``
   * - 19
     - Memory writes carry no line address, and a read waiting behind the write can
       overtake it in memory.
     - serious
     - MemWrite and MemRead on RSP out carry the line address; the writing entry stays
       until MemWriteAck.
     - ``top:evict``, protocol model
   * - 20
     - A core reset with the banks off opens the clamps onto a dead bank; with
       ``pm_flush_done`` still high the node filters at once after the sweep.
     - serious
     - Reset closes the clamps with ``pm_off_ack`` high and stays off while
       ``pm_off_req`` is high; filtering needs ``pm_flush_done`` seen low and then high.
     - ``top:reset_core``, ``top:power``
   * - 21
     - A presence parity error in the victim way reports an empty vector, so the only
       holder of a dirty line is never snooped.
     - serious
     - A presence-slice error in the victim way reports an all-ones victim presence.
     - ``bank:parity``, ``top:parity``

Cases after RTL freeze
----------------------

The cases below were worked through the specification after RTL freeze. Each has a
directed case in the top bench, which fails on the RTL until its fix is in.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 22
     - An upset turns line X's state from E to I while its only holder has written it.
       A ReadShared of the set allocates X's way without a victim and its response is
       untrusted, but ``pm_off_req`` has started a drain, which holds the filtered mode.
       A ReadUnique of X two edges behind it misses cleanly in the drain, snoops nobody
       and is granted UC from memory while the holder keeps UD.
     - serious
     - A tag- or state-slice parity error sets a flag, kept until the next sweep, under
       which every bank response takes the broadcast snoop set.
     - ``top:parity``
   * - 23
     - After ``rst_n`` alone the core's copy of ``NODE_ID`` is 0 until the ring handshake
       loads it again, while the inbound link is already active and returns REQ credits
       6 edges after the release. With ``NODE_ID`` 5, requests on the node's own lines
       sent from the first credit after a reset of 4 to 12 edges log error kind 3 and
       set ``ERR_FIRST``.
     - minor
     - After a core reset the inbound link gives no REQ credit until the first transfer
       from the ring has loaded the copy.
     - ``top:reset_core``, ``top:reset_ring``
   * - 24
     - MemRead carries TgtID equal to the requester, MemWrite carries 0x20. A mesh that
       routes by TgtID, as it does every other flit, delivers the MemRead of a read of
       an unheld line to the requesting cluster, and the read never gets its data.
     - serious
     - Both memory commands carry TgtID 0x20. A MemRead carries its return target, the
       requester's node ID, in the PA[21:16] position of the address (RSP bits 36:31).
     - ``top:ring``; every top run routes by TgtID

Cases after release 1.0
-----------------------

The case below was worked through the specification and the RTL of release 1.0. Release
1.1 fixes it by a functional ECO on the routed top; its bench case fails on the RTL of
release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - test or run
   * - 25
     - A stash's line waits in the line buffer at index k for its StashData. A DAT flit
       whose TxnID is stale or corrupted, with TxnID[5:0] equal to k, arrives. The node
       logs one kind-4 event and writes the flit's beat over the waiting line, which then
       leaves with the stray data and no error against its own transaction. MemWrData
       and CompData that wait in the buffer are hit alike.
     - serious
     - The data of a DAT flit that no transaction expects is dropped. The flit still takes
       the buffer's write port for its cycle, but each SRAM's write enable also needs the
       engine's match, the same one that logs kind 4. The match stays in front of the two
       write enables only, not the SRAMs' clock-gate enables, addresses or data.
     - ``top:ring`` (its stray DAT cases, tests/cases/stray_dat_flit.rst; they fail on
       release 1.0 with 6 errors); release-1.1's gate-level benches and equivalence
