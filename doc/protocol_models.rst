Protocol models
===============

Two Murphi models check the node's protocol ahead of the transient table and bank RTL.
``model/protocol.m`` holds the messages between the node, two clusters and memory on
one line, and ``model/pipeline.m`` holds one filter bank and the transient table cycle
by cycle. Both are at the smallest size at which requests collide. ``make model`` runs
``model/Makefile``, which translates each model with rumur into ``build/model``,
compiles it with ``cc -O2 -mcx16`` and runs it on four threads with a limit of 300 s.
It then reproduces every trace listed under Findings. A run that finds an error or
times out fails, and so does a trace that no longer appears.

Protocol model
--------------

The model follows the Flows and Ordering on one address sections of :doc:`interface`
for one line. Each cluster holds the line in I, SC, UC or UD and has at most one request
outstanding. It may send ReadShared from I, ReadUnique from I or SC, Evict from SC or UC,
WriteBackFull from UD and WriteUniqueFullStash from I with either cluster as the target.
It may also drop a clean copy silently and write to a UC or UD copy. A snoop may be
answered with any state that the snoop allows, and a StashOffer may be accepted or
declined.

Each channel (REQ, SNP, RSP and DAT in each direction) has one slot per cluster, and
memory has one slot each for MemRead, MemWrite, MemWrData and MemWriteAck. Slots on
different channels are unordered, so every interleaving of messages in flight is
explored. A message sent to a full slot is an error, and so is a message that no state
expects. The two DAT beats of a line travel as one message.

The node keeps the transactions on the line as an ordered queue of up to five entries
(three requests and two back-invalidations), one CompAck tracker entry, and the
filter entry with its state, presence and a presence parity flag. A bank pass is split
into dispatch and execution. A victim, which stands for an allocation on another line
of the set, may be raised whenever the entry is valid and dispatch is enabled in
tracking or filtered mode. It is ordered against the queue by the rules of
:doc:`interface`. The power-manager handshake is modelled as its events:
``pm_off_req`` rising, the drain and power-off, ``pm_off_req`` falling with the clear
sweep and tracking mode, ``pm_off_ack`` falling, the flush and ``pm_flush_done``. The
flush passes each cluster once, at a moment when that cluster holds no copy, and
``pm_flush_done`` follows when both have been passed.

Data is tracked as one flag per copy, true while the copy holds the last written
version. A write to a cluster's copy, or the stash data at the point where the node
offers it, clears the flag of every other copy, in caches, messages, entries and
memory. The check is exact and needs no version numbers.

.. list-table:: Properties of the protocol model
   :header-rows: 1

   * - property
     - form
   * - single writer or multiple readers
     - invariant over the two clusters
   * - every read returns the last written version
     - assertion on every CompData and StashData received, and an invariant on every
       valid copy
   * - the filter never under-approximates presence
     - invariant in filtered mode at a quiet point (no transaction, tracker entry or
       message): every copy is present, and a UC or UD copy has state E or M
   * - memory never reads a line while a write of it is in flight
     - assertion when memory performs MemRead, and on a second MemWrite or MemRead in
       flight
   * - no unexpected message
     - assertion on every receipt, and on a message sent to a full slot
   * - every request completes
     - liveness: from every state a quiet state can be reached; invariant: no
       transaction waits for its bank pass while the banks are off

With every rule in place the model has 3,599,472 states of 386 bits and passes in 158 s,
of which about 30 s is the search and the rest proves the liveness property on one
thread.

The model leaves out requests on other lines, except as victims, and the core reset,
link layer, credits, BIST and ring. The presence parity error is raised only in
filtered mode outside a power-down, where the presence chooses the snoops. Allowing it
in every mode gave 7,826,321 states and 343 s, over the five-minute limit. The tag- or
state-slice parity broadcast is not modelled apart, because it leaves broadcast through
the same sweep, tracking mode and flush as a power-up. A full CompAck tracker, which
keeps the entry in the table, is in the pipeline model.

Pipeline model
--------------

The model holds one bank with one set of two ways and a PLRU bit, three lines of that
set and two clusters. It is stepped one rising edge of ``clk`` per rule. The bank
follows the Bank timing section of :doc:`interface`: the port register at edge 0, the
read at edge 1, the compare with the write buffer forwarded and the PLRU bit read in
the compare cycle, response, write buffer and PLRU at edge 3, and the write at edge 4.
``req_ready`` is low at a+1 and a+3 of every acceptance a.

The transient table has two request entries, two victim entries, one CompAck tracker
entry, a queue per line and one dispatch register that drives the bank port. An
operation that may allocate reserves a victim entry when it is loaded into the dispatch
register and waits while none is free. A bank response is taken one edge after it is
registered. A victim is ordered against the line's queue in that edge, before the REQ
flit of the same edge is matched, so the two see each other. A transaction whose
response is still in flight when its line is evicted waits behind the back-invalidation
with that response marked stale, and dispatches again once the stale response is back.

ReadShared, ReadUnique, Evict and WriteUniqueFullStash arrive as REQ flits on any edge
with a request entry free. Snoops, data and memory are reduced to events that complete
a transaction, decline a stash or return a CompAck, at most one of them on an edge.
Every operation accepted by the bank is also applied, whole and in acceptance order, to
a reference copy of the set.

.. list-table:: Properties of the pipeline model
   :header-rows: 1

   * - property
     - form
   * - the bank behaves as a sequential execution in dispatch order
     - assertion that every response (hit, state, presence, victim) equals the
       reference's, and invariant that the ways and PLRU equal the reference's whenever
       the bank is idle
   * - one SRAM access per edge
     - assertion against a read and a write on one edge
   * - no victim is lost
     - assertion that every victim comes from an operation with a reservation and finds
       a victim entry; invariant that used plus reserved victim entries never exceed two
   * - one active transaction per line
     - invariant; a line in the CompAck tracker has none
   * - no deadlock
     - liveness: from every state the table, tracker and bank can empty; the
       verifier's check for states from which no rule changes the state

With every rule in place the model has 2,632,798 states of 328 bits and passes in 213 s,
of which about 45 s is the search.

The model leaves out modes, parity, the clear sweep and BIST, WriteBackFull (the same
bank operation as Evict) and lookup. Dispatch takes the lowest-numbered ready entry,
which is one of the orders the specification allows. The table may allocate and
dispatch in the edge that receives a REQ flit, which is quicker than the RTL, so only
the bank's timing is exact. Four lines, three request entries and two victim entries,
which a stash deadlock needs at two victim entries, did not finish in ten minutes, so
that case is shown with one victim entry.

Findings
--------

Each trace is a ``make -C model`` target of the same name, which writes
``build/model/NAME.log``, and each has a directed test in ``tests/cases/NAME.rst``. The
first table lists the rules that :doc:`interface` lacked. The model passes with them and
fails without them.

.. list-table:: Rules added to the specification
   :header-rows: 1
   :widths: 24 14 62

   * - trace
     - switch
     - failure without the rule
   * - ``copy_back_shared``
     - ``RULE_COPY_BACK_SC``
     - A WriteBackFull waits behind a ReadShared that leaves the writer with SC, and the
       writer then sends CopyBackWrData with Resp SC, which no rule covers (25 steps).
   * - ``owner_presence_parity``
     - ``RULE_OWNER_SET``
     - A presence parity error turns an E entry into one with every bit set, so a
       ReadShared in filtered mode has no single owner to snoop (14 steps).
   * - ``stash_target_busy``
     - ``RULE_TARGET_BUSY``
     - The stash target accepts while its own ReadShared waits behind the stash, and
       that read then returns the old line from memory (18 steps).
   * - ``dispatch_stopped``
     - ``RULE_FALL_BACK``
     - A ReadShared that became active in filtered mode is waiting for dispatch when
       ``pm_off_req`` rises, and waits for its bank pass while the banks are off
       (5 steps).
   * - ``sweep_in_flight``
     - ``RULE_SWEEP_SKIPS``
     - A ReadShared makes its bank pass in filtered mode, and its data is still on the
       way across a power-down and power-up. It did not skip its pass, so
       ``pm_off_ack`` falls, the flush passes the requester before the data lands, and
       the line is untracked in filtered mode (16 steps).
   * - ``flush_before_ack``
     - ``RULE_FLUSH_AFTER_ACK``
     - The flush starts in tracking mode before ``pm_off_ack`` falls, and a read that
       skipped its bank pass lands after the flush has passed its requester (15 steps).
   * - ``tracking_grant``
     - ``RULE_TRACK_GRANT``
     - In tracking mode a ReadShared is granted UC because the snooped owner dropped its
       copy, while the bank entry goes to S. After the flush the UC copy sits under an
       entry in state S, which a ReadShared does not snoop (28 steps).
   * - ``stash_second_pass_deadlock``
     - ``RULE_PASS2_FREE``
     - A declined stash needs a victim entry for its second pass while the only one is
       held by the back-invalidation of its own line, which waits behind it (pipeline
       model, one victim entry, 19 steps).

The second table lists rules that the specification already had. Each switch removes
one of them to show which check covers it, and the trace gives its directed test.

.. list-table:: Rules the specification already had
   :header-rows: 1
   :widths: 24 14 62

   * - trace
     - switch
     - failure without the rule
   * - ``victim_behind_compack``
     - ``SPEC_VICTIM_WAITS_COMPACK``
     - The back-invalidation snoops the requester before its data from MemRead arrives,
       and the line is cached without an entry (12 steps).
   * - ``memory_read_after_write``
     - ``SPEC_WRITE_ACK_FIRST``
     - A ReadShared with snoop data completes before its MemWriteAck, and the next
       ReadShared's MemRead meets the write in flight (24 steps).
   * - ``broadcast_read_before_ack``
     - ``SPEC_ACK_WAITS_SKIPPED``
     - ``pm_off_ack`` falls while a read that skipped its bank pass is in flight, and
       its line is untracked after the flush (16 steps).
   * - ``victim_presence_parity``
     - ``SPEC_PARITY_ALL_ONES``
     - A victim way with a presence parity error reports its stored presence, which lost
       the holder, and the back-invalidation snoops nobody (11 steps).
   * - ``bank_hole_a1``
     - ``SPEC_HOLE_A1``
     - A second allocation accepted at a+1 misses the first one's pending update, and
       both take way 0 (7 steps).
   * - ``bank_hole_a3``
     - ``SPEC_HOLE_A3``
     - A request accepted at a+3 reads on the edge of the first one's write (6 steps).
   * - ``bank_forwarding``
     - ``SPEC_FORWARD``
     - Without the write buffer forwarded, a request at a+2 takes the way that the one
       before it has just allocated (8 steps).
   * - ``victim_reservation``
     - ``SPEC_RESERVE``
     - Without reservation three victims are in flight at once and the third finds no
       victim entry (21 steps).
   * - ``same_cycle_victim``
     - ``SPEC_SAME_CYCLE``
     - A REQ flit and a victim of its line in one edge both become active (13 steps).
   * - ``compack_tracker_wait``
     - ``SPEC_TRACKER_WAIT``
     - A ReadShared becomes active on a line whose CompAck is outstanding (7 steps).

The targets ``victim_on_active_line_1`` to ``_3`` reach a victim ahead of a transaction
whose bank response is in flight, behind one past its bank pass, and ahead of one not
yet dispatched. They add a property that fails where the scenario is reached, and
give the traces for ``tests/cases/victim_on_active_line.rst``.

Rules decided
-------------

These rules are checked by the models and belong in the Flows and Ordering on one
address sections of :doc:`interface`.

* A CopyBackWrData with Resp SC completes the WriteBackFull without a memory write, as
  Resp I does. The copy was downgraded by a SnpShared, and the ReadShared that sent it
  has written the line to memory.
* A ReadShared in filtered mode whose bank response has state E or M snoops every
  cluster present in the response except the requester. With a presence parity error
  the response has every bit set, and there is no single owner.
* A cluster declines a StashOffer for a line on which it has a request outstanding.
  The node cannot see such a request while it is still on the mesh.
* A transaction that is waiting for its bank pass when the node enters broadcast mode
  skips the pass, counts as having skipped it and snoops as in broadcast mode. A second
  pass waiting at that point is dropped.
* A transaction in the table or the CompAck tracker when a clear sweep ends counts as
  having skipped its bank pass, so ``pm_off_ack`` and ``STATUS`` bit 8 wait for its
  completion and its CompAck.
* The power manager starts its flush only after ``pm_off_ack`` has fallen, or after
  ``STATUS`` bit 8 has been set when the node leaves a broadcast request. The node
  enters filtered mode only on a ``pm_flush_done`` that is seen low after that point
  and then high.
* In tracking mode a ReadShared served from memory is granted SC when a snoop answered
  SC or another cluster was present in the bank response, and UC only when neither
  holds, so that the grant agrees with the entry's E or S.
* The second pass of a declined stash (set presence with an empty mask), remove sharer
  and lookup never allocate. Dispatch reserves no victim entry for them and never holds
  them for one.

The models also fix these points, on which :doc:`interface` is silent.

* A victim on a line that already has back-invalidations queued goes behind them and
  ahead of every request waiting on the line. A victim on a line in the CompAck tracker
  also goes ahead of the waiting requests and starts after the CompAck.
* A CompAck that arrives before its transaction completes (a ReadShared still waiting
  for its MemWriteAck) is kept in the entry, and the line then takes no tracker entry.
* Snoops are sent after the bank response in tracking mode as in filtered mode, so a
  transaction that a victim puts behind its back-invalidation has sent no snoop yet.
* A transaction put behind a back-invalidation keeps the responses it has sent and the
  data it has received (CompDBIDResp or DBIDResp, and the write data). It repeats only
  its bank pass and what follows, and takes the mode again when it becomes active.
* The stale response of such a transaction is dropped, except for its victim, which is
  handled like any other. The repeated pass is dispatched after the stale response.
* The mode of a transaction is the one in force when it becomes active, as
  :doc:`interface` states. :doc:`microarchitecture` fixes the snoop set by the mode at
  the bank response instead, which the models do not check.

Running
-------

``make model`` runs everything in about 16 minutes, half of it the traces.
``make -C model protocol``, ``pipeline`` or a trace name runs one part, and ``THREADS``
and ``TIME_LIMIT`` may be set on the command line. The switches are constants at the
top of each model, 1 in the checked form. A trace target copies the model to
``build/model`` with its switches changed, runs it on one thread so that the trace is
the shortest one and the same in every run, and checks that the verifier stops on the
expected property.
