Integration notes
=================

``hnsf_top`` is placed once in every mesh tile as a hard block. Its four filter banks
(``u_bank0`` to ``u_bank3``, each a hardened ``hnsf_bank``) stand along the south edge
on the switched supply ``VDD_SW``. The top's own logic, the line buffer, the power
sequencer, the isolation clamps and the register ring stand in a strip along the north
edge on the always-on supply ``VDD``. The mesh router of the tile connects on the north
edge, and the register ring, the power manager and scan connect on the west edge. What
is seen at the ports is defined in :doc:`interface`, and the floorplan and grid are
derived in :doc:`specification`.

Outline
-------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 300.834 x 300.24 um, with the core on the die
   * - bank group
     - 2x2, all at R0, flush with the south, west and east edges, 219.328 um high
   * - channels between the banks
     - 11.934 um (vertical) and 11.968 um (horizontal)
   * - north strip
     - 80.9 um, the rest of the die above the bank group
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

The east banks start on a common multiple of the M5 pitch and the placement site, and
the upper banks on a multiple of the M6 pitch, so that the banks' pins and free tracks
fall on the top's tracks. The two line-buffer SRAMs (``fakeram7_64x256``) stand at the
east end of the strip under the DAT pins. Each bank's clamps are placed in a 6.48 um
band above its north edge, which is the south edge of the strip for the upper banks and
the horizontal channel for the lower ones.

The nets between a bank output and its clamp carry no buffer and are marked do-not-touch
in the database. A chip-level repair or ECO must leave them so, because a buffer there
is an always-on cell whose input floats while the banks are off.

Bank abstract
-------------

The bank is 144.45 x 103.68 um with its core 0.54 um inside the die. It uses M1 to M6
and holds eight ``fakeram_256x64`` in four columns of two. All of its signal pins stand
on the north edge on M5, from west to east in data-flow order: the request, then clock,
reset, scan, clear sweep and BIST, then the response.

Every third M6 track over the whole bank is kept free of bank wiring, except where one
of the bank's own M6 supply straps stands on it. The abstract blocks every layer that
the bank uses, but M6 only in bands between the free tracks, so the top's buses can
cross the banks east to west on those tracks. The bands carry the M6 wire width as their
design-rule width (``DESIGNRULEWIDTH``), so the router keeps the plain M6 spacing to
them. The lower banks' buses run north on M7 over the upper banks and through the
vertical channel.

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
pitch of them, take no pin. The north pins stop short of the line-buffer SRAMs, which
leave no rows for port buffers under them.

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

The bumps stand on a 50 um grid, six columns by six rows centred on the die, with pads
of 16 um. Supply and ground alternate along every row and column. A supply bump whose
pad lies wholly over the bank group is ``VDD_SW``, and the others are ``VDD``. The bump
map (``flow/hnsf_top/bumps.csv``) gives the name, net, centre and pad of every bump.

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
every output bit of its bank, 480 bits in all, and holds its enable in a flop of its
own, which the power sequencer drives. No tool is to insert isolation cells for these
strategies. Bank inputs need no isolation, because the always-on side drives them, and
the banks are held in reset by the sequencer while they are off.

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
     - holds the bank reset for 16 cycles, opens the clamps, clears every bank (256
       cycles, the four banks together) and enters tracking mode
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
     - as ``ring_clk``
     - every chain

Setup is timed at SS, 0.63 V and 100 C, and hold also at FF, with 5% OCV on cells and
nets and an uncertainty of 30 ps for setup and 8 ps for hold on both clocks. The block
builds its own clock trees from the ``clk`` port and clocks the banks from them. Its
insertion delay from the port to its registers is a figure of the top's sign-off run
(the clock latency) and of flat timing over both levels. The chip's clock tree must
balance the mesh partner's registers against it, because the port budgets count from the
clock at the block's registers. Every crossing between ``clk`` and ``ring_clk`` inside
the block uses two-flop synchronizers behind request and acknowledge handshakes.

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
       input words are dropped while it is asserted. The core keeps its mode, node ID
       and transactions until ``NODE_ID`` or ``CTRL`` is written again.
   * - both
     - as ``rst_n`` alone, with the ring registers at their reset values
   * - bank reset
     - driven synchronously by the power sequencer, asserted while the banks are off

The node gives no REQ credit after a core reset while ``ring_rst_n`` is held, so
``ring_clk`` must run and ``ring_rst_n`` must be released before the node takes
requests. The full rules are in :doc:`interface`, "Resets".

Port timing
-----------

Each budget below is the share of the path outside the block. It counts from the mean
clock arrival at the block's registers on the port's clock, at each corner. Before the
clock tree is built that is the ideal edge, and after it the arrival at the register
nearest the mean. The same figure applies to inputs and outputs, and the minimum delay
is 0 for hold. Inputs are timed as driven by a ``BUFx4_ASAP7_75t_R``, and outputs drive
10 fF.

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
     - release within one ``clk`` period of the synchronizers, no hold check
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
node ID after the ring reset.

Memory BIST runs March C- on all 34 SRAMs and is started and read through the ring:

1. Write ``CTRL`` = 0x0001 (broadcast request).
2. Wait until ``STATUS`` shows broadcast mode with the banks powered.
3. Write ``CTRL`` = 0x0003. The start is accepted only in broadcast mode by the
   request, with the banks powered and no bank operation or transaction in flight, and
   is otherwise refused (``STATUS`` bit 6).
4. Wait for ``STATUS`` bit 5 (done), then read bit 7 (pass) and ``BIST_FAIL0`` to
   ``BIST_FAIL2``.

The banks and the line buffer start together. A bank's test takes 2,561 cycles, and
the line buffer's 1,282 cycles when the engine writes no line meanwhile. An accepted
BIST uses up the broadcast request, and the node then leaves broadcast mode as
described under the handshake.

IR-drop budget
--------------

The specification's static drop limit of 3% at 1.25 times the peak load is 2.4% at the
peak workload, since static drop is linear in load. The drops of the two levels add on
``VDD_SW`` and ``VSS``, so the limit is shared between them.

.. list-table::
   :header-rows: 1

   * - level
     - nets
     - static drop at the peak workload
   * - ``hnsf_bank``
     - ``VDD``, ``VSS``
     - 0.6%
   * - ``hnsf_top``
     - ``VDD``, ``VDD_SW``, ``VSS``
     - 1.8%

The peak workload is back-to-back stash and snoop traffic, with every bank updating on
alternate cycles and the line buffer busy every cycle. The top's sign-off takes it from
the peak phase of the top bench's workload run. Each SRAM is counted at about 2.5 mW at
one access per cycle (estimate). The measured drops are those of each level's sign-off
run, and the IR maps are drawn from it against the kit's nominal 0.7 V.

Hand-off views
--------------

The views are built by make from the checkout. The top's layout stages read the
routed bank's hand-off views, and the bank's placed views serve the top's synthesis,
placement and CI.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - target
   * - bank abstract
     - ``build/hnsf_bank/handoff/hnsf_bank.lef``
     - ``make bank-handoff``
   * - bank Liberty
     - ``build/hnsf_bank/handoff/hnsf_bank_{slow,typical,fast}.lib``
     - ``make bank-handoff``
   * - bank GDS
     - ``build/hnsf_bank/final.gds``, copied to ``build/hnsf_bank/handoff/``
     - ``make bank-gds``, ``make bank-handoff``
   * - bank netlist, DEF, SDC, SPEF
     - ``build/hnsf_bank/final.v``, ``final.def``, ``final.sdc``,
       ``final_{slow,typical,fast}.spef``
     - ``make bank-final``
   * - bank placed views
     - ``build/hnsf_bank/views/`` (LEF, Liberty, port list ``hnsf_bank_stub.v``)
     - ``make bank-views``
   * - top GDS
     - ``build/hnsf_top/final.gds``, with the bank's GDS merged in
     - ``make top-gds``
   * - top netlist, DEF, SDC, SPEF
     - ``build/hnsf_top/final.v``, ``final.def``, ``final.sdc``,
       ``final_{slow,typical,fast}.spef``
     - ``make top-final``
   * - UPF
     - ``flow/hnsf_top/hnsf_top.upf``
     - source file
   * - bump map
     - ``flow/hnsf_top/bumps.csv``, with the sign-off supply sources in
       ``signoff/hnsf_top.power.toml``
     - ``python3 scripts/bump_map.py`` (``--check`` compares)
   * - IR maps
     - ``runs/hnsf_bank_ir_<net>.png``, ``runs/hnsf_top_ir_<net>.png``
     - ``make ir-maps-bank``, ``make ir-maps-top`` after ``make bank-signoff`` and
       ``make top-signoff``

The bank's Liberty views are written one corner a session, because a model written with
several corners loaded takes the slow clock-to-output at every corner and hides hold at
the top. They are written without port drivers, since the top counts its own, from the
routed bank's extracted parasitics and built clock tree. The netlists leave out taps
and fillers. ASAP7 has one set of extraction rules, so the three SPEF files hold the
same parasitics. The Makefile builds no abstract or Liberty view of the top, so the
chip times the block from its netlist, SPEF and SDC together with the bank's views.

The top is not signed off yet. Its open items are listed in the README under "Open
items".
