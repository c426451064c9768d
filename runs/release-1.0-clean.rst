release-1.0-clean: `make signoff` from a clean checkout of the release commit
===========================================================================

Release 1.0, commit 204cd0b, was cloned into an empty folder on this machine and
built from nothing: no build folder, no stamps and no database from an earlier run. The
scripts are the release commit's, unchanged. Commands, from the clone's root:

.. code-block:: text

   make -j2 bank-handoff top-detail     (18 minutes: the whole bank, and the top to detailed placement)
   make -j5 signoff                     (160 minutes: the top from its clock tree to its GDS, both
                                         levels' full sign-off runs with --record, then the project's
                                         own checks)
   make handoff                         (1 minute: 21 views and their manifest; the bank's abstract and
                                         Liberty had been written by bank-handoff, the rest copied or
                                         written here)
   signoff run signoff/hnsf_bank.toml --release -j 4 --out build/signoff/bank-release     (7 minutes)
   signoff run signoff/hnsf_top.toml --release -j 12 --out build/signoff/top-release
     -D bank_views=build/hnsf_bank/handoff                                                (23 minutes)
   make top-routed-picture              (runs/hnsf_top_routed.png)

Both make commands exited 0. Elapsed from the empty folder to the end of `make signoff`:
178 minutes.

The release runs were made on the clone as checked out, with the record of the release
commit (runs/signoff.csv as committed in 204cd0b, whose top figures are top-22's): the
full runs' --record had rewritten that file, and the clone was set back to the commit
before the release runs. Each release run's record check compared against the
committed record and passed (a slack within 2% of the period). The full runs' figures
are now the committed record (runs/signoff.csv), and the top's IR maps in runs/ are
drawn from its full run.

The bank
--------

The bank's stages gave byte-identical results to the databases of the release runs in
runs/release-1.0.rst: the synthesised netlist, the routed database and the final
database (md5 03053f60...) are equal, and its full and release runs give the same
figures as before.

.. code-block:: text

   SIGNOFF PASS hnsf_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record   (full, --record)
   SIGNOFF PASS hnsf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults               (release)
   PASS  lock         2 of 2 items passed
   PASS  record       15 of 15 items passed
   figures: bench_hit_latency_max=3 synth_cells=13812 die_area_um2=14977 core_area_um2=14710
   cell_area_um2=2170 wire_length_um=1.2382e+05 power_mw=19.108 period_ns=1.111
   setup_slack_ns=0.019199 hold_slack_ns=0.010333 timed_endpoints=10920 exceptions=2 excepted_endpoints=0

The full runs found no locked limits to compare (lock N/A). For the release runs the
locked limits were placed where the command reads them, and the lock check compared
both files (2 of 2).

The top
-------

The top's netlist, floorplan and placement stages repeat those of top-21 and top-22 (the
same logs; the placed database differs in its bytes). Its tree, global route, detailed
route and repair round were run here for the first time under the release commit's
scripts, in one make run; top-22 had kept top-21's tree and routes and run its repair
round in two sessions. The stage figures (the flow's own reports, slow / fast corner):

.. list-table::
   :header-rows: 1

   * - stage
     - setup, slow
     - hold, slow
     - hold, fast
     - notes
   * - clock tree, after repair
     - -3.6 ps
     - +23.4 ps
     - +11.7 ps
     - 1,388 hold buffers (top-21: -3.6, +23.4, +11.7 with 1,386)
   * - global route, after repair
     - -22.9 ps
     - +17.2 ps
     - +3.9 ps
     - no overflow; 77 hold buffers, the worst at the line buffer's SRAM 1 write enable
       (-23.8 ps before repair)
   * - detailed route
     - -32.9 ps
     - -8.9 ps
     - -12.2 ps
     - 0 router violations; read on the routed parasitics
   * - repair round 1
     - +1.3 ps
     - +7.5 ps
     - -1.7 ps
     - 774 cells added, moved or resized, 2,580 of 52,855 nets routed again, 142 hold
       buffers; 0 router violations, so no clean-up ran
   * - settling round (hold below 2 ps)
     - +4.8 ps
     - +16.3 ps
     - +4.2 ps
     - 249 cells, 1,109 nets routed again; 0 router violations
   * - final
     - +4.8 ps
     - +19.1 ps
     - +5.5 ps
     -

Sign-off, full run with --record and release run (both gave the figures below):

.. code-block:: text

   SIGNOFF PASS hnsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record   (full, --record)
   SIGNOFF PASS hnsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults            (release)
   PASS  lock         2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   figures: bench_req_per_kcycle=1000 bench_peak_start_ns=6037.7 bench_peak_end_ns=8815.2
   bench_snp_latency_max=10 synth_cells=43932 die_area_um2=90322 core_area_um2=90322
   cell_area_um2=7317.4 wire_length_um=6.8174e+05 power_mw=99.134 period_ns=1.111
   setup_slack_ns=0.004769 hold_slack_ns=0.004526 timed_endpoints=32008 exceptions=14
   excepted_endpoints=384 max_delays_ns=11.111
   setup/func/SS      0.004769 ns, u_mesh_if/u_rx_dat/stored[2]$_DFF_P_/QN to u_engine/u_err/pending[11]$_SDFFE_PN0P_/D
   hold/func/FF       0.004526 ns, mesh_rxdat_flit[61] to u_mesh_if/u_rx_dat/stored[61]$_DFF_P_/D
   port_skew/func/SS/clk  0.042709 ns (at most 0.05555), u_mesh_if/u_tx_dat/flit[233]$_DFF_P_/CLK
                          at 0.4373, mean 0.3946; 0 of 807 port registers over
   slew/func/TT       39.768 ps (at most 60); 0 of 6982 pins over
   drop/VDD           1.1196 % (at most 1.8)
   drop/VDD_SW        1.6477 % (at most 1.8), at u_bank2
   drop/VSS           1.7099 % (at most 1.8), at u_bank3
   drc                the deck ran on 193 of the die's 961 windows (2,005 s)

Against top-22 (runs/top-22-clean-route.rst) setup is 7.6 ps lower (+4.8 against
+12.4 ps), hold 2.7 ps lower (+4.5 against +7.3 ps, on the same mesh DAT input path),
port skew 13.9 ps higher (42.7 against 28.8 ps, still within 55.6 ps), and IR drop and
power within 0.1%. The figures moved because the top's tree and routes were built
anew; the cause of each difference was not traced path by path.

The project's own checks
------------------------

All ran inside `make -j5 signoff` on the same final databases and netlists, and passed:

.. code-block:: text

   PASS netsim-clamp
   PASS netsim-reset-bank-rtl, netsim-reset-bank-netlist, netsim-reset-top-rtl, netsim-reset-top-netlist
   PASS netsim-scan-bank, netsim-scan-top (21 chains)
   PASS netsim-bist-bank, netsim-bist-top-clean, netsim-bist-top-bank, netsim-bist-top-linebuf
   PASS netsim-bist-top-each-0-7, -8-15, -16-23, -24-33 (a fault in each of the 34 SRAMs, each on its own fail bit)
   PASS netsim-power
   pass  flat func slow: setup 4.8 ps, hold 25.8 ps
   pass  flat func fast: setup 200.4 ps, hold 10.3 ps
   pass  flat shift slow: setup 4494.1 ps, hold 25.8 ps
   pass  flat shift fast: setup 4649.1 ps, hold 8.7 ps
         clock all registers 16322 (slow) latency 389.5 to 496.9 ps, mean 431.2, spread 107.4
         clock top registers 6842 (slow) latency 389.5 to 495.6 ps, mean 423.2, spread 106.1
   pass  slvt_share   0.0% of 15375 cells (bank), 0.0% of 51717 cells (top)
   pass  utilization  53.3% (52 to 54%) (bank)

After the release runs, the floorplan checks ran on the same build's placed databases
(`make bank-check top-check`, the checks that the flow's placement stages are judged
by) and passed:

.. code-block:: text

   pass  utilization              placed 52.0%, planned 53.0% (52 to 54%)              (bank)
   pass  die_area                 144.4 x 103.7 um, 14977 um2 (14700 to 15350 um2)
   pass  aspect_ratio             core 143.4 x 102.6 um is 1.397:1, settings 1.40, target 1.40
   pass  reserved_tracks          464 of 1620 M6 tracks blocked, 0 open that should be reserved, 0 reserved off the pattern
   pass  scan_chains              4 stitched (target 4) 0:592 1:593 2:592 3:593
   pass  die_area                 300.8 x 300.2 um, 90322 um2 (0.0 to 95000 um2)     (top)
   pass  bank_group               4 banks, flush south, west and east: yes, channels 11.934 and 11.968 um (at most 12)
   pass  clamps                   496 clamp gates, 0 beyond 7.48 um of their bank's port edge
   pass  scan_chains              5 stitched (target 5) 16:1709 17:1709 18:1709 19:1709 20:134

with pin sides, pin layers, macro orientation, pin clearance and rail vias passing at
both levels.

Flat timing's worst fast-corner hold is +10.3 ps, inside u_bank0 (the bank's own +10.3
ps), where the sign-off run's is +4.5 ps at the input `mesh_rxdat_flit[61]`. A probe of
the flat session at the fast corner (scripts/flat_timing.tcl up to its reports, then
the hold path from that input) gives the path +16.7 ps: its input delay counts from a
clock arrival of 233.1 ps, near the earliest of the top's registers (232.6 ps), where
the top's registers average 253.7 ps. The port budgets' reference register is thus
chosen differently in the flat session than in sign-off, so flat timing is looser than
sign-off on port paths; the cause inside the reference's choice was not traced. The
port budgets are judged by sign-off, and the flat script was left as it is.

Cells as placed in the final databases (taps, tie and fill cells apart): 51,526 logic
cells at the top (4,154 taps, 191 tie cells, 106,217 fill cells and 6 macros apart) and
15,374 in each bank, 113,022 in all.

Not run or not judged
---------------------

- The DRC deck read 193 of the top's 961 windows and 36 of the bank's 165; the other
  windows were not checked by the deck. The router reports no violation at either level.
- The clean build ran on this machine, with the tools installed here; it was not run on
  another machine.
