Integration notes
=================

``hnsf_top`` is placed once in every mesh tile as a hard block. Its four filter banks
(``u_bank0`` to ``u_bank3``, each a hardened ``hnsf_bank``) stand along the south edge
on the switched supply ``VDD_SW``. The top's own logic, the line buffer, the power
sequencer, the isolation clamps and the register ring stand in a strip along the north
edge on the always-on supply ``VDD``. The mesh router of the tile connects on the north
edge, and the register ring, the power manager and scan connect on the west edge. What
is seen at the ports is defined in :doc:`interface`, and the floorplan and grid are
derived in :doc:`specification`. Layout figures below name the run that made them, and
the records of those runs are in ``runs/``.

Outline
-------

The outline is that of top-18, the top floorplanned on the 53% bank.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 300.834 x 300.24 um (90,322 um2), with the core on the die
   * - bank group
     - 2x2, all at R0, flush with the south, west and east edges, 219.328 um high
   * - channels between the banks
     - 11.934 um (vertical) and 11.968 um (horizontal)
   * - north strip
     - 80.912 um, the rest of the die above the bank group
   * - routing
     - M1 to M7 for signals, M8 and M9 for the supply grid alone

.. list-table:: Bank placement (lower left corner)
   :header-rows: 1

   * - instance
     - lines (PA[7:6])
     - position
     - x, y (um)
   * - ``u_bank0``
     - 0
     - upper west
     - 0, 115.648
   * - ``u_bank1``
     - 1
     - upper east
     - 156.384, 115.648
   * - ``u_bank2``
     - 2
     - lower west
     - 0, 0
   * - ``u_bank3``
     - 3
     - lower east
     - 156.384, 0

The east banks start on a common multiple of the M5 pitch and the placement site
(0.432 um), and the upper banks on a multiple of the M6 pitch (0.064 um), so that the
banks' pins and free tracks fall on the top's tracks. The two line-buffer SRAMs
(``fakeram7_64x256``) stand at the east end of the strip under the DAT pins. Each bank's
clamps are placed in a 6.48 um band above its north edge, which is the south edge of the
strip for the upper banks and the horizontal channel for the lower ones.

The 480 nets between the bank outputs and their clamps carry no buffer and are marked
do-not-touch in the database. A chip-level repair or ECO must leave them so, because a
buffer there is an always-on cell whose input floats while the banks are off.

Bank abstract
-------------

The bank, as built in bank-11, is 144.45 x 103.68 um with its core 0.54 um inside the
die. It uses M1 to M6 and holds eight ``fakeram_256x64`` in four columns of two. All 210
of its signal pins stand on the north edge on M5, from west to east in data-flow order:
the request, then clock, reset, scan, clear sweep and BIST, then the response. The
abstract (``hnsf_bank.lef``) is written by ``flow/hnsf_bank/abstract.tcl``.

M6 runs east to west in the bank. A third of its M6 tracks (540 of 1,620) is kept free
of bank wiring over the whole bank: every third track (one every 0.192 um,
``reserved_track_period`` in ``flow/hnsf_bank/settings.tcl``), and where that track lies
within a wire's clearance of one of the bank's M6 supply straps, the next free tracks
above the strap pair in its place. The abstract blocks every layer that the bank uses, but M6 only in bands
between the free tracks, so the top's buses can cross the banks east to west on those
tracks. The bands carry the M6 wire width as their design-rule width
(``DESIGNRULEWIDTH``), so the router keeps the plain M6 spacing to them and not the
wide-metal spacing. The bank does not use M7. Over the banks the top's M7 carries its
supply straps and the lower banks' buses, which run north over the upper banks and
through the vertical channel.

The bank's supply pins are its M6 straps of ``VDD`` and ``VSS`` (0.288 um wide, 5.4 um
pitch). The top's M7 straps land ``VDD_SW`` and ``VSS`` on them, and the bank's ``VDD``
pin is connected to ``VDD_SW`` at the top.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports, in order
     - pins
   * - north
     - M5
     - from west to east: REQ in, SNP out, RSP in, RSP out, link activation, DAT in, DAT
       out; ``clk`` and ``rst_n`` at the centre of the die
     - 946
   * - west, within the strip
     - M4
     - from north to south: ``ring_clk``, ``ring_rst_n``, ring in, ring out, power
       manager, ``scan_en``, ``scan_in``, ``scan_out``
     - 83

Pins stand one to a track, spread evenly over the free tracks. On the north edge the
tracks under each pair of M5 supply straps, and within the wide-metal spacing and one
pitch of them, take no pin. The north pins stop 2 um short of the line-buffer SRAMs,
which leave no rows for port buffers under them.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - net
     - supplies
     - state
   * - ``VDD``
     - the top's cells, the line-buffer SRAMs, the clamps and the sequencer
     - always on
   * - ``VDD_SW``
     - the four banks
     - switched outside the block
   * - ``VSS``
     - both
     - always present

The bumps stand on a 50 um grid with pads of 16 um, as many columns and rows as the die
holds (six by six), centred on the die. Supply and ground alternate along every row and
column. A supply bump whose pad lies wholly over the bank group is ``VDD_SW``, and the
others are ``VDD``. The bump map ``flow/hnsf_top/bumps.csv`` gives the name, net, centre
and pad of every bump. It is generated by ``scripts/bump_map.py`` from the outline in
``flow/hnsf_top/settings.tcl``, together with the sign-off supply sources in
``signoff/hnsf_top.power.toml``, and ``--check`` compares both files with what the
script would write. The floorplan stops when the die differs from the one that the map
was drawn for.

.. list-table::
   :header-rows: 1

   * - rows
     - centres (y, um)
     - nets
   * - B0 to B3
     - 25.120 to 175.120
     - ``VDD_SW`` and ``VSS``
   * - B4 and B5
     - 225.120 and 275.120
     - ``VDD`` and ``VSS``

The columns are centred at x = 25.417 um and at each pitch east of it.

.. list-table::
   :header-rows: 1

   * - net
     - bumps
   * - ``VDD_SW``
     - 12
   * - ``VDD``
     - 6
   * - ``VSS``
     - 18
   * - total
     - 36

M9 straps run north to south with ``VDD``, ``VDD_SW`` and ``VSS`` repeating every 9.0
um, 2.0 um wide and 1.0 um apart, so that every pad covers a strap of its own net. The
points on those straps under each pad are the supply sources of the top's sign-off. M8
runs east to west. Over each row of banks it carries ``VDD_SW`` and ``VSS``, with one
strap in twelve on ``VDD`` for the cells of the vertical channel, and over the strip and
the horizontal channel it carries ``VDD`` and ``VSS``. M7 carries ``VDD`` and ``VSS``
over the strip and channels, and M5 and M6 straps and M1 and M2 rails feed the always-on
rows.

Power intent
------------

The UPF (``flow/hnsf_top/hnsf_top.upf``) has two domains.

.. list-table::
   :header-rows: 1

   * - domain
     - elements
     - supply set
     - states
   * - ``PD_TOP``
     - the whole top, channels included
     - ``SS_ALWAYS_ON`` (``VDD``, ``VSS``)
     - ON
   * - ``PD_BANKS``
     - ``u_bank0`` to ``u_bank3``
     - ``SS_BANKS`` (``VDD_SW``, ``VSS``)
     - ON, OFF

The strategies ``ISO_BANK0`` to ``ISO_BANK3`` describe the isolation of the bank
outputs, clamped to 0 in the parent on the always-on supply, with
``u_clamp<k>/clamp_en`` active high. That isolation is already in the RTL and the
netlist. Each ``hnsf_bank_clamp`` places an AND gate with the inverted clamp enable on
every output bit of its bank (120 bits, 480 in all), and holds its enable in a flop of
its own, loaded from the power sequencer at the same edge as the sequencer's copy. No
tool is to insert isolation cells for these strategies. Bank inputs need no isolation,
because the always-on side drives them, and the banks are held in reset by the sequencer
while they are off. ``netsim-clamp`` (:doc:`netlist_checks`) shows on the netlist that
every bank output reaches only clamp cells.

The UPF has no switch cell, retention or level-shifter strategy, and both levels are
timed at the same corners, so ``VDD_SW`` must be at the voltage of ``VDD`` when it is
on. The switch is the chip's, and it must obey the handshake below:

- ``VDD_SW`` may be removed only while ``pm_off_ack`` is high after a power-down
  request.
- ``VDD_SW`` must be at its full level before ``pm_off_req`` falls, and ``clk`` must
  run then, because the power-up is counted in ``clk`` cycles.
- ``VDD`` and ``VSS`` stay on whenever the node operates.

The ramp rate, in-rush current and settling time of ``VDD_SW`` are not set by the
block and are not given in its documents.

Power-manager handshake
-----------------------

``pm_off_req``, ``pm_flush_done``, ``pm_off_ack`` and ``pm_filtered`` are on ``clk``.
The sequence below is the handshake table of :doc:`interface`, "Power-manager
handshake", with the chip's side added.

.. list-table::
   :header-rows: 1

   * - step
     - power manager
     - node
   * - reset
     -
     - broadcast mode, clamps closed, banks in reset, ``pm_off_ack`` high,
       ``pm_filtered`` low
   * - power-up
     - brings ``VDD_SW`` up, then lowers ``pm_off_req`` and holds ``pm_flush_done`` low
     - holds the bank reset for 16 cycles, opens the clamps, releases the bank reset,
       clears every bank (the four banks together) and enters tracking mode
   * - flush permission
     -
     - lowers ``pm_off_ack`` (and raises ``STATUS`` bit 8) no earlier than the third
       cycle of tracking mode, once no transaction that skipped its bank pass is in
       flight, CompAck included
   * - flush
     - starts the cache flush only after ``pm_off_ack`` has fallen, and raises
       ``pm_flush_done`` when the flush is complete
     - enters filtered mode and raises ``pm_filtered`` once ``pm_flush_done`` has been
       sampled low at an edge after the fall of ``pm_off_ack``, and then high
   * - power-down
     - raises ``pm_off_req``
     - stops dispatch, drains the bank operations in flight, enters broadcast mode
       (``pm_filtered`` falls), closes the clamps, asserts the bank reset and raises
       ``pm_off_ack``
   * - off
     - removes ``VDD_SW``
     - broadcast mode

The power sequencer (``hnsf_pwr_seq``) gives the edge counts below. Edge 0 is the edge
that samples the change of ``pm_off_req``, with no bank operation in flight and, for
the power-up, no transaction that skipped its bank pass. A bank operation in flight
delays the power-down until its response is back, and a skipped transaction delays the
fall of ``pm_off_ack`` until it is complete.

.. list-table:: Power-up, from the edge that samples ``pm_off_req`` low
   :header-rows: 1

   * - edge
     - node
   * - 1
     - hold begins: bank reset asserted, clamps closed
   * - 17
     - clamps open, after 16 cycles of hold
   * - 18
     - bank reset released
   * - 20
     - clear sweep started in all four banks
   * - 277
     - clear sweep done (256 edges after the banks sample the start)
   * - 279
     - tracking mode, dispatch enabled
   * - 282
     - ``STATUS`` bit 8 (flush may start)
   * - 283
     - ``pm_off_ack`` falls
   * - F + 1
     - filtered mode and ``pm_filtered`` high, where F is the edge that samples
       ``pm_flush_done`` high after it has been seen low

.. list-table:: Power-down, from the edge that samples ``pm_off_req`` high
   :header-rows: 1

   * - edge
     - node
   * - 1
     - dispatch stops, and operations already dispatched complete in their banks
   * - 4
     - broadcast mode, ``pm_filtered`` low
   * - 5
     - clamps closed
   * - 6
     - bank reset asserted
   * - 7
     - ``pm_off_ack`` high, after which ``VDD_SW`` may be removed

``pm_off_req`` may change again only after ``pm_off_ack`` has followed it. When
``pm_off_req`` is high at reset, the node stays off in broadcast mode. A power-down
waits for a running BIST or clear sweep to finish. A power-up with the ring's broadcast
request set ends in broadcast mode, and ``pm_off_ack`` then falls at once.

In broadcast mode no bank pass is made. A read snoops every cluster but its requester,
and a stash write every cluster. Snoops are correct in every mode and differ only in
number, so mesh traffic goes on through the whole power-down and power-up. Broadcast
mode is also entered by the broadcast request (``CTRL`` bit 0) and by a tag- or
state-slice parity error (``STATUS`` bit 9). Clearing the request, or the end of a BIST,
leaves broadcast mode through a clear sweep and tracking mode, and filtering resumes
only after ``pm_flush_done`` has been seen low and then high. The power manager must
therefore be able to run the flush outside a power cycle, when ``STATUS`` bit 8 shows
that it may start.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - core, banks included
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - register ring, asynchronous to ``clk``
   * - both, in scan shift
     - 10 ns
     - every chain

Setup is timed at SS, 0.63 V and 100 C, and hold also at FF, with 5% OCV on cells and
nets and an uncertainty of 30 ps for setup and 8 ps for hold on both clocks. The block
builds its own clock trees from the ``clk`` port: one for the north strip, one for each
channel between the banks, and a repeater chain from the port to each bank's clock pin
(:doc:`specification`, "Clock distribution"). Its insertion delay from the port to its
registers is a figure of the top's sign-off run (the clock latency) and of flat timing
over both levels. The routed top's figures are in the README's targets table. The chip's
clock tree must balance the mesh partner's registers against that delay, because the
port budgets count from the clock at the block's registers. Every crossing between
``clk`` and ``ring_clk`` inside the block uses two-flop synchronizers, on the request and
acknowledge of two handshakes and on each domain's reset as seen from the other clock,
bounded to 1.111 ns in the constraints (10 ns in shift).

``rst_n`` and ``ring_rst_n`` are asserted low asynchronously and released through a
two-flop synchronizer each. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - every core transaction, credit and line-buffer content is lost, and the links
       are inactive while it is asserted. The node leaves reset in broadcast mode and
       follows the power-up when ``pm_off_req`` is low. The ring registers keep their
       values and are copied to the core again. The first REQ credit waits for that copy
       and follows within 6 ``ring_clk`` cycles of the later release of the two resets,
       if the inbound link is active by then. The error log and BIST results are
       cleared.
   * - ``ring_rst_n`` alone
     - the ring registers return to their reset values, ``ring_out_valid`` is low and
       input words are dropped while it is asserted. What the core keeps is given in
       Interface, "Resets".
   * - both
     - as ``rst_n`` alone, with the ring registers at their reset values
   * - bank reset
     - driven synchronously by the power sequencer, asserted while the banks are off

The node gives no REQ credit after a core reset while ``ring_rst_n`` is held, so
``ring_clk`` must run and ``ring_rst_n`` must be released before the node takes
requests. The full rules are in :doc:`interface`, "Resets".

Port timing
-----------

Each budget below is the share of the path outside the block, from
``flow/hnsf_top/func.sdc`` and ``shift.sdc``. It counts from the mean clock arrival at
the block's registers on the port's clock, at each corner. Before the clock tree is
built that is the ideal edge, and after it the arrival at the register nearest the mean.
The same figure applies to inputs and outputs, and the minimum delay is 0 for hold.
Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R``, and outputs drive 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay
   * - ``mesh_*``
     - ``clk``
     - 445 ps
   * - ``pm_*``
     - ``clk``
     - 610 ps
   * - ``scan_in[19:0]``, ``scan_out[19:0]`` in functional mode
     - ``clk``
     - 555 ps
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[20]`` and ``scan_out[20]`` in functional
       mode, and every port in scan shift
     - ``ring_clk``, in shift the port's own clock
     - 5 ns
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - release within one ``clk`` period of the synchronizers (one shift period in
       shift), no hold check
   * - ``scan_en``
     - none
     - constant in each mode (low in functional mode, high in scan shift)

Scan
----

The block has full scan on ``SDFH`` flops in 21 chains. No chain crosses a power domain
or a clock.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
     - supply
   * - 0 to 15
     - bank k owns chains 4k to 4k+3
     - ``clk``
     - ``VDD_SW``
   * - 16 to 19
     - the top's logic
     - ``clk``
     - ``VDD``
   * - 20
     - the register ring
     - ``ring_clk``
     - ``VDD``

The scan ports are ``scan_en``, ``scan_in[20:0]`` and ``scan_out[20:0]``, with chain k
on bit k. There is no separate test-mode port. ``scan_en`` high selects shift and is the
test enable of every clock gate, and ``scan_en`` low is functional mode. The clamps are
held open while ``scan_en`` is high, so scan runs with the banks powered. With
``scan_en`` low, ``scan_out`` follows the last flop of each chain and has no defined
value. The synchronizer flops are not scanned. The length of each chain is read from the
final netlists by the scan shift check (:doc:`netlist_checks`).

Memory BIST and register ring
-----------------------------

The ring is a daisy chain of 16-bit words with a valid, on ``ring_clk``. ``ring_out`` of
one node feeds ``ring_in`` of the next, and every node registers each word once. A
packet is a header and a data word. A request whose hop count is 0 is executed here and
returned as the matching response, and one with a non-zero count is passed on with the
count decremented.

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

.. list-table:: Ring registers (summary)
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x5346
   * - 0x01
     - ``NODE_ID``
     - RW
     - node ID compared with PA[21:16]
   * - 0x02
     - ``CTRL``
     - RW
     - broadcast request, BIST start, error-log clear
   * - 0x03
     - ``STATUS``
     - RO
     - mode, banks powered, sweep and BIST state, flush may start, parity broadcast
   * - 0x04 to 0x06
     - ``BIST_FAIL0`` to ``BIST_FAIL2``
     - RO
     - one fail bit per bank way and per line-buffer SRAM
   * - 0x07
     - ``ERR_FIRST``
     - RO
     - first error: kind, bank, set
   * - 0x08
     - ``ERR_COUNT``
     - RO
     - errors since the last clear

Field positions and reset values are in :doc:`interface`, "Register ring". A write
takes effect in the core within 16 ``ring_clk`` cycles, and ``STATUS`` and the error log
follow the core within the same bound. ``NODE_ID`` must be written with the tile's mesh
node ID after the ring reset and before traffic starts.

Memory BIST runs March C- on all 34 SRAMs and is started and read through the ring:

1. Write ``CTRL`` = 0x0001 (broadcast request).
2. Wait until ``STATUS`` shows broadcast mode with the banks powered.
3. Write ``CTRL`` = 0x0003. The start is accepted only in broadcast mode by the
   request, with the banks powered and no bank operation or transaction in flight, and
   is otherwise refused (``STATUS`` bit 6).
4. Wait for ``STATUS`` bit 5 (done), then read bit 7 (pass) and ``BIST_FAIL0`` to
   ``BIST_FAIL2``.

The banks and the line buffer start together. A bank's test takes 2,561 cycles, and
the line buffer's 1,282 cycles when the engine writes no line meanwhile. Requests that
arrive during the test are served in broadcast mode, and their reads from the line
buffer wait for its test to end. An accepted BIST uses up the broadcast request, and
the node then leaves broadcast mode through a clear sweep (256 cycles) and tracking
mode, as under the handshake.

IR-drop budget
--------------

The specification's static drop limit of 3% at 1.25 times the peak load is 2.4% at the
peak workload, since static drop is linear in load. The drops of the two levels add on
``VDD_SW`` and ``VSS``, so the limit is shared between them, and each level's sign-off
limit (``ir_drop_pct`` in ``signoff/<level>.limits.toml``) is its share.

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - share, static drop at the peak workload
     - measured
   * - ``hnsf_bank``
     - ``VDD`` (the top's ``VDD_SW``), ``VSS``
     - 0.6%
     - 0.29% and 0.39% (bank-11 sign-off run)
   * - ``hnsf_top``
     - ``VDD``, ``VDD_SW``, ``VSS``
     - 1.8%
     - 1.12%, 1.65% and 1.71% (release-1.0-clean sign-off run)

The peak workload is back-to-back stash and snoop traffic, with every bank updating on
alternate cycles and the line buffer busy every cycle. The top's sign-off takes it from
the peak phase of the top bench's workload run. Each SRAM is counted at about 2.5 mW at
one access per cycle (estimate). The IR maps are drawn from each level's sign-off run
against the kit's nominal 0.7 V (``make ir-maps-bank``, ``make ir-maps-top``).

Hand-off views
--------------

``make handoff`` writes every view that chip integration takes from the two levels'
final databases into ``build/release``, one folder a level, with a ``MANIFEST`` of
SHA-256 sums over the whole tree.

.. list-table::
   :header-rows: 1

   * - view
     - ``build/release/hnsf_bank/``
     - ``build/release/hnsf_top/``
   * - GDS
     - ``hnsf_bank.gds``
     - ``hnsf_top.gds``, with the bank's GDS merged in
   * - LEF
     - ``hnsf_bank.lef``, the abstract with the free M6 tracks
     - ``hnsf_top.lef``
   * - netlist
     - ``hnsf_bank.v``
     - ``hnsf_top.v``, the banks as instances of ``hnsf_bank``
   * - SPEF
     - ``hnsf_bank_{slow,typical,fast}.spef``
     - ``hnsf_top_{slow,typical,fast}.spef``
   * - SDC
     - ``hnsf_bank_{func,shift}.sdc``
     - ``hnsf_top_{func,shift}.sdc``
   * - Liberty
     - ``hnsf_bank_{slow,typical,fast}.lib``
     -
   * - power intent
     -
     - ``hnsf_top.upf``
   * - bumps
     -
     - ``bumps.csv``

The bank's LEF and Liberty are its routed hand-off views (``make bank-handoff``), on
which the top's layout from the clock tree on is closed. They are written one corner a
session, because a model written with several corners loaded takes the slow
clock-to-output at every corner and hides hold at the top, and without port drivers,
since the top counts its own, from the routed bank's extracted parasitics and built
clock tree. The SDC of each mode is written from the level's constraints with the clock
tree propagated and ``scan_en`` held by the mode, as sign-off reads them. The netlists
leave out taps and fillers. ASAP7 has one set of extraction rules, so the three SPEF
files of a level hold the same parasitics. The top has no Liberty view, so the chip
times the block from its netlist, SPEF and SDC together with the bank's views.

The IR maps are not part of the release. They are the pictures committed in ``runs/``,
drawn from the sign-off runs: ``hnsf_bank_ir_VDD.png`` and ``hnsf_bank_ir_VSS.png`` from
the bank-11 sign-off run, and ``hnsf_top_ir_VDD.png``, ``hnsf_top_ir_VDD_SW.png`` and
``hnsf_top_ir_VSS.png`` from the top's full sign-off run of release-1.0-clean, the clean
build of release 1.0.

Release 1.0 (commit 204cd0b) signs off both levels: its ``make signoff``
from a clean checkout gives SIGNOFF PASS for ``hnsf_bank`` and ``hnsf_top``, and
``make handoff`` on that build wrote the views listed above
(runs/release-1.0-clean.rst). What stays open is listed in the README under "Open
items".
