Home-node snoop filter and stash engine
=======================================

The block is one of the 64 home nodes of a coherent mesh server SoC, one per mesh tile.
The chip's 32 dual-core clusters each hold a 512 KB private L2. For every line homed
here the node records which clusters may hold it, so that a request snoops only those
clusters, and it turns a stash-hinted write into an install on a target cluster. The
block is built in ASAP7 for 900 MHz at the slow corner, as two levels:

.. list-table::
   :header-rows: 1

   * - level
     - contents
     - supply
   * - ``hnsf_bank`` (four instances ``u_bank0`` to ``u_bank3``)
     - one address-interleaved filter bank: eight ways of 256 sets in eight
       ``fakeram_256x64``, pseudo-LRU, clear sweep, March C- BIST
     - ``VDD_SW``, switched off chip
   * - ``hnsf_top``
     - mesh interface, transient table, stash converter, line buffer (two
       ``fakeram7_64x256``), snoop fan-out, power sequencer, isolation clamps,
       register ring
     - ``VDD``, always on

Ports, flit formats, flows, ordering rules and registers are defined in
:doc:`interface`, and the split of the top into units in :doc:`microarchitecture`.

Filter
------

Physical addresses are 48 bits and lines 64 bytes. PA[21:16] selects the home node,
PA[7:6] the bank, PA[15:8] the set, and PA[47:22] is the 26-bit tag. Each entry is one
64-bit SRAM word holding the tag, the MESI state of the line as the filter sees it, a
32-bit cluster presence vector and four parity bits. The node holds 4 x 8 x 256 = 8,192
entries against about 4,096 lines cached on average by the clusters that home here.

The filter may over-approximate presence and never under-approximates it. Clusters may
drop clean lines silently, so a presence bit means "may hold". The filter state E or M
means that a single cluster may hold the line with write permission, and is the reason
that a ReadShared snoops the owner.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - bank passes
     - snoops
     - entered
   * - filtered
     - made
     - from the presence vector
     - from tracking, once the flush has completed
   * - tracking
     - made
     - every cluster but the requester
     - after a clear sweep
   * - broadcast
     - skipped
     - every cluster but the requester
     - at reset, power-down, a broadcast request from the ring, a tag- or state-slice
       parity error

Tracking before the flush is what makes the filter exact when filtering resumes: every
line installed after the sweep has been recorded, and every line installed before it
is written back or dropped by the flush. For the same reason a transaction that skipped
its bank pass must be complete, CompAck included, before the flush may start.

Transient states
----------------

A transaction occupies one request entry (up to ``TT_DEPTH``) or one victim entry (16,
four per bank) from allocation to completion, and a read or an accepted stash then
holds a CompAck tracker entry (16) until its CompAck. Each entry moves through these
states:

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - waiting
     - another transaction on the line is ahead; released when it completes
   * - dispatch
     - ready for its bank pass, which is skipped in broadcast mode
   * - bank
     - the bank operation is in flight
   * - snoop
     - snoops are being sent and their responses counted; write data may be arriving
   * - offer
     - a stash offer waits for StashAccept or StashDecline
   * - data out
     - CompData, StashData or MemWrData beats are being sent from the line buffer
   * - memory
     - a MemWrite waits for MemWriteAck
   * - CompAck
     - the line waits in the CompAck tracker for the requester's or target's CompAck

The request entry and its REQ credit are free at Comp, so ``TT_DEPTH`` sets how many
transactions are in flight and not the request rate. The default is 16. A request entry
of a read with nothing to snoop turns over in 15 cycles, and the credit loop through the
mesh partner adds little, so 16 entries sustain one request a cycle with one cycle to
spare (1,000 requests per 1,000 cycles in the workload run at 16 and at 32).

Bank pipeline
-------------

A bank reads, updates and writes back its entry, so it accepts a request every second
cycle. With one SRAM port per way, reads fall on odd edges and writes on even edges
relative to acceptance, and the four banks together sustain one request per cycle on an
interleaved stream. The compare of eight 26-bit tags, the parity check and the 64-bit
8:1 way select share the SRAM read cycle:

.. list-table::
   :header-rows: 1

   * - part of the read cycle
     - ps
   * - SRAM clock to data (typical view, 10% derate)
     - 240
   * - forwarding mux of the pending write
     - 40
   * - 26-bit compare and parity
     - 150
   * - 4:1 pre-select in the channel, 2:1 final select
     - 120
   * - wire across a 38 um channel and up to the strip
     - 60
   * - setup and uncertainty
     - 60
   * - total against 1,111
     - 670

The response leaves the bank three cycles after acceptance, within the five allowed.

Power sequence
--------------

The regulator removes ``VDD_SW`` in the chip's low-core-count states. No switch cell
exists in the block. The sequencer keeps the banks' reset asserted and every clamp
closed while they are off, and a power-up ends with a clear sweep of every bank and
tracking mode, as the handshake table in :doc:`interface` sets out. A core reset ends
in the same state as a power-up because the filter contents are then stale.

Isolation is in the RTL: ``hnsf_bank_clamp`` places an AND gate with the inverted
clamp enable on every bank output, in the always-on area at the bank's port edge. The
clamps are held open while ``scan_en`` is high, because scan runs with the banks
powered and the enable's flop shifts with its chain. The UPF (``hnsf_top.upf``)
describes the always-on and switched domains and the isolation that the clamps
implement.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns
     - core, banks included
   * - ``ring_clk``
     - 10 ns
     - register ring, asynchronous to ``clk``

In scan shift both clocks run at 10 ns. ``rst_n`` and ``ring_rst_n`` are asserted
asynchronously and released through a two-flop synchronizer each; every other flop
resets synchronously, because the ASAP7 scan flops have no asynchronous reset. The
banks get their reset as a synchronous input from the power sequencer. Every crossing
between ``clk`` and ``ring_clk`` uses two-flop synchronizers, on the request and
acknowledge of two handshakes and on each domain's reset as seen from the other clock.

Test
----

Full scan uses the ``SDFH*`` flops. Chains never cross a power domain or a clock: four
in each bank (16), four on ``clk`` in the top and one on ``ring_clk``, 21 in all.
Clock gates are ``ICG`` cells behind ``hnsf_clk_gate``, with the test enable on
``scan_en``. Memory BIST runs March C- on all 34 SRAMs and is started and read through
the ring.

The chains are stitched by place after global placement, in bands that run south and
back north so that each chain starts and ends near its ports. In the top they are
stitched again once the clock tree is built: each chain keeps its flops and ends and
takes them one clock net at a time, because a link between two flops on one clock net
needs no hold buffer while a link between two leaves of the tree often does. The top's
scan enable is distributed at detailed placement: one buffer for every 24 loads within
30 um, and one for every 16 of those within 90 um, so that no enable net is longer than
its region allows.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core clock
     - 1.111 ns at SS, 0.63 V, 100 C, 5% OCV on cells and nets; hold also at FF
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - mesh port delay (external share, in and out)
     - 445 ps
   * - power-manager handshake
     - 610 ps
   * - register ring
     - 5 ns against ``ring_clk``
   * - SRAM views
     - typical only, derated 10%
   * - SLVT
     - at most 28% of cells at each level

Every bank port is driven straight by a flop or goes straight into one, so the top has
a whole cycle for the clamp and the 12 um channel. The transient-table match (allocate
bypass, 42-bit compare over up to 64 entries, priority and enable fan-out) is the top's
longest path, at about 650 ps before wire.

Floorplan
---------

The bank's size follows from its routed area. Synthesis of bank-11 gives 1,807 um2 of
cells, and scan, repair, the clock tree, taps and hold buffers add 15% and 85 um2 in the
routed bank (2,163 um2 planned, 2,170 um2 in the bank-11 sign-off run). Eight SRAMs of
16.72 x 42 um add 5,618 um2. At 53% utilization that is 14,681 um2 of core, which at
1.4:1 is 143.37 um wide and, rounded up to whole rows of 0.27 um, 102.60 um high. The
core stands 0.54 um (two rows) inside a die of 144.45 x 103.68 um (14,977 um2). The
SRAMs stand in four columns of two. From west to east: column A mirrored (pins east),
logic channel 1, column B (pins west), column C mirrored and back to back with B, logic
channel 2, and column D (pins west). Ways 0 to 3 face channel 1 and ways 4 to 7 channel
2, and each channel holds its four ways' compare and 4:1 pre-select. The final select,
PLRU flops and port registers sit in a strip above the SRAM stacks, under the
north-edge ports. A third of the M6 tracks over the whole bank (540 of 1,620) is kept free
of bank wiring, so that the top's buses can cross the banks anywhere.

The channels and the strip take what the SRAM columns leave of the core. Each channel is
(143.37 - 4 x 16.72) / 2 = 38.2 um wide. The lower ways start at 2.16 um and the upper
ones at 45.36 um, the first heights on both the row grid and the M4 track grid, so the
upper ways end at 87.36 um and the strip up to the core edge at 103.14 um is 15.8 um.
Each has a lower bound from what it held in the routed bank of bank-09, at 49%
utilization. Channel 1 held 1,044 um2 of cells beside 85 um of SRAMs, which needs 30 um
at 40% local density. The strip held 910 um2 (port registers, final select and part of
the PLRU flops), which needs 13 um at 50% over the core's width with one row for pin
access. The floorplan raises the core, at 1.4:1, where either bound is not met. At 53%
both are met with room to spare: the strip asks for a core 99.8 um high and the channels
for one 126.9 um wide. The final database of bank-11 is at 53.3% by the utilization
check.

The top's outline is built from the bank and the channel limit of 12 um. The east banks
start at the last multiple of 0.432 um (the common step of the M5 pitch and the site) at
or below 144.45 + 12 um, which is 156.384 um, and the upper banks at the last multiple
of the 0.064 um M6 pitch at or below 103.68 + 12 um, which is 115.648 um. The four
banks, all at R0, thus form a 2x2 group of 300.834 x 219.328 um flush with the south,
west and east edges, with a vertical channel of 11.934 um and a horizontal one of
11.968 um.

The north strip holds the mesh interface, the transient table in the centre, the line
buffer near the DAT pins, fan-out, stash converter, sequencer and ring at the west end
by their ports. Its size follows from its content: about 9,800 um2 of cells and
line-buffer SRAMs at placement (top-17), 42% of the 75 um strip that routed on a 313
um die, while a 55 um strip did not route (top-13). The same share needs 78 um over
the 300.8 um width, which leaves the die under 300 um high and holds only five rows of
bumps, with three ``VDD`` bumps for the whole strip. The strip is therefore set to
80.9 um. The group's 219.328 um plus 80.9 um, rounded up to whole rows, gives a die of
300.834 x 300.24 um (90,322 um2), with a strip of 80.912 um and six rows of bumps
(top-18). The upper banks' clamps sit in a 6.48 um band at the south edge of the
strip, the lower banks' in the horizontal channel. The lower banks' buses run north on
M7 over the upper banks and through the vertical channel.

.. list-table:: Main sizes as built
   :header-rows: 1

   * - item
     - size
     - run
   * - bank die, core
     - 144.45 x 103.68 um, 143.37 x 102.60 um
     - bank-11
   * - bank channels, port strip
     - 38.2 um each, 15.8 um
     - bank-11
   * - bank utilization
     - 53.3%
     - bank-11
   * - top die
     - 300.834 x 300.24 um
     - top-18
   * - bank group, north strip
     - 300.834 x 219.328 um, 80.9 um
     - top-18
   * - channels between the banks
     - 11.934 um (vertical), 11.968 um (horizontal)
     - top-18

The top's ports stand on the north edge on M5 (the mesh port, with ``clk`` and
``rst_n`` at its centre) and on the west edge of the strip on M4 (ring, power manager
and scan), one to a track, spread evenly over the free tracks. On the north edge the
tracks under each pair of M5 supply straps, and within the wide-metal spacing and a
pitch of them, take no pin; the M5 straps start 2.6 um in from the west edge, so that
the west pins' tracks are free of their via stacks.

RTL freeze and outlines
-----------------------

The RTL is frozen. From here an RTL change needs a reason from a report, a review
finding or a failing test, named with the change. The outlines
are goals in the limits: the bank's die from 14,700 to 15,350 um2 (53% utilization, 52%
to 54%), the top's at most 95,000 um2. The layouts hold them as follows:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - utilization
   * - ``hnsf_bank``
     - 144.45 x 103.68 um (14,977 um2)
     - inset 0.54 um on every side (143.37 x 102.60 um)
     - 53% planned, held to 52% to 54% on the final database
   * - ``hnsf_top``
     - 300.834 x 300.24 um (90,322 um2)
     - the die
     - the banks and line-buffer SRAMs included

These changes came after the freeze:

- The transaction table registers its error event for a response that matches
  nothing, because that match missed the period at zero skew on the routed top (top-16
  sign-off run).
- The job stage keeps a flag of any tag- or state-slice parity error until the next
  sweep, and every bank response takes the broadcast snoop set while it is set. Without
  it a ReadUnique that followed an untrusted response on the same bank during a
  power-down drain was granted UC from memory while another cluster held the line
  dirty, because the drain keeps the filtered mode.
- MemRead carries TgtID 0x20 and the requester's node ID in the PA[21:16] position of
  its address, because the mesh routes every outgoing RSP flit by its TgtID and the
  requester's ID in that field had sent the command to the cluster instead of memory.
- After a core reset the inbound link gives no REQ credit until the first transfer
  from the ring has loaded the core's copy of ``NODE_ID``. Before it, a request for one
  of the node's own lines was checked against the reset value 0 and logged as a
  home-node mismatch.
- A new victim on a line whose head is past its bank pass is inserted behind the
  victims that already wait behind that head, and no longer right behind the head,
  because the transaction table bench found the second victim of a line snooping ahead
  of the first.

Clock distribution
------------------

The top's core clock has three trees, found from the banks' places by
``find_clock_regions`` in ``flow/hnsf_top/closure.tcl``: the north strip above the
bank group, the horizontal channel between the rows of banks and the vertical channel
between the columns. Each region has a ``BUFx12`` root fed from ``clk``. The strip's
root stands near the clock port, 4.5 um west of the vertical channel's centre line and
5.2 um below the north edge. The channels' roots stand 4 um below the top of the bank
group, 4.5 um either side of that line, at the foot of the strip over the vertical
channel. One H-tree over the whole die had put its branch points in the vertical
channel and spread the registers' arrivals over 420 to 849 ps (top-11), which is why
each region has a tree of its own.

Each clock gate is split into copies that clock at most 12 registers within 30 um (width
and height added), in an ``ICGx4`` that drives them without a tree of its own. A copy
took 33 ps at up to 8 registers and 44 to 52 ps at 16 to 20 at the slow corner, and
copies of 16 to 20 registers clocked the latest registers of top-18 and its worst setup
path, so the limit is now 12 (it was 20 in top-18). Each copy hangs one level above the
leaf buffers, so that gated and ungated registers are clocked together. A tree net that
takes more than eight such copies gets copies of its own buffer, each driving eight of
them. The regions are balanced on the mean arrival of all their registers, gated ones
included, by ``BUFx4`` delay buffers ahead of the early roots, until each is within 15
ps of the latest.

A bank's registers are clocked with the top's when its ``clk`` pin sees the top
registers' mean arrival less the bank's own latency, the middle of the clock-tree paths
in its slow Liberty view. Each bank pin has a ``BUFx12`` just outside the bank, fed from
the clock port by repeaters of the same size 100 um apart, first along the port's column
and then along the bank's north edge. The clock port stands at the centre of the north
edge and each bank's clock pin 61.2 um from the bank's west edge (bank abstract), so the
lower banks' pins lie about 265 um (east) and 285 um (west) of wire from the port, three
repeaters each. Repeaters 60 um apart took about 55 ps a stage at the slow corner and
left the lower banks 70 ps late, hence the 100 um step. Where a bank still comes late,
delay buffers go ahead of every region's root until the latest bank is within 10 ps of
its target, and the other banks then get delay buffers ahead of their own until each is
within 10 ps. In top-18 the four banks' registers came 1.8 ps early to 13.5 ps late
against the top registers' mean of 423.1 ps (slow corner, global route).

Power grid and IR drop
----------------------

Bumps lie on a 50 um grid, alternating supply and ground. Supply bumps over the bank
group are ``VDD_SW`` and the rest ``VDD``; every ground bump is ``VSS``. On the top's
die of 300.8 x 300.2 um the grid has six columns and six rows, centred, which gives 12
``VDD_SW``, 6 ``VDD`` and 18 ``VSS`` bumps with pads of 16 um. The bump map
(``flow/hnsf_top/bumps.csv``) is a hand-off file, and the points of the M9 straps under
each pad are the supply sources of the top's sign-off. The top grid has M1 and M2 rails
in the always-on rows, M5 and M6 straps in the strip and channels, M7 straps over
everything (``VDD_SW`` and ``VSS`` landing on the banks' M6 pins), and M8 and M9
straps that carry the grid alone. These are 2.0 um wide and 1.0 um apart, the widest
strap and the wide-metal spacing of the kit's DRC deck. M9 runs north to south with
all three nets and repeats every 9.0 um, so that every pad covers a strap of its own
net. M8 runs east to west. Over each row of banks it carries ``VDD_SW`` and ``VSS``,
with one strap in twelve on ``VDD`` for the cells of the vertical channel, and over
the strip and the horizontal channel it carries ``VDD`` and ``VSS``. M8 and M9 are
counted at 0.4 ohm per square, no better than M7, so most of the drop builds up where
the current spreads out from a bump through them. With 1.6 um straps, and M8 at 21.6
um for each net, the top-16 sign-off run read 2.37% on ``VDD`` and 2.80% on
``VDD_SW``. The static drop limit is 3% at 1.25 times the peak load. Drop is linear in
load, so that is 2.4% at the peak workload, shared as 0.6% in the bank and 1.8% in
the top, since the drops of the two levels add. The peak workload is simulated: each
bank updating every second cycle, and back-to-back stash and snoop traffic with the
line buffer busy every cycle. With the SRAM clocks gated, each SRAM is about 2.5 mW at one access per cycle (estimate).

Verification
------------

Two Murphi models check the protocol and the bank pipeline (:doc:`protocol_models`).
Two self-checking benches, each with a transaction-level reference model as its
scoreboard, test ``hnsf_bank`` alone and the top. They are written from this
specification and :doc:`interface`, not from the RTL. Every review finding in
:doc:`design_review` names the run that covers it.

A third bench drives the transaction table (``hnsf_tt``) at its own ports, in place of
dispatch, the banks, the fan-out, the rsp unit and the clusters, so that it can time a
victim's fill against every other event on its line to the cycle. It holds each line's
order as the ordering table gives it, lets only the head of a line act, and counts each
case of the victim insertion that it meets, same-cycle variants included. A case that
is never met fails the run (``make bench-engine``). The victim orders that the top bench
cannot reach from its ports are among them: a line that moves into the CompAck tracker
in the victim's fill cycle, and a victim of a line on which back-invalidations already
wait.
