top-16: pins clear of the grid, the bank abstract's free tracks, and the routed top
====================================================================================

The detailed route on the top-15 global route
---------------------------------------------

The router ran on the top-15 global route (no overflow) with eight threads.
Its violations by iteration (``DRT-0199``):

.. code-block:: text

   iteration   0      1      2     3     4     5 ...    13    14    15    16    17
   violations  23381  4990   4126  354   243   226 ...  123   121   115   110   234

It was stopped at the end of the session in its 18th iteration. The report
of the 15th iteration (``route_drc.rpt-15.rpt``) has 115 violations of two
kinds:

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - cause
   * - port wires against supply shapes, M5 (north) and M4 (west): metal
       spacing 36, end-of-line spacing 16, end-of-line keep-out 8, shorts 11
     - 71
     - The north pins were spread every 0.24 um with no regard to the grid:
       a pin standing in line with, or within the spacing of, an M5 strap
       pair had no way down, since the VDD strap runs up to 302.946 um, 0.072
       um under the pin (``srcs: net:VDD net:mesh_rxdat_flit[272]``). The
       first M5 straps stood 0.24 um from the west edge, and their via stacks
       to the rails put M4 pads at every rail across the west pins' tracks.
   * - metal spacing on M6 over the upper east bank
       (``srcs: inst:u_bank1 net:net5928``)
     - 44
     - The bank's abstract blocks M6 in bands 0.096 um high between its free
       tracks. At that width the layer's spacing table asks 0.072 um, and a
       wire on the free track stands 0.032 um from each band, so every free
       track over a bank was illegal to the router; the dispatch nets that
       cross bank 1 towards bank 3 had to use them.

Fixes, each read from these reports:

- The north pins take only M5 tracks away from each strap pair, by the
  layer's wide-metal spacing, half a wire and a pitch (946 pins on 4,133 free
  tracks of 0.048 um pitch). The M5 straps start at 2.7 um (their centre)
  instead of 0.3 um, 2.6 um in from the west edge, which leaves the west pins'
  M4 tracks free of via stacks (83 pins on 1,483 tracks).
- A new check, ``scripts/check_pin_clearance.tcl``, asks of every port pin
  that its track, 0.2 um inward from the pin, keeps the layer's spacing from
  every supply shape on its layer. On the top-15 grid it fails with 62 of
  1,029 pins, on ``tests/cases/pin_on_strap.def`` with one of two; on the
  bank's placed database and on the new top grid it passes.
- The bank abstract's M6 bands carry ``DESIGNRULEWIDTH 0.032``, so the router
  checks the free track against them at the layer's own spacing. What stands
  under a band is the bank's wiring, which its own router kept at the layer's
  spacing from an obstruction of the wire's width on the free track.

The RTL change
--------------

The dispatch field gates were the worst setup endpoints after the top's tree
in top-09, top-11 and top-15 (``u_engine/u_dispatch/g_bank[2].u_field_gate/
u_icg/ENA``, -227.8 ps in top-15 before repair): the gate's enable is
checked one tree level ahead of the registers, and ``load_bank`` reaches the
lower banks' gates late. The bank request registers now hold their fields
through a load enable. The top's bench, coverage and mutants pass on it
(``make function-top``: coverage 99.55% of lines and 99.04% of branches,
mutants 30 of 30 and 20 of 20); the top is 43,813 cells at synthesis (43,076
before).

Placement, clock tree and global route
--------------------------------------

``make top-gds`` ran from synthesis with eight threads on these scripts. The
placed top has 946 north pins on 4,133 free M5 tracks and 83 west pins on
1,483 free M4 tracks; the pin check passes on the grid (``pdn``) and on the
placement, as does the floorplan check. Figures from the stages' own logs:

.. list-table::
   :header-rows: 1

   * - stage
     - top-15
     - top-16
   * - detailed placement, worst setup (ideal clock)
     - -7.7 ps
     - +12.8 ps
   * - after the tree, slow setup / hold
     - -227.8 / -68 ps
     - -118.8 / -110.0 ps
   * - after the tree's repair, slow setup; hold slow / fast
     - -78.8 ps; +5.0 ps (fast)
     - -62.0 ps; +10.9 / +1.5 ps (4,464 hold buffers)
   * - global route before repair, slow setup
     - -98.8 ps
     - -98.1 ps
   * - global route after repair, slow setup; hold slow / fast
     - -111.4 ps; -23.8 ps (fast)
     - -59.9 ps; +18.9 / +9.4 ps
   * - global route overflow
     - 0
     - 0

The worst path after the tree is now clock skew, not logic depth:

.. code-block:: text

   Startpoint: u_mesh_if/u_rx_req/stored[45]$_DFF_P_
   Endpoint: u_engine/u_tt/g_victim[3].u_victim/succ_n[5]$_DFFE_PP_
                         565.4  565.4   clock network delay (propagated)
                         406.9 1517.9   clock network delay (propagated)
                         -30.0 1487.9   clock uncertainty
                          33.1 1521.1   clock reconvergence pessimism
                               -62.0   slack (VIOLATED)

The registers' arrivals at the slow corner on the tree's database (placement
parasitics), by the cell that drives their clock pin:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - 10th percentile
     - median
     - 90th percentile
   * - strip, behind a clock-gate copy
     - 4,401
     - 493.9 ps
     - 519.1 ps
     - 548.7 ps
   * - strip, on a leaf buffer
     - 2,220
     - 470.2 ps
     - 488.8 ps
     - 504.9 ps
   * - horizontal channel
     - 66
     - 483.0 ps
     - 484.2 ps
     - 485.2 ps

Gated registers in the strip are clocked about 30 ps after the ungated ones
(45 ps in its west 40 um), so the gate copies, hung one level above the leaf
buffers, do not make up the gate's own delay; and the capture side loses the
on-chip variation of a 400 to 500 ps tree below the region's root. These are
the next levers for setup at the top: not the RTL.

Detailed route
--------------

The detailed route ran on this global route with eight threads and ended
clean in 1 h 54 min (``DRT-0267``: elapsed 01:53:30, peak 23.2 GB), with no
antenna violations (``ANT-0002 Found 0 net violations``):

.. code-block:: text

   iteration   0      1     2     3    4   5   6
   violations  22896  4350  3718  100  4   4   0

On the extracted parasitics of the routed top, before the ECO round (the
ECO stage's own report): slow setup -81.5 ps, hold -17.0 ps at the slow
corner and -10.6 ps at the fast one. The ECO round then gave five constant
nets longer than 50 um a tie cell at each load, added, moved or resized 639
cells (104 buffers for electrical limits, 5 hold buffers) and routed 3,181 of
57,251 signal nets again.

ECO round and final database
----------------------------

The ECO round's reroute took 1 h 26 min (``DRT-0267``) and ended clean:

.. code-block:: text

   iteration   0      1    2    3   4
   violations  14596  810  495  16  0

It did not gain: setup went from -81.5 to -108.2 ps at the slow corner, and
hold from -17.0 to +16.3 ps at the slow corner and from -10.6 to -6.3 ps at
the fast one. The session read the clock feeds' parasitics short (the
STA-1652 warnings of nets named after their buffers), and the 3,181 rerouted
nets came back longer. The final stage (nets renamed apart from
instances: 249) reports the same figures on its own extraction:

.. code-block:: text

   final: slow setup -108.163925 ps, hold 16.644686 ps
   final: fast setup 196.509918 ps, hold -6.316031 ps

The worst setup path of the final database: 108 ps of clock skew on a
path of 1,094 ps of logic, eight OR4 and OR5 levels of the CompAck match in
``u_ack_first``:

.. code-block:: text

   Startpoint: u_mesh_if/u_rx_rsp/stored[11]$_DFF_P_
   Endpoint: u_engine/u_err/pending[8]$_SDFFE_PN0P_
                         520.8  520.8   clock network delay (propagated)
      ...  u_engine/u_tt/u_ack_first/_069_/Y (OR4x1_ASAP7_75t_L)
      ...  u_engine/u_tt/_5160_/Y (OR5x1_ASAP7_75t_L)
                         413.2 1524.2   clock network delay (propagated)
                                -108.2   slack (VIOLATED)

The worst fast-corner hold misses are victim-entry vector registers
(``u_engine/u_tt/g_victim[5].u_victim/vector_n[11]``, -6.3 ps). The GDS
streams with every via cut of the DEF (the stage's via count per layer).
The routed picture is ``runs/hnsf_top_routed.png``.

Flat timing across both levels
------------------------------

``scripts/flat_timing.tcl`` ran for the first time on final netlists here,
and failed twice before it gave figures: ``invalid command name
"all_fanout"`` (the standalone timer has ``get_fanout`` and ``get_fanin``),
and, once past that, the kit's list of slow cells named the bank's own
Liberty view, which then stood in for the bank's netlist: the endpoint read
``u_bank1 (hnsf_bank)`` with a library hold time, and each bank's parasitics
went unread (``Warning 1648 ... instance ... not found``, 28 MB of them). The
script now leaves the bank's views out of the cell lists; the four runs then
read both netlists and all five parasitics files with no such warning:

.. code-block:: text

   flat func slow: setup -108.2 ps, hold 15.4 ps
   flat func fast: setup 211.1 ps, hold -6.3 ps
   flat shift slow: setup 4460.8 ps, hold 15.4 ps
   flat shift fast: setup 4651.9 ps, hold -4.8 ps

Insertion delay of the core clock's registers (``func``):

.. list-table::
   :header-rows: 1

   * - registers
     - slow, min / mean / max
     - fast, min / mean / max
   * - top (6,840)
     - 401.4 / 493.8 / 560.7 ps
     - 238.1 / 283.7 / 329.9 ps
   * - top, at the ports (810)
     - 407.6 / 503.0 / 544.5 ps
     - 242.9 / 290.0 / 320.1 ps
   * - bank 0 (2,370)
     - 469.9 / 482.4 / 511.3 ps
     - 274.5 / 283.4 / 305.5 ps
   * - bank 1
     - 475.5 / 488.1 / 517.0 ps
     - 272.3 / 281.2 / 303.3 ps
   * - bank 2
     - 411.7 / 424.3 / 453.2 ps
     - 245.9 / 254.8 / 276.9 ps
   * - bank 3
     - 472.3 / 484.8 / 513.7 ps
     - 287.2 / 296.1 / 318.2 ps

Bank 2 (south-west) is clocked 70 ps before the top's mean at the slow
corner on the routed parasitics, where the tree stage's estimate put it 6.8
ps early: its feed, the longest (about 290 um from the port), came out faster
routed than on the placement's wire estimate. The flat verdict
(``scripts/flat_verdict.py``) fails on the func runs and on shift at the fast
corner.

Netlist checks on the final netlists
------------------------------------

``make netsim-top`` on the top's final database (written out as a netlist
with the bank's final one): all pass. The scan flush shifts through the 21
chains and their 16,448 flops.

.. code-block:: text

   480 bank output bits of 4 instances checked, 0 unused, 0 unclamped
   PASS netsim-clamp
   PASS netsim-reset-top-rtl (9 s)
   PASS netsim-reset-top-netlist (78 s)
   PASS netsim-scan-top (213 s)
   PASS netsim-bist-top-clean (226 s)
   PASS netsim-bist-top-bank (226 s)
   PASS netsim-bist-top-linebuf (216 s)
   PASS netsim-power (173 s)

Full sign-off run of the top
----------------------------

``make top-signoff`` (``signoff run signoff/hnsf_top.toml -j 6 --record``)
ran on the final database and GDS with the banks' routed hand-off views. By
the time of this record its DRC had not finished, nor had the checks that
come after it (slack, clocks and the rest). The checks that had ended:

.. code-block:: text

   PASS  size, placement, design, grid, equiv, parasitics, bench, corners,
         coverage, lvs (7 of 7), macros, routing, constrained, exceptions, sdc
   FAIL  structure    4 of 6 items passed
         fail constant_output: 42 constant outputs not listed under [[allow]]
         fail unread_input: 115 unread inputs not listed under [[allow]]
   FAIL  crossings    1 of 2 items passed
         fail unlisted/func: 96 crossings with no [[crossing]] entry
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 17 pins over; worst u_engine/u_fanout/u_rr/u_low/
         upper_q[3]$_SDFFE_PN0P_/SE 0.3486 ns (at most 0.32)
   FAIL  gatesim      12 of 24 items passed
         fail final/test=workload: ... ERROR edge 11: scan_out is 1a0000 with
         scan_en low
   FAIL  rtl          5 of 6 items passed
         fail registers: 6 of 7048 registers' next states differ from the RTL:
         u_engine.u_dat.last_count[0], u_engine.u_dat.last_count[1],
         u_engine.u_err.err_kind[0], u_engine.u_err.err_kind[1], ...
         note: 7 registers of the RTL have no partner: u_engine.u_err.held_kind[17], ...
   ERROR power, ir   the workload test=workload fails on the final netlist:
         ... scan_out is 1f0000 with scan_en low

What was done about each:

- structure and crossings: the configuration had no ``[[allow]]`` or
  ``[[crossing]]`` entries, since the early run on the netlist does not run
  these checks. The unread inputs are the flit fields that the interface
  leaves unread (REQ PA[5:0] and reserved bits, the inbound RSP address and
  DBID field, DAT reserved bits), the constant outputs those that it holds
  constant (SNP reserved bits 95:60 and TxnID bits 7:6, RSP opcode bit 3,
  TxnID bit 7, Resp bit 2 and bit 63); the crossings are the ring's handshake
  synchronizers, the payloads behind them and the two reset synchronizers.
  With these entries, ``--only structure,crossings`` passes (structure 7 of
  7, crossings 6 of 6). The list of constant outputs was read five names a
  run from the check's own failure line.
- gatesim, power and ir: the top bench required ``scan_out`` to be zero with
  ``scan_en`` low. The interface names ``scan_out`` the chain outputs and
  gives them no such value; the RTL ties them low, and the laid-out chains
  drive them from their last flops. The bench now requires only that they are
  never unknown. With that, ``--only gatesim,power,ir`` gives gatesim 24 of 24
  and power 4 of 4 (98.5 mW, the banks at 19.05 mW each from their own run),
  and ir fails:

  .. code-block:: text

     fail drop/VDD: 2.3694 % (at most 1.8), 16.6 mV at clkbuf_6_63__f_clock_root_strip (223.452, 297.81)
     fail drop/VDD_SW: 2.7997 % (at most 1.8), 19.6 mV at u_bank2 (75.33, 52.737)
     fail drop/VSS: 8.3441 % (at most 1.8), 58.4 mV at wire13891 (11.664, 230.04)

  The VSS map (``runs/hnsf_top_ir_VSS.png``, drawn from this run's ir
  output) shows the drop on the strip's lowest rows, at y 228 to 230 um just
  above the upper banks, worst in the west. It has not been diagnosed; the
  banks' 2 um halo, which those rows lie in, is the first place to look at
  the grid's vias.
- electrical: the scan-enable net's slew is not repaired at the top; open.
- rtl: six registers of the error log and the DAT unit differ from the RTL
  register by register, where synthesis merged seven RTL registers into
  others; ``equiv`` between the final netlist and the synthesis netlist
  passes, and the benches pass on the final netlist. Not analysed further.
