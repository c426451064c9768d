Interface
=========

This page defines what is seen at the ports of ``hnsf_top`` and ``hnsf_bank`` and at
the register ring. Cycle counts are rising edges of ``clk`` unless a ring clock is
named. An edge count names the edge at which an output changes, and the partner samples
the change at the next edge. Field positions and code points are also in ``rtl/common/hnsf_pkg.sv``, and the two
agree.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, asserted low asynchronously, released through a synchronizer
   * - ``mesh_rxreq_flitv``, ``mesh_rxreq_flit``
     - in
     - 1, 128
     - ``clk``
     - REQ flit from the mesh
   * - ``mesh_rxreq_lcrdv``
     - out
     - 1
     - ``clk``
     - one REQ link credit to the mesh
   * - ``mesh_txsnp_flitv``, ``mesh_txsnp_flit``
     - out
     - 1, 96
     - ``clk``
     - SNP flit to the mesh
   * - ``mesh_txsnp_lcrdv``
     - in
     - 1
     - ``clk``
     - one SNP link credit from the mesh
   * - ``mesh_rxrsp_flitv``, ``mesh_rxrsp_flit``, ``mesh_rxrsp_lcrdv``
     - in, in, out
     - 1, 64, 1
     - ``clk``
     - RSP channel in
   * - ``mesh_txrsp_flitv``, ``mesh_txrsp_flit``, ``mesh_txrsp_lcrdv``
     - out, out, in
     - 1, 64, 1
     - ``clk``
     - RSP channel out
   * - ``mesh_rxdat_flitv``, ``mesh_rxdat_flit``, ``mesh_rxdat_lcrdv``
     - in, in, out
     - 1, 288, 1
     - ``clk``
     - DAT channel in
   * - ``mesh_txdat_flitv``, ``mesh_txdat_flit``, ``mesh_txdat_lcrdv``
     - out, out, in
     - 1, 288, 1
     - ``clk``
     - DAT channel out
   * - ``mesh_rxlinkactivereq``, ``mesh_rxlinkactiveack``
     - in, out
     - 1, 1
     - ``clk``
     - activation of the inbound link (REQ, RSP, DAT in)
   * - ``mesh_txlinkactivereq``, ``mesh_txlinkactiveack``
     - out, in
     - 1, 1
     - ``clk``
     - activation of the outbound link (SNP, RSP, DAT out)
   * - ``pm_off_req``, ``pm_flush_done``
     - in
     - 1, 1
     - ``clk``
     - power-manager request and flush completion
   * - ``pm_off_ack``, ``pm_filtered``
     - out
     - 1, 1
     - ``clk``
     - power-manager acknowledge and filtered-mode indication
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, asserted low asynchronously, released through a synchronizer
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring words to the next node
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 21
     - both
     - scan shift enable and chain inputs
   * - ``scan_out``
     - out
     - 21
     - both
     - chain outputs

Chains 0 to 15 are the banks' (bank k owns chains 4k to 4k+3), chains 16 to 19 are the
top's ``clk`` chains and chain 20 is the ``ring_clk`` chain. In RTL the scan outputs
are driven low; scan insertion connects them.

Addresses and transactions
--------------------------

Addresses are 48-bit physical addresses of 64-byte lines. The line address is
PA[47:6] (42 bits). PA[7:6] selects the bank, PA[15:8] the set and PA[47:22] is the tag.
PA[21:16] is compared with ``NODE_ID``; a mismatch is logged (error kind 3) and the
request is processed as usual.

Two requests are on the same line when their PA[47:22] and PA[15:6] are equal. PA[21:16]
takes no part in this, as the filter holds no such field, so a request with a foreign
PA[21:16] is ordered with the node's own line of the same tag, set and bank. The snoops
and MemWrite of a request carry its own PA[47:6]. A back-invalidation carries
``NODE_ID`` in PA[21:16], as it reads when the flit is sent.

A MemRead carries the requester's node ID in place of PA[21:16], because memory answers
the node named there. Every line that the node homes has PA[21:16] equal to
``NODE_ID``, and memory takes that field of the line from the flit's source node, so
the field is free. A MemRead of a request with a foreign PA[21:16] therefore reads the
node's own line of the same tag and set.

Mesh node IDs are six bits. Clusters are 0 to 31 and the memory controller is 32
(``6'h20``). The mesh routes every outgoing RSP and DAT flit by its TgtID. Cluster TxnIDs are 0 to 127; TxnID bit 7 is set only on stash data and
its CompAck. The node's own TxnIDs (on snoops, DBIDs and memory writes) are its
transaction index: request entries 0 to ``TT_DEPTH``-1, victim entries 32 to 47.

Flit formats
------------

Every flit starts with a 4-bit opcode. Opcode 0 on any channel is a link-credit
return, sent only while a link deactivates. Reserved bits are sent as zero and ignored
on receipt.

.. list-table:: REQ flit (128 bits, in)
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 11:4
     - TxnID (requester's)
   * - 17:12
     - SrcID (requesting cluster)
   * - 65:18
     - Addr, PA[47:0]
   * - 71:66
     - StashTgt (target cluster of a stash write)
   * - 127:72
     - reserved

.. list-table:: SNP flit (96 bits, out)
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 11:4
     - TxnID (node's transaction index)
   * - 17:12
     - TgtID (snooped cluster)
   * - 59:18
     - line address PA[47:6]
   * - 95:60
     - reserved

.. list-table:: RSP flit (64 bits, both ways)
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 11:4
     - TxnID
   * - 17:12
     - ID: TgtID on the way out, SrcID on the way in
   * - 20:18
     - Resp
   * - 62:21
     - line address PA[47:6] on MemWrite; on MemRead the same with bits 36:31 (PA[21:16])
       holding the requester's node ID; bits 28:21 are the DBID on CompDBIDResp and
       DBIDResp; zero otherwise
   * - 63
     - reserved

.. list-table:: DAT flit (288 bits, both ways)
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - opcode
   * - 11:4
     - TxnID
   * - 17:12
     - ID: TgtID on the way out, SrcID on the way in
   * - 20:18
     - Resp
   * - 21
     - beat: 0 carries line bytes 0 to 31, 1 carries bytes 32 to 63
   * - 31:22
     - reserved
   * - 287:32
     - data

Resp codes: 0 I, 1 SC (shared clean), 2 UC (unique clean), 3 UD (unique dirty).
MemRead, MemWrite and MemWrData carry TgtID 0x20, MemWrData carries Resp UD, and
MemWrData never precedes its MemWrite.
StashAccept and StashDecline carry the StashOffer's TxnID, and MemWriteAck carries
SrcID 0x20 and the MemWrite's TxnID. NonCopyBackWrData is sent with Resp I.
Every line moves as two DAT flits, beat 0 first, not necessarily in consecutive
cycles. The node may interleave beats of different lines on DAT out.

.. list-table:: Opcodes
   :header-rows: 1

   * - channel
     - code
     - name
     - meaning
   * - REQ in
     - 1
     - ReadShared
     - requester wants a readable copy; granted SC or UC
   * - REQ in
     - 2
     - ReadUnique
     - requester wants the only copy; granted UC or UD
   * - REQ in
     - 3
     - Evict
     - requester dropped a clean copy
   * - REQ in
     - 4
     - WriteBackFull
     - requester writes back a dirty line and drops it
   * - REQ in
     - 5
     - WriteUniqueFullStash
     - requester writes a whole line, to be installed at StashTgt
   * - SNP out
     - 1
     - SnpShared
     - keep at most a shared copy; return the line if dirty
   * - SNP out
     - 2
     - SnpUnique
     - invalidate; return the line if dirty
   * - SNP out
     - 3
     - SnpMakeInvalid
     - invalidate, return no data
   * - SNP out
     - 4
     - StashOffer
     - offer a line to the stash target
   * - RSP out
     - 1
     - Comp
     - completion to the requester of an Evict or a stash write
   * - RSP out
     - 2
     - CompDBIDResp
     - completion of a WriteBackFull; send data with TxnID = DBID
   * - RSP out
     - 3
     - DBIDResp
     - a stash write may send its data with TxnID = DBID
   * - RSP out
     - 4
     - MemRead
     - memory reads the line and sends CompData to the node in bits 36:31, with TxnID and
       Resp of this flit
   * - RSP out
     - 5
     - MemWrite
     - memory writes the line whose data follows on DAT out with the same TxnID, then
       answers MemWriteAck
   * - RSP in
     - 1
     - SnpResp
     - snoop answered without data; Resp is the cluster's state afterwards (I or SC)
   * - RSP in
     - 2
     - CompAck
     - requester received its data (TxnID and SrcID of the read, or of the stash data)
   * - RSP in
     - 3
     - StashAccept
     - target takes the offered line
   * - RSP in
     - 4
     - StashDecline
     - target refuses the offered line
   * - RSP in
     - 5
     - MemWriteAck
     - memory has performed the write with this TxnID
   * - DAT in
     - 1
     - SnpRespData
     - snoop answered with the dirty line; Resp is the state afterwards (I or SC)
   * - DAT in
     - 2
     - CopyBackWrData
     - write-back data; Resp I means that the copy was lost to a snoop and the data is
       not valid
   * - DAT in
     - 3
     - NonCopyBackWrData
     - stash write data
   * - DAT out
     - 1
     - CompData
     - read data to the requester, with the granted state in Resp
   * - DAT out
     - 2
     - StashData
     - stash line to its target, Resp UD, TxnID = 0x80 plus the transaction index
   * - DAT out
     - 3
     - MemWrData
     - data of a MemWrite

Link layer
----------

Each direction of the mesh port is a link with CHI-style activation. A flit may be
sent only against a credit that the receiver gave by a one-cycle ``lcrdv`` pulse, one
credit per pulse and per channel.

Inbound link (REQ, RSP and DAT in). The partner raises ``mesh_rxlinkactivereq``. The
node raises ``mesh_rxlinkactiveack`` in return once it is out of reset, and only then
issues credits. After a core reset the first REQ credit also waits until the core's
copy of ``NODE_ID`` has been loaded (see Resets). REQ credits are issued only against
free request entries of the transient table, so the number of REQ credits held by the partner plus requests in the
node never exceeds ``TT_DEPTH``. A request is in the node from its REQ flit until it is
complete (see Flows); where a flit completes it (MemRead, the last CompData or StashData
beat, the Comp of an Evict), that flit must have left on the port. A REQ flit with an
opcode other than 1 to 5 is dropped and logged (error kind 4), and takes no entry. RSP
and DAT in take 8 credits each. When the partner
lowers ``mesh_rxlinkactivereq`` the node stops issuing credits after the edge that
samples it low, the partner returns
every unused credit with a credit-return flit (opcode 0), and the node lowers
``mesh_rxlinkactiveack`` once every credit it issued has come back as a flit.

Outbound link (SNP, RSP and DAT out). The node raises ``mesh_txlinkactivereq`` when
it leaves reset. The partner answers ``mesh_txlinkactiveack`` and then gives credits.
The node sends flits only while both are high, counts up to 15 credits per channel and
clears them when the partner lowers ``mesh_txlinkactiveack``. The node does not
deactivate its outbound link except by reset.

Reset. While ``rst_n`` is asserted, and until the node has left reset, both
activation outputs and every ``lcrdv`` output are low and no flit is sent or accepted.
A core reset discards every transaction and credit: the partner must treat a link
whose ``req`` or ``ack`` fell without the handshake as stopped, with all credits void,
and must send no flit until the link is active again. The first flit may arrive in
the cycle after the credit that allows it.

Flows
-----

The node serializes transactions per line: at most one transaction on a line is active
at a time, and later ones wait in arrival order. Requests on different lines are
independent, and their completions may come in any order. A bank pass is one operation
on the filter bank of the line, described under Bank operations. A transaction that is
ready for its bank pass skips it while the mode is broadcast, also when the mode turns
to broadcast while it waits for dispatch. The snoop set is fixed by the mode in force
when the bank response arrives, or when the pass is skipped. Snoops are sent only after
the bank response, in tracking mode too. After a bank response with a tag- or
state-slice parity error the broadcast set is taken in every mode (see Untrusted bank
responses).

.. list-table:: Bank pass and snoops by request
   :header-rows: 1

   * - request
     - bank operation
     - snooped in filtered mode
     - snooped in tracking or broadcast mode
     - snoop
   * - ReadShared
     - add sharer
     - every present cluster but the requester, when the old state is E or M
     - every cluster but the requester
     - SnpShared
   * - ReadUnique
     - make unique
     - every present cluster but the requester
     - every cluster but the requester
     - SnpUnique
   * - Evict
     - remove sharer
     - none
     - none
     -
   * - WriteBackFull
     - remove sharer
     - none
     - none
     -
   * - WriteUniqueFullStash
     - set presence to the target alone
     - every present cluster
     - every cluster
     - SnpMakeInvalid
   * - victim (back-invalidation)
     - none
     - every cluster in the victim's presence vector
     - same
     - SnpUnique

In broadcast mode no bank pass is made. In tracking mode bank passes are made as in
filtered mode, but the snoop set is the broadcast one.

ReadShared and ReadUnique. After the snoop responses, if one carried data
(SnpRespData), the node sends CompData from the line buffer: for ReadShared with Resp SC,
followed by a MemWrite of the same data; for ReadUnique with Resp UD and no memory
write. Otherwise the node sends MemRead to memory (TgtID 0x20) with the requester's
TxnID, the grant in Resp and the requester's node ID in the PA[21:16] position of the
address, and memory sends CompData to the requester with that TxnID and Resp. A ReadShared is granted SC
when another cluster was present in the bank response or a snoop answered SC or with
data, else UC. A ReadUnique is granted UC. A CompAck that arrives before the
MemWriteAck is kept by the transaction, which then needs no tracker entry. The transaction is complete
at Comp, which is the last CompData beat or the MemRead flit, once any MemWriteAck has
come back. Its line then waits for the requester's CompAck in the CompAck tracker, and
its request entry and REQ credit are free. With the tracker full the entry stays in the
table until the CompAck. A tracker entry that a CompAck frees in the cycle in which a
transaction completes may take that transaction.

Evict. The node sends Comp after the bank pass (at once in broadcast mode).

WriteBackFull. The node sends CompDBIDResp with DBID equal to the transaction index
when the transaction becomes active, and makes its bank pass. Valid data
(CopyBackWrData with Resp UD) is written to memory by MemWrite, and the transaction
completes at MemWriteAck. Data with Resp I or SC completes it without a memory write
once its bank pass is done. Such a copy was lost to a snoop, or a SnpShared already
wrote it to memory.

WriteUniqueFullStash. The node sends DBIDResp when the transaction becomes active,
makes its bank pass (presence set to the target, state M, allocating on a miss) and
sends SnpMakeInvalid to every cluster that the pass returned (every cluster in tracking
and broadcast mode), the requester and target included. Once the data and every snoop
response have arrived, it sends Comp to the requester and StashOffer to the target. The
Comp leaves on the port before the first StashData beat or the MemWrite. On
StashAccept it sends the two StashData beats, and the target answers CompAck with the
StashData's TxnID; the CompAck tracker holds the line until then. On StashDecline it
writes the line to memory (MemWrite, MemWriteAck) and makes a second bank pass when the
StashDecline arrives, without waiting for the MemWriteAck, set presence with an empty mask, which removes the entry and never allocates. Because the
target is recorded by the first pass, an accepted stash needs no second pass. A cluster
must decline a StashOffer while it has a request of its own outstanding on the line,
because that request is queued behind the stash and would otherwise read memory, and it
sends no request for the line after StashAccept until both StashData beats have
arrived.

Back-invalidation. A bank pass that allocates into a full set evicts the PLRU way and
reports it as a victim, which the node turns into a back-invalidation in one of 16
victim entries (four per bank). A victim entry is reserved when an operation that may
allocate (add sharer, make unique, set presence with a non-empty mask) is dispatched,
and released on a response without a victim. Lookup, remove sharer and set presence
with an empty mask never reserve one or wait for one. Each back-invalidation sends
SnpUnique to the victim's clusters. Dirty data is written to memory by MemWrite, and the
back-invalidation completes at MemWriteAck, or at the last snoop response when no data
came.

Untrusted bank responses. A bank response with ``rsp_parity_error[1]`` set may report a
wrong hit, presence or victim tag. Its transaction takes the broadcast snoop set, a
ReadShared counts only the snoop answers for its grant, and a victim that the response
reports is dropped with its reservation and sends no back-invalidation. The node is
then in broadcast mode until a clear sweep and the flush, which leave no copy
untracked. A response that a victim made stale is dropped as described under Ordering
on one address, but its parity errors are still logged and still put the node in
broadcast mode.

The bad read may also have allocated over a valid entry that it took for an invalid
way, so the filter is no longer trusted from that response on. Every bank response
after it takes the broadcast snoop set, whatever the mode, until the next clear sweep.
This holds from the cycle after the untrusted response and while a power-down
drains the banks, where the mode stays filtered until the drain has ended. A ReadShared
that takes the broadcast set this way is granted SC when its own response showed
another cluster present or a snoop answered SC or with data, as in tracking mode.

Ordering on one address
-----------------------

.. list-table::
   :header-rows: 1

   * - requests meeting
     - outcome
   * - two requests on one line
     - the later waits until the earlier is complete and its CompAck (if any) has
       arrived, then runs in full, bank pass included. An Evict counts as complete here
       once its Comp waits to leave, so the later request's snoops may leave before that
       Comp
   * - a request and a line in the CompAck tracker
     - the request waits for the CompAck
   * - a victim and an active transaction on its line that has received its bank
       response
     - the back-invalidation waits behind that transaction, ahead of every other waiter
   * - a victim and a line in the CompAck tracker
     - the back-invalidation waits for the CompAck
   * - a victim and a transaction on its line that has not received its bank response
       or has not been dispatched
     - the back-invalidation goes first; the transaction waits behind it, keeps what
       it has sent and received, and repeats only its bank pass; its stale bank
       response is dropped except for a victim that it reports
   * - a victim and back-invalidations already waiting on its line
     - the new back-invalidation waits behind them and ahead of every waiting request
   * - a REQ flit and a victim on one line in the same cycle
     - the victim goes first; the request waits behind it
   * - a REQ flit on a line allocated one cycle earlier
     - the request waits behind it (no second cycle is needed to see it)
   * - a cluster's request and a snoop of the same line to that cluster from another
       transaction (request and snoop crossing)
     - the cluster answers the snoop from the copy that it holds, without waiting for
       its request. The request waits behind the snooping transaction and then runs in
       full, bank pass included. An Evict then removes a presence bit that may already
       be clear
   * - a WriteBackFull behind a snoop of its own line
     - the writer answers the snoop from its copy and later sends CopyBackWrData with
       Resp I
   * - a CompAck still due from a cluster and a later transaction on the line
     - no snoop or StashOffer of the line reaches that cluster before the CompAck has
       arrived
   * - a stash and a read of one line from another cluster
     - the one sampled first runs first. A read behind an accepted stash snoops the
       target once the target's CompAck has arrived, and a read behind a declined stash
       misses and reads memory, after the stash's MemWriteAck
   * - a request of the stash target on the stash's line
     - the request waits behind the stash, the target must decline the offer, and the
       request then reads the line from memory
   * - a victim and a stash that waits for StashAccept or StashDecline
     - the back-invalidation waits behind the stash. After a decline the stash's second
       pass misses and changes nothing
   * - a CompAck that matches two lines or entries that expect it (same cluster and
       TxnID), since the cluster reused a read's TxnID before sending its CompAck
     - the older (the one whose request was sampled first) takes it, whether each waits
       in the CompAck tracker, is held in the table or waits for its MemWriteAck
   * - a stash on the transaction index of an earlier stash whose CompAck is still due
     - a StashData TxnID is not sent again to a target that still owes its CompAck
   * - two requests on different lines of one bank
     - order of bank passes is free; responses to the bank's operations come back in
       the order of dispatch
   * - line-buffer write and read on one SRAM in one cycle
     - the write goes first; the read waits a cycle
   * - a request and no REQ credit
     - cannot happen: the partner holds no credit
   * - SNP, RSP or DAT out at zero credits
     - the flit waits; other channels go on
   * - memory write and later read of one line
     - the later transaction waits for the MemWriteAck, so memory never sees a read
       overtake a write of the same line

Sharing of RSP and DAT out
--------------------------

Every transaction in the node competes for RSP out and for DAT out. The requesters fall
in two groups: the ``TT_DEPTH`` request entries (DBIDResp, CompDBIDResp, Comp, MemRead
and MemWrite on RSP, CompData, StashData and MemWrData on DAT) and the 16 victim entries
(MemWrite and MemWrData). Each channel is granted by round robin within each group, and
the two groups take turns whenever both have a flit ready. A grant on RSP out sends one
flit. A grant on DAT out reads both beats of a line from the line buffer in turn, and the
next grant is made while the second beat is read.

A requester with a flit ready is therefore granted after at most 2N - 1 grants to others,
where N is the size of its own group. Counted in the cycles in which the channel's output
stage can take a flit (link active and a credit held, and on DAT out no line-buffer write
to the same SRAM and no line-buffer test), the wait is bounded as follows.

.. list-table::
   :header-rows: 1

   * - channel
     - bound
     - request entry, ``TT_DEPTH`` 16
     - request entry, ``TT_DEPTH`` 32
     - victim entry
   * - RSP out
     - 2N cycles until the flit is taken into the output register
     - 32
     - 64
     - 32
   * - DAT out
     - 4N cycles until the first beat is read
     - 64
     - 128
     - 64

At the port a message is due from the inbound flit that makes it ready: the last snoop
answer of a back-invalidation (for its MemWrite) or of a read without data (for its
MemRead), and the MemWrite on RSP out (for the MemWrData that follows it). Between that
flit and the message, at most 2N + 3 RSP flits of other transactions leave on RSP out,
and at most 2N + 4 lines of other transactions (twice as many beats) on DAT out. The
extra grants are those made before the message reaches the arbiter, and the flits
already in the output registers then. Cycles without a credit add no flit, so these
counts hold whatever the credits do. A MemRead carries the requester's TxnID instead of
the transaction index, so it is matched to its read by the line address without
PA[21:16]. Only one read of a line is past its snoops at a time.

Concurrent events
-----------------

Besides the ordering on one address, these events can meet on a shared resource or in
one cycle. Each is listed with what the node does, or with the statement that the order
is free.

.. list-table::
   :header-rows: 1

   * - events meeting
     - outcome
   * - an operation that may allocate, and no free victim entry in its bank
     - it waits for dispatch until an entry of its bank is free. Operations that cannot
       allocate, and operations of other banks, go ahead of it
   * - bank responses and skipped passes of different transactions
     - order free
   * - snoops and StashOffers of different transactions on SNP out
     - order free. Each transaction sends one flit a turn, request entries and victim
       entries take turns, and the first snoop of a transaction goes ahead of those in
       turn
   * - messages of different transactions on RSP out and DAT out
     - as under Sharing of RSP and DAT out
   * - messages of one transaction on RSP out and DAT out
     - MemWrData leaves after its MemWrite, and StashData after the stash's Comp. Other
       messages of one transaction on different channels leave in no fixed order
   * - a line-buffer test and DAT out
     - reads of the line buffer wait until the test of both SRAMs has ended. Lines
       written during the test are kept
   * - an inbound DAT flit that no transaction expects
     - logged (kind 4), and no transaction acts on it. Its data is dropped: the line
       buffer's index TxnID[5:0] keeps what it holds, whether a line waits there or the
       index is free. The flit still takes the line buffer's write port for its cycle, so a
       read of the same beat's SRAM waits a cycle, and during a line-buffer test it pauses
       the test and leaves that index out of the rest of it, as a written line would be.
       A flit is expected when its whole TxnID names a transaction that waits for data
       with its opcode: SnpRespData while the transaction's snoops are being answered,
       CopyBackWrData or NonCopyBackWrData after its DBIDResp until both beats are in.
       SrcID and the beat number are not checked, so a repeated beat of an expected line
       is written over the first
   * - a REQ flit with no request entry free (a flit beyond the credits given)
     - dropped and logged (kind 4)
   * - an inbound flit while ``mesh_rxlinkactiveack`` is low
     - ignored, and it counts against no credit
   * - the partner lowers ``mesh_txlinkactiveack`` while flits wait
     - the node's outbound credits are cleared. SNP and RSP flits wait in their output
       registers, and a DAT beat already read from the line buffer waits in the node,
       until the link is active again and a credit arrives
   * - several error events in one cycle
     - each is counted, in the order tag- or state-slice parity, presence parity, REQ,
       bank response, RSP in, DAT in, and ``ERR_FIRST`` takes the first of them. Each of
       these six sources holds up to three events that the log has not yet counted, and
       an event beyond that is not counted. The log counts one event a cycle, in that
       order
   * - an error event and a clear of the log
     - an event that reaches the log in the clear's own cycle is the first of the new
       log. Which events fall before the clear is free within the 16 ``ring_clk``
       cycles that the write takes to reach the core
   * - ring reads during traffic
     - no effect on the core. ``STATUS``, ``BIST_FAIL0`` to ``BIST_FAIL2`` and the log
       show the core as it was up to 16 ``ring_clk`` cycles earlier
   * - a ``NODE_ID`` write during traffic
     - each REQ flit is checked against the copy in force when the engine takes it, so
       flits near the write are checked against either value. A back-invalidation and a
       victim's MemWrite carry the value in force when each flit is sent. ``NODE_ID`` is
       meant to be written before traffic starts
   * - two ``CTRL`` writes carried to the core by one transfer
     - the core takes the last value of bit 0, and bits 1 and 2 of both writes as one
       command. A broadcast request that is set and cleared within one transfer may
       never take effect
   * - a change to or from broadcast mode and transactions in flight
     - each transaction takes the snoop set of the mode at its bank response, or at its
       skipped pass (Flows)
   * - a BIST start during traffic
     - refused (``STATUS`` bit 6) unless the node is in broadcast mode by the request,
       with the banks powered and no bank operation or transaction in flight. Requests
       that arrive after an accepted start are served in broadcast mode
   * - ``pm_off_req`` rising during traffic
     - dispatch stops one edge after the edge that samples it. Operations already
       dispatched complete in their banks, and transactions waiting for dispatch skip
       their pass once broadcast mode is entered, 4 edges after that sample when the
       banks are idle. Traffic goes on in broadcast mode
   * - ``pm_off_req`` rising during a clear sweep or BIST
     - the power-down waits for the sweep or BIST to end. A BIST start is refused while
       ``pm_off_req`` is high
   * - ``pm_off_req`` changed again before ``pm_off_ack`` has followed it
     - not allowed. The node completes the step under way. A power-up runs on until
       ``pm_off_ack`` falls (at once when it ends in broadcast mode), and the power-down
       starts at the next edge. A power-down runs on until ``pm_off_ack`` rises, and
       the power-up then starts at once
   * - ``rst_n`` or ``ring_rst_n`` during traffic
     - as under Resets
   * - ``clr_start`` or ``bist_start`` and requests at a bank port
     - as under Bank timing and Bank operations

Bank ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock; reset, synchronous, active low, driven by the power sequencer
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - request handshake; a request is accepted at an edge where both are high
   * - ``req_op``
     - in
     - 3
     - bank operation
   * - ``req_id``
     - in
     - 6
     - transaction index, returned on ``rsp_id``
   * - ``req_set``, ``req_tag``
     - in
     - 8, 26
     - PA[15:8] and PA[47:22]
   * - ``req_src``
     - in
     - 5
     - requesting cluster
   * - ``req_mask``
     - in
     - 32
     - presence vector for set presence
   * - ``rsp_valid``
     - out
     - 1
     - one-cycle response strobe
   * - ``rsp_id``
     - out
     - 6
     - ``req_id`` of the request
   * - ``rsp_hit``, ``rsp_state``, ``rsp_presence``
     - out
     - 1, 2, 32
     - hit, and the entry's state and presence before the operation (I and zero on a
       miss)
   * - ``rsp_victim_valid``, ``rsp_victim_tag``, ``rsp_victim_state``,
       ``rsp_victim_presence``
     - out
     - 1, 26, 2, 32
     - an allocation evicted this valid entry (same set)
   * - ``rsp_parity_error``
     - out
     - 2
     - bit 0: presence-slice error in the hit or victim way; bit 1: tag- or state-slice
       error in any way of the set
   * - ``clr_start``, ``clr_done``
     - in, out
     - 1, 1
     - clear sweep start strobe; one-cycle done strobe
   * - ``bist_start``, ``bist_done``, ``bist_fail``
     - in, out, out
     - 1, 1, 8
     - March C- start strobe; one-cycle done strobe; fail flag per way, held until the
       next start

Every output is driven by a flop and every input except ``clk`` and ``scan_en`` goes
straight to a flop. Outputs are low in reset, and every ``rsp_`` output is zero while
``rsp_valid`` is low.

Bank timing
-----------

Edges count from the edge that accepts a request (edge 0). ``rsp_valid`` and the
response are high in the cycle after edge 3, so the bench samples them at edge 4:

.. list-table::
   :header-rows: 1

   * - edge
     - bank action
   * - 0
     - request registered
   * - 1
     - all eight ways read
   * - 2
     - hit, way, old entry and victim registered
   * - 3
     - response registered on the outputs; PLRU updated; write buffer loaded
   * - 4
     - write buffer written to the chosen way

The top relies on this latency being exactly three edges for every operation, because it
pairs each response with the operation accepted three edges earlier. It presents a
request to at most one bank in a cycle, so at most one bank responds in a cycle.

``req_ready`` is low in the cycles that would make an acceptance at edges a+1 and a+3
of any acceptance a, and during the clear sweep and BIST. Apart from those, it is high
out of reset. A request on a set whose previous request is not yet written sees that
update, and its PLRU update, so back-to-back requests behave exactly as if each
completed before the next was accepted.

Bank operations
---------------

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - name
     - on a hit
     - on a miss
   * - 0
     - lookup
     - no change
     - no change
   * - 1
     - add sharer
     - presence gains ``req_src``; state E if that is the only bit, else S
     - allocate: presence ``req_src``, state E
   * - 2
     - make unique
     - presence ``req_src`` alone, state M
     - allocate: presence ``req_src``, state M
   * - 3
     - remove sharer
     - presence loses ``req_src``; an empty vector makes the entry invalid; state
       otherwise unchanged
     - no change
   * - 4
     - set presence
     - presence ``req_mask``; state M for one bit, S for several; an empty mask makes the
       entry invalid
     - allocate with the same rule when ``req_mask`` is not empty, else no change
   * - 5 to 7
     - reserved
     - as lookup
     - as lookup

An allocation takes the lowest invalid way, else the tree pseudo-LRU way, whose entry
is reported as the victim. Every hit or allocation makes its way most recently used.

A way entry is one 64-bit word: presence in bits 31:0, tag in 57:32, state in 59:58 and
even parity in 63:60, one bit for each 16-bit slice (bit 60 covers bits 15:0, bit 61
bits 31:16, bit 62 bits 47:32 and bit 63 bits 59:48). Slices 0 and 1 are the presence
slices, and 2 and 3 the tag and state slices. Parity is checked on every way read. A
presence-slice error in a way that is neither hit nor victim is not reported. A
presence-slice error in the hit way reports, and uses, a presence of all ones; in the
victim way it reports an all-ones victim presence. Either sets ``rsp_parity_error[0]``.
A tag- or state-slice error in any way sets ``rsp_parity_error[1]``, and the node then
stays in broadcast mode until the next clear sweep and flush. Entries are always
written with correct parity.

A parity error changes only the reported presence and the error bits; the tag compare,
the state and the victim choice use the words as read. An invalid way taken by an
allocation is no victim and sets no presence error, while ``rsp_parity_error[1]``
counts invalid ways too. A lookup never writes. An allocation, or a hit with operations
1 to 4, rewrites the entry with fresh parity, and an entry that becomes invalid is
written as the all-zero word. The victim fields are zero when ``rsp_victim_valid`` is
low.

The tree pseudo-LRU of a set has seven bits. Bit 0 is the root (0 evicts from ways 0
to 3), bits 1 and 2 choose a pair within each half (0 the lower pair) and bits 3 to 6
a way within each pair (0 the even way). A touch points every node on the way's path
away from it.

Clear sweep. A ``clr_start`` strobe writes the all-zero (invalid) entry to every way
of all 256 sets, one set per cycle, sets every PLRU bit to 0 and ends with
``clr_done`` 256 edges after the edge that samples the strobe (a bench may allow up to
264). BIST. A ``bist_start`` strobe runs March C- on all eight ways in parallel and
ends with ``bist_done`` and ``bist_fail`` 2,561 edges after the strobe (a bench may
allow 2,560 to 10,240); the ways are left all zero, which is invalid. ``bist_fail`` is
zero after reset, valid with ``bist_done`` and held until the next start.

``req_ready`` is low from the edge that samples a start strobe until the done strobe,
and high in the cycle after it. A strobe must come at least four edges after the last
acceptance, and is ignored in reset, while a sweep or BIST runs, and (``bist_start``)
in the same edge as ``clr_start``. A reset abandons a sweep or BIST with no done strobe.
A reset keeps the SRAM contents and the PLRU bits, so a sweep must follow it; a request
accepted in the four edges before a reset may or may not have written.

Power-manager handshake
-----------------------

.. list-table::
   :header-rows: 1

   * - event
     - node
   * - reset
     - broadcast mode, clamps closed, banks in reset, ``pm_off_ack`` high,
       ``pm_filtered`` low
   * - ``pm_off_req`` low (supply good) while off
     - bank reset held 16 cycles, clamps opened, clear sweep of every bank, tracking
       mode; once no transaction that skipped its bank pass is in flight (CompAck
       included), ``pm_off_ack`` falls, at the later of the fifth edge after the edge
       that samples the last such transaction's CompAck and the fourth edge of tracking
       mode. When the last such transaction ends without a CompAck (at its Comp, MemWriteAck,
       write data or second bank pass), ``pm_off_ack`` falls within ``TT_DEPTH`` + 7
       edges of that event, not counting edges in which a completing flit waits in the
       node for an outbound credit or for the outbound link
   * - ``pm_flush_done`` seen low after ``pm_off_ack`` has fallen, and then high
     - filtered mode, ``pm_filtered`` rises
   * - ``pm_off_req`` high while on
     - dispatch stops, bank operations in flight drain, broadcast mode
       (``pm_filtered`` falls), clamps close, bank reset asserts, ``pm_off_ack`` rises;
       the supply may then be removed
   * - ``pm_off_req`` high at reset
     - the node stays off in broadcast mode

The power manager starts its flush only after ``pm_off_ack`` has fallen, and keeps
``pm_flush_done`` low from the time that it lowers ``pm_off_req`` until the flush has
completed. A transaction or CompAck tracker entry that is in flight when a clear sweep
ends counts as having skipped its bank pass, because the sweep erased what it
recorded. Only the pass that records a transaction counts: a stash decline's second
pass, which only removes the entry, does not hold ``pm_off_ack`` when it is skipped.
``pm_off_ack`` falls, and ``STATUS`` bit 8 rises, no earlier than the third cycle of
tracking mode, and ``pm_flush_done`` counts as seen low only when it is sampled at an
edge after the one at which ``pm_off_ack`` falls. ``pm_off_req`` may change again only
after ``pm_off_ack`` has followed it. Snoops are correct in every mode; only their
number differs.

Register ring
-------------

The ring carries packets of two words, a header and a data word, on consecutive or
separate valid cycles of ``ring_clk``. Each node registers every word once (one cycle
from ``ring_in`` to ``ring_out``).

.. list-table:: Ring header word
   :header-rows: 1

   * - bits
     - field
   * - 15:14
     - kind: 0 read request, 1 write request, 2 read response, 3 write response
   * - 13:8
     - hop count
   * - 7:0
     - register address

A request with hop count 0 is executed by this node, which forwards it as the matching
response with the same address and hop count; the data word carries the value read, or
the value written. A request with a non-zero hop count is forwarded with the count
decremented. Responses are forwarded unchanged. A write response echoes the value
written, also for a read-only register. While the ring domain is in reset,
``ring_out_valid`` is low and incoming words are dropped.

.. list-table:: Ring registers
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x00
     - ``ID``
     - RO
     - 0x5346
   * - 0x01
     - ``NODE_ID``
     - RW
     - 5:0 node ID compared with PA[21:16], reset 0
   * - 0x02
     - ``CTRL``
     - RW
     - 0 broadcast request (reset 0); 1 BIST start (write 1, reads 0); 2 error-log clear
       (write 1, reads 0)
   * - 0x03
     - ``STATUS``
     - RO
     - 1:0 mode (0 broadcast, 1 tracking, 2 filtered); 2 banks powered (bank reset
       released and clamps open, from edge 18 of a power-up to edge 5 of a power-down);
       3 sweep busy;
       4 BIST busy; 5 BIST done; 6 BIST refused; 7 BIST pass; 8 flush may start;
       9 broadcast after a parity error
   * - 0x04
     - ``BIST_FAIL0``
     - RO
     - bank 0 ways in 7:0, bank 1 ways in 15:8
   * - 0x05
     - ``BIST_FAIL1``
     - RO
     - bank 2 ways in 7:0, bank 3 ways in 15:8
   * - 0x06
     - ``BIST_FAIL2``
     - RO
     - line-buffer SRAM 0 in bit 0, SRAM 1 in bit 1
   * - 0x07
     - ``ERR_FIRST``
     - RO
     - 15 valid; 14:12 kind; 11:10 bank; 7:0 set (or PA[15:8])
   * - 0x08
     - ``ERR_COUNT``
     - RO
     - errors since the last clear, saturating at 0xFFFF
   * - other
     -
     - RO
     - zero

Bits that the table does not list read 0 and ignore writes.

Error kinds: 1 tag- or state-slice parity, 2 presence-slice parity, 3 home-node
mismatch, 4 protocol (a message that no transaction expects, on which no transaction
acts). Each
event counts once in ``ERR_COUNT``, and a bank response may give one event of kind 1,
one of kind 2 and one of kind 4. ``ERR_FIRST`` takes its bank and set fields as follows.

.. list-table:: Error events
   :header-rows: 1

   * - kind
     - event
     - bank and set
   * - 1, 2
     - a bank response with ``rsp_parity_error[1]`` or ``[0]``, stale responses included
     - the bank and the set of the operation
   * - 3
     - a REQ flit whose PA[21:16] differs from ``NODE_ID``
     - PA[7:6] and PA[15:8]
   * - 4
     - a REQ flit with an unknown opcode, or one that finds no request entry free (not
       also logged as kind 3)
     - PA[7:6] and PA[15:8]
   * - 4
     - a bank response that matches no operation in flight, or reports a victim with no
       reserved victim entry
     - the bank, and the set of the operation accepted three edges earlier (0 if none)
   * - 4
     - an RSP or DAT flit that no transaction expects, a CompAck from a node that is not
       a cluster included
     - 0 and 0

Register values cross to ``clk`` and status crosses back through request and
acknowledge handshakes. A write takes effect in the core domain within 16 ``ring_clk``
cycles, and ``STATUS`` and the error log reflect the core state within 16 ``ring_clk``
cycles.

Writes to ``CTRL`` take effect as follows. Bit 0 sets or clears the broadcast request.
Clearing it leaves broadcast mode, whether entered by the request or by a parity error,
through a clear sweep, tracking mode and the flush; in tracking or filtered mode it
changes nothing. The parity flag (``STATUS`` bit 9) is cleared when a sweep starts.
``STATUS`` bit 8 is high in tracking mode while no skipped transaction is in flight.
A power-up with the broadcast request set ends in broadcast mode, and ``pm_off_ack``
then falls at once.

BIST. A BIST start is accepted only when the node is in broadcast mode by the broadcast
request, with the banks powered (``pm_off_req`` and ``pm_off_ack`` low), no bank
operation in flight and no transaction in flight. The decision uses the state before
the same write changes bit 0, so writing 0x3 in filtered mode is refused. An accepted
BIST uses up the broadcast request: tracking follows although bit 0 still reads 1, and
software writes it again to stay in broadcast. A power-down request waits for a running
BIST or sweep to finish. Otherwise ``STATUS``
bit 6 is set and nothing else happens. An accepted start clears bits 5 to 7, runs
March C- on all 34 SRAMs, then sets bit 5, the fail registers and bit 7 (no fail).
The clear sweep and tracking mode follow at once, and filtering resumes only after
``pm_flush_done`` is seen low and then high. Clearing the broadcast request also starts a
clear sweep and tracking mode; this is how the node leaves broadcast after a parity
error.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - every core transaction, credit and line-buffer content is lost; links inactive
       while asserted; the node leaves reset in broadcast mode and then follows the
       power-up sequence when ``pm_off_req`` is low. Ring registers keep their values
       and are copied to the core again within 16 ``ring_clk`` cycles, and no REQ
       credit is given before that copy has arrived. The error log
       and BIST results are cleared. A BIST start or log clear written while the core
       was in reset, or in the two ``ring_clk`` cycles after ``rst_n`` is released, is
       dropped, neither run nor refused.
   * - ``ring_rst_n`` alone
     - ring registers return to their reset values, ``ring_out_valid`` is low and input
       words are dropped while asserted, and the first word after it is a header. Words
       are taken from the third ``ring_clk`` edge after ``ring_rst_n`` is released. The
       core keeps its transactions, its node ID until ``NODE_ID`` is written again, and
       its broadcast request until ``CTRL`` is written again. A ring reset never starts
       BIST or changes the mode.
   * - both
     - as the core reset, with ring registers at their reset values

No port accepts a transfer while the logic behind it is in reset.

After a core reset the core's copy of ``NODE_ID`` is zero until the first transfer from
the ring arrives, and the inbound link gives no REQ credit before that transfer, so
that no request is checked against, and no back-invalidation carries, a node ID that
was not loaded. RSP and DAT credits are not held back. The first REQ credit is given
within 6 ``ring_clk`` cycles of the release of ``rst_n``, or of ``ring_rst_n`` when
that is released later, if the inbound link is active by then. While
``ring_rst_n`` is held the node gives no REQ credit after a core reset. When
``NODE_ID`` has not been written since the ring reset, the core keeps its reset value
and uses node ID 0 once the transfer has arrived, which is also what the register
reads.

Throughput stream
-----------------

The rate of one request per cycle is measured on this stream. After the power-up
sequence and the flush (filtered mode), the mesh sends ReadShared requests from
clusters in rotation to distinct lines that no cluster holds, with PA[7:6] counting
0, 1, 2, 3 and the set changing every four requests, one flit in every cycle for which
it holds a credit. The partner behaves as follows.

.. list-table::
   :header-rows: 1

   * - partner
     - behaviour
   * - mesh, inbound
     - a REQ flit in the cycle after the edge that samples its credit
   * - mesh, outbound
     - 8 credits on each of SNP, RSP and DAT out; each credit is given back 2 cycles
       after the flit that used it
   * - memory
     - the first CompData beat 4 cycles after the edge that samples MemRead, the second
       in the next cycle
   * - requester
     - CompAck 2 cycles after the edge that samples its second data beat

The figure is the number of REQ flits accepted in 4,096 consecutive cycles after the
first 512, scaled to 1,000 cycles.

Latency
-------

Without contention, the first SNP flit of a request leaves at most 11 edges after the
edge that samples the REQ flit, and a bank's response is valid 3 edges after the
request is accepted (5 allowed).
