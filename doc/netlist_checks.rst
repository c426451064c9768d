Netlist checks
==============

Besides ``signoff``, the sign-off needs five checks of the project's own on the gate
netlists: a scan shift through every chain, a four-state reset, the completeness of the
isolation clamps, memory BIST, and a power cycle of the banks. Each is a make target in
``mk/netsim.mk`` with its scripts in ``scripts/sim``. Each prints a last line that
starts with ``PASS`` or ``FAIL`` and exits non-zero on a failure, a crash or a time-out.
The simulations use Icarus Verilog (``iverilog -g2012``), the kit's cell models in
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, read in place, and the project's SRAM
models in ``tb/models``. They run with zero delay.

.. list-table::
   :header-rows: 1

   * - target
     - level
     - check
   * - ``netsim-scan-bank``, ``netsim-scan-top``
     - bank, top
     - every chain shifts its input to its output at 10 ns
   * - ``netsim-reset-bank``, ``netsim-reset-top``
     - bank, top
     - no control output is unknown after reset, on the RTL and on the netlist
   * - ``netsim-clamp``
     - top
     - every bank output reaches only cells of a clamp
   * - ``netsim-bist-bank``, ``netsim-bist-top``
     - bank, top
     - March C- passes on every SRAM, and a stuck bit in any one SRAM sets that SRAM's
       fail bit and no other
   * - ``netsim-power``
     - top
     - banks off with unknown outputs, snoops in broadcast correct, no top output unknown
   * - ``netsim-bank``, ``netsim-top``, ``netsim``
     -
     - the checks of one level, or of both
   * - ``netsim-selftest``
     -
     - every check fails on its bad input

The top's simulations take three to four minutes each, so ``make -j4 netsim`` is the
usual form. The four parts of ``netsim-bist-top-each`` take longest. On the top's placed
netlist with the routed bank they took 12 to 16 minutes each when ``make -j4`` ran them
side by side. The bank's checks take under a minute.

Netlists
--------

Each level's netlist is written by OpenROAD (``scripts/sim/write_netlist.tcl``) from
``build/<level>/final.odb`` when it exists, else from ``6_detail_place.odb``. Until the
top is placed, its netlist is the synthesis netlist ``build/hnsf_top/1_synth.v``, which
has no scan chains of its own. The make variables ``NETSIM_BANK_DB``, ``NETSIM_TOP_DB``
and ``NETSIM_TOP_NETLIST`` choose other inputs. The top, which holds the bank as a
black box, is simulated with the bank's netlist appended, so all four instances are
the bank's gates.

The kit's models name only the RVT cells. The LVT and SLVT cells of a netlist have the
same names and functions with another suffix, so the simulation netlist renames them to
their RVT models. The kit's clock-gate model (``ICGx*``) works in Icarus and is used as
it is.

Icarus does not read a variable index into an unpacked array inside a loop, which
``hnsf_bank_way_group`` and ``hnsf_dispatch`` use. The RTL runs therefore read the RTL
as Yosys elaborates it (``read_slang --keep-hierarchy``, then ``proc``), with the
processes as flops and multiplexers and nothing mapped to cells. Unknown values pass
through these multiplexers more pessimistically than through ``if`` statements, so a
pass there is at least as strong as one on the source.

Scan shift
----------

``scripts/sim/scan_chains.py`` traces every chain in the netlist from ``scan_in[k]``
through the ``SI`` and ``QN`` pins of the ``SDFH`` flops to a ``scan_out`` port. A hop
may pass up to three buffers, inverters or gates (the top's clamps), and it fails if
a net leads to more than one chain element, if a chain ends elsewhere than at
``scan_out[k]``, or if a scan flop is on no chain. The bank has four chains and the top
21: chains 0 to 15 through the banks (bank ``b`` on ``scan_in[4b+3:4b]``), 16 to 19 on
``clk`` in the top's own logic and 20 on ``ring_clk``.

The testbench then holds ``scan_en`` high with both clocks at 10 ns and in phase, and
shifts into each chain the bits 0011 0101 followed by a sparse sequence of its own (a
16-bit LFSR, one bit in 32 set), for the longest chain's length plus 128 edges. The
prefix takes every flop through both values and both transitions, and the sparse rest
keeps the number of flops that toggle on an edge low, which makes the top's run about
four times shorter than with random data. Every ``scan_out[k]`` must equal its input
delayed by the chain's length in flops. Each ``SDFH`` flop has only ``QN``, so a chain
inverts once per flop and once per inverter on the way, and the expected output is
inverted when that count is odd.

Four-state reset
----------------

Every input is driven to a known value from time zero and every flop starts unknown.
The runs follow the reset sequence of :doc:`interface`, and from the second edge of
reset onward they check on every edge that no control output is unknown, and that no
data field is unknown while its valid is high.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs
     - fields checked while valid
     - sequence
   * - bank
     - ``req_ready``, ``rsp_valid``, ``clr_done``, ``bist_done``, ``bist_fail``
     - every ``rsp_`` field with ``rsp_valid``
     - eight edges of reset, a clear sweep, seven requests covering every operation
   * - top
     - every ``lcrdv`` and ``flitv``, both link activation outputs, ``pm_off_ack``,
       ``pm_filtered``, ``ring_out_valid``
     - each flit with its ``flitv``, ``ring_out_data`` with ``ring_out_valid``
     - both resets, the power-up with ``pm_off_req`` low, the flush, two ring reads and
       200 edges of requests

``scan_out`` is left out, because with ``scan_en`` low it follows the last flop of a
chain, which need not be reset. The top's run carries requests from the mesh partner
described under Power cycle.

Clamp completeness
------------------

``scripts/sim/clamp_check.py`` reads the top's netlist and the bank's port list
(``build/hnsf_bank/views/hnsf_bank_stub.v``) and flattens the top with each
``hnsf_bank`` as a leaf. Every bit of every bank output must reach only input pins of
cells inside a clamp wrapper: an instance of ``hnsf_bank_clamp`` in a hierarchical
netlist, or a cell named under ``u_clamp<n>/`` in a flattened one. A load anywhere else
(a buffer, a flop, another bank or a top port) fails, and so does a clamp cell with a
single input, which cannot clamp. The check reads the synthesis netlist as well as the
placed and routed ones. The top has 480 bank output bits.

Memory BIST
-----------

The bank's run resets the bank once and starts BIST with its own ``bist_start`` nine
times: with clean SRAMs, then with one stuck bit in each way alone, way w having bit
63 - 9w stuck at w mod 2. Each run must end with ``bist_done`` within 10,240 edges
(2,561 in the design) and a ``bist_fail`` of 0x00 when clean and of the way's own bit
alone otherwise, held for four edges. The faults use the ``stuck_*`` hooks of
``hnsf_sram_fault_pkg``, and the faulty model is found in ``model_paths`` by its
instance name. March C- writes and reads every bit as 0 and as 1, so any stuck bit
must be found. The bit and its value are varied only to spread the faults over the
word.

The top's runs go through the register ring as :doc:`interface` defines it. After
reset and the power-up, every BIST is run from tracking mode in the same way. The
bench writes ``CTRL`` = 0x0001, waits until ``STATUS`` shows broadcast mode with the
banks powered and neither sweep nor BIST busy, writes ``CTRL`` = 0x0003, waits for
``STATUS`` bit 5 and reads the three fail registers. The refused bit must be clear, the
pass bit must be set exactly when no fault is injected, and the 48 bits of
``BIST_FAIL0`` to ``BIST_FAIL2`` must equal the expected ones. The bench then waits for
the tracking mode that follows the clear sweep after every BIST. All 34 SRAM models
must be present.

BIST is restarted without a reset. An accepted start clears the done and pass bits and
the fail registers, and it uses up the broadcast request, which each further run
therefore writes again. ``netsim-bist-top-each`` injects a stuck bit in each SRAM alone.
It is split by fail bit into four targets of about equal length. Each brings the node up
once and then runs BIST for every fail bit of its range in turn (the testbench's
``+first`` and ``+last``), and the part from bit 0 runs BIST clean before its faults.

.. list-table::
   :header-rows: 1

   * - target
     - fail bits
     - SRAMs
     - BIST runs
   * - ``netsim-bist-top-each-0-7``
     - 0 to 7
     - bank 0, after a clean run
     - 9
   * - ``netsim-bist-top-each-8-15``
     - 8 to 15
     - bank 1
     - 8
   * - ``netsim-bist-top-each-16-23``
     - 16 to 23
     - bank 2
     - 8
   * - ``netsim-bist-top-each-24-33``
     - 24 to 33
     - bank 3 and the line buffer
     - 10

Every part checks that all 34 models are in ``model_paths`` and that each matches
exactly one fail bit by its instance name (``u_bank<b>`` and ``g_way[<w>]``, or
``u_linebuf`` and ``g_sram[<s>]``). Counting the fail registers as one 48-bit word with
``BIST_FAIL0`` lowest, bank b way w reports on bit n = 8b + w and line-buffer SRAM s on
bit n = 32 + s. The SRAM on fail bit n has data bit 7n mod 64 (bank) or 7n mod 256
(line buffer) stuck at n mod 2.

.. list-table::
   :header-rows: 1

   * - target
     - fault
     - ``STATUS`` bit 7
     - ``BIST_FAIL0``, ``1``, ``2``
   * - ``netsim-bist-top-clean``
     - none
     - 1
     - 0x0000, 0x0000, 0x0000
   * - ``netsim-bist-top-bank``
     - bank 2, way 5, bit 13 stuck at 1
     - 0
     - 0x0000, 0x0020, 0x0000
   * - ``netsim-bist-top-linebuf``
     - line-buffer SRAM 1, bit 200 stuck at 0
     - 0
     - 0x0000, 0x0000, 0x0002
   * - ``netsim-bist-top-each-<first>-<last>``
     - none first in the part from bit 0, then each SRAM of the range alone
     - 1 when clean, else 0
     - zero when clean, else the SRAM's own fail bit alone

Power cycle
-----------

The top's testbench acts as the mesh, the clusters, memory and the power manager. It
activates both links, counts credits, and sends ReadShared and ReadUnique requests from
random clusters to 48 lines, one request per line at a time. Every line has a set of
its own, so no bank evicts. Each cluster answers a snoop with SnpResp I. RSP flits from
the node are delivered by TgtID, and these requests call only for MemRead and MemWrite,
so a flit to any node but memory (0x20) fails. Memory takes PA[21:16] of a MemRead's
line from the node's ID (``NODE_ID``, left at its reset value of 0) and sends the data
to the cluster named in that field. The data itself is not modelled, and that cluster
answers with CompAck one to four edges later. A MemWrite is answered with MemWriteAck,
and the last beat of CompData from the node also draws the requester's CompAck.

.. list-table::
   :header-rows: 1

   * - step
     - action
   * - 1
     - reset, power-up with ``pm_off_req`` low, flush, 400 edges of filtered traffic
   * - 2
     - ``pm_off_req`` and ``pm_flush_done`` to 1 and 0; wait for ``pm_off_ack``
   * - 3
     - supply off: every output of the four banks forced unknown, every SRAM word set
       unknown; 700 edges of traffic
   * - 4
     - supply on: outputs released, ``pm_off_req`` low; wait for ``pm_off_ack`` to fall
   * - 5
     - 100 edges of tracking, then the flush: ``pm_flush_done`` rises; 300 edges of
       filtered traffic; every request must complete

Throughout the run, every check of the four-state reset applies, and from step 2 on no
output bit that was known at ``pm_off_ack`` may become unknown. A request that lived
wholly outside filtered mode (``pm_filtered`` low from its REQ flit to four edges after
its completion) must have snooped every cluster but the requester, each exactly once,
with SnpShared or SnpUnique as its opcode requires. At least eight such requests must
fall within step 3. No snoop may go to the requester or to a line without a request,
and every request must complete within 4,000 edges. ``pm_filtered`` may rise only once
``pm_flush_done`` has been seen low after ``pm_off_ack`` fell, and then high, and only
after every bank has pulsed ``clr_done`` since the power-up began.

A MemRead must be for an open request and carry its requester's node ID and TxnID, and
its grant must be UC, or SC on a ReadShared. The grant is not compared with a reference
model. The banks' flops keep their state while the supply is off, because a simulation
cannot drop it. Only their outputs and the SRAM contents are made unknown, and the bank
reset holds the flops while off.

Flat timing
-----------

``make flat-timing`` times the top and its four banks as one netlist in OpenSTA
(``sta``), one corner and one mode a session (``scripts/flat_timing.tcl``). It reads
both levels' final netlists, the top's parasitics and each bank's by
``read_spef -path``, and the top's constraints of the mode. The SRAMs carry the derate
of a typical-only view, as in the bank's own constraints. Each report starts with the
worst setup and hold slack. In functional mode it also gives the insertion delay and
spread of the core clock at the top's own registers, at each bank's, at the top's
registers next to its ports, and over all of them. ``scripts/flat_verdict.py`` reads
the four reports and fails on a negative slack, a missing report or a line that it
cannot read.

Bad inputs
----------

``make netsim-selftest`` runs each check on a bad input and passes only when the check
fails for the reason that the input carries.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - expected failure
   * - scan shift
     - ``tests/cases/netsim_scan_bank.v``: four chains of three flops, the middle flop of
       chain 2 with its scan enable tied low
     - chain 2 has wrong bits
   * - four-state reset
     - ``tests/cases/netsim_reset_bank.v``: ``rsp_valid`` from a flop that reset does not
       reach
     - an unknown control output
   * - clamp completeness
     - ``tests/cases/netsim_clamp_missing.v``: a clamp wrapper without the gate of
       ``rsp_hit``; and the real top netlist with the gate of ``u_bank1.rsp_valid``
       removed by ``tests/cases/netsim_clamp_cut.py``
     - the output reaches a cell outside the clamp
   * - memory BIST
     - the real bank netlist with ``bist_fail[5]`` tied low by
       ``tests/cases/netsim_bist_tied.py``; and with ``bist_fail[2]`` and ``[3]``
       swapped by the same script
     - way 5's fault not reported; way 2's fault reported on way 3's bit
   * - power cycle
     - the real top netlist with the gate of ``u_bank1.rsp_valid`` removed, as above
     - an unknown value reaches the top's logic and its outputs
   * - flat timing
     - ``tests/cases/flat_timing_hold_miss.rpt`` (a hold miss) and
       ``tests/cases/flat_timing_unread.rpt`` (a clock line in another form), in
       ``make test-checks``
     - a negative slack; an unread line

Limits
------

The simulations have no delays, so a flop whose clock passes more cells than the clock
of the flop that feeds it can take the new value in the same edge. The data path inside
an ``SDFH`` model is about four gates deep, so a clock tree whose leaves differ by four
cells or more can make a run fail falsely. The bank's tree after CTS has every flop
five buffers from ``clk``. Verilator is not used, because it shifts two of the bank's four
chains wrongly with the kit's flop models, which Icarus shifts correctly.

The top's scan run needs about 2,500 edges with every flop of the node clocked and
takes about four minutes. ``NETSIM_TIMEOUT`` (1,200 s) bounds every run except the
parts of ``netsim-bist-top-each``, which are bounded by ``NETSIM_EACH_TIMEOUT``
(4,800 s). That is about five times the longest part on the placed top (976 s), to
leave room for the routed netlist's clock tree and repair buffers.
