top-15: the top's clock tree on the 75 um strip, banks fed from the port
=========================================================================

The clock-tree stage ran on the top-14 placement. Its first runs failed or
clocked the lower banks late:

.. list-table::
   :header-rows: 1

   * - attempt
     - outcome
   * - bank pins hooked to the nearest tree net within 80 um (as in top-11)
     - stopped: ``no tree net within 80.0 um of u_bank3``. With the taller strip
       few registers stand in the horizontal channel, so its tree has no
       buffer near the south-east bank's pin.
   * - the same within 200 um
     - banks 2 and 3 at 475.3 and 524.6 ps against the top registers' 413 ps
       (slow), and timing repair stopped on ``[ERROR ODB-0372] Attempt to
       disconnect iterm u_clamp3/_090_/A of dont_touch net raw_scan_out\[13\]``:
       pin swapping on a clamp tried to move its input off a bank output net,
       which the floorplan keeps from repair
   * - each bank pin fed from ``clk`` by BUFx12 repeaters 60 um apart
     - banks 0 and 1 on time, banks 2 and 3 70 and 50 ps late: a repeater
       stage took about 55 ps at the slow corner
   * - repeaters 100 um apart
     - banks 2 and 3 still 70 and 50 ps late: the lower banks' pins lie
       about 290 um of wire from the port, which takes longer than the
       top registers' mean less the bank's latency (221 ps)

The stage now feeds every bank pin from the port by repeaters 100 um apart
and, when a bank cannot be clocked early enough, delays all three region
trees by delay buffers ahead of their roots until the latest bank meets its
target; the other banks then get delay buffers of their own. The port delays
are read again after this, since they count from the registers' mean
arrival. Timing repair runs without pin swapping, and hold is repaired in a
call of its own without the cap of 400 repairs that the setup repair keeps
(that cap had stopped the hold repair at -62 ps with ``RSZ-0064``).

.. code-block:: text

   fed blocks: the latest 70.9 ps behind its target, registers at 413.0 ps
   fed blocks: the latest 45.2 ps behind its target, registers at 438.7 ps
   fed blocks: the latest 19.5 ps behind its target, registers at 464.4 ps
   fed blocks: the latest -6.2 ps behind its target, registers at 490.1 ps
   u_bank0 on u_bank0_clock_delay3: pin 295.0 ps against 298.8, own latency 191.3, so its registers at 486.3 against the top's 490.1 (slow)
   u_bank1 on u_bank1_clock_delay4: pin 300.3 ps against 298.8, own latency 191.3, so its registers at 491.6 against the top's 490.1 (slow)
   u_bank2 on u_bank2_clock_feed2: pin 292.6 ps against 298.8, own latency 191.3, so its registers at 483.9 against the top's 490.1 (slow)
   u_bank3 on u_bank3_clock_delay0: pin 297.4 ps against 298.8, own latency 191.3, so its registers at 488.7 against the top's 490.1 (slow)
   [INFO RSZ-0032] Inserted 5717 hold buffers.
   after repair: slow setup -78.75811 ps, hold 20.244362 ps
   after repair: fast setup 183.283447 ps, hold 4.96353 ps

.. list-table::
   :header-rows: 1

   * - figure (placement estimates)
     - top-11 (55 um strip)
     - top-15
   * - banks' registers against the top's mean, slow
     - +6 to +77 ps
     - -6.2 to +1.5 ps
   * - worst setup after the tree, slow
     - -176.1 ps
     - -227.8 ps
   * - worst setup after repair, slow
     - -102.6 ps (246 endpoints)
     - -78.8 ps (40 endpoints)
   * - worst hold after repair, fast
     - -68.3 ps
     - +5.0 ps
   * - hold buffers
     - 4,820
     - 5,717
   * - core-clock registers, slow
     - 126.2 to 533.6 ps, mean 443.9
     - 113.5 to 552.2 ps, mean 479.8 (the ring clock's included)

On the saved database the core-clock registers, the SRAMs and banks left
out, are clocked from 423.5 to 546.4 ps at the slow corner, 90% of them
within 438.1 to 529.9 ps.

The worst setup after the tree is a dispatch field gate of a lower bank
(``u_engine/u_dispatch/g_bank[2].u_field_gate/u_icg/ENA``), as in top-11;
after repair it is ``u_engine/u_err/pending[8]``.

The netlist checks ran on the saved database, with its nets renamed as the
final stage does (``make -k netsim-top`` with ``NETSIM_TOP_DB`` set to that
copy): all pass.

.. code-block:: text

   480 bank output bits of 4 instances checked, 0 unused, 0 unclamped
   PASS netsim-clamp
   chain 20: 134 flops, 1704 bits compared, 0 wrong
   PASS netsim-scan-top (164 s)
   PASS netsim-reset-top-netlist (68 s)
   PASS netsim-bist-top-clean (191 s)
   PASS netsim-bist-top-bank (180 s)
   PASS netsim-bist-top-linebuf (188 s)
   PASS netsim-power (128 s)

The bank was built again from its clock tree with the changed scripts in a
copy of the build folder: its databases, DEF, netlist, LEF and Liberty views
came out byte for byte the same as before, and only its GDS differs (the
stream's date). The top's stages ran outside make from a copy of the same
scripts, at the Makefile's eight threads.

Global route
------------

The stage routed the tree's database at the adjustment of 0.25 with no
overflow after seven extra rounds (3 minutes). The routed estimates took the
worst setup to -98.8 ps, and repair left ten endpoints at up to -111.4 ps.
The worst launches from a mesh response register clocked at 518 ps and ends
at ``u_engine/u_err/pending[8]``, clocked at 417 ps, through the CompAck
match of the transient table, so about 100 ps of it is the spread of the
strip's tree.

.. code-block:: text

   M2              721053        312024           43.27%             0 /  0 /  0
   M3              943319        344995           36.57%             0 /  0 /  0
   M4              724356        253670           35.02%             0 /  0 /  0
   Total          5480922       1170969           21.36%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 1311 hold buffers.
   after repair: slow setup -111.356926 ps, hold 27.142677 ps
   after repair: fast setup 149.564529 ps, hold -23.751751 ps

Electrical repair left two nets far over the slew limit (1.19 ns against
320 ps): bits 4 and 5 of the bank request id, which a table depth of 16
holds at zero, drive all four banks from one inverter behind a tie cell, and
``repair_design`` leaves constant nets alone. The eco round now gives each
load of a constant net longer than 50 um a tie cell of its own; on the
global-route database that took five such nets and left no slew violation
on placement estimates.
