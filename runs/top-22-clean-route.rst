top-22: the repair round with a clean route and sign-off's port reference
=========================================================================

Top-22 is top-21's routed database (the same tree, global route and detailed route)
taken through the repair round again with three changes to the flow (commits 3dd9d92,
f7c8f56 and the next):

- The routed stages read their parasitics before the constraints. The SDC's port
  budgets count from the register nearest the registers' mean clock arrival, chosen
  once, when the SDC is read. Chosen without parasitics, as before, the final stage of
  top-21 took `u_ring_cdc/u_status/payload[32]`, 3.0 ps ahead of the mean at the fast
  corner (236.2 ps against 239.1 ps), and the choice moved between sessions. Sign-off,
  reading its parasitics first, took `u_engine/u_job/fill_vector[18]`, at the mean.
  Read on top-21's final database with its final parasitics:

  .. code-block:: text

     flow chose: clk,u_ring_cdc/u_status/payload[32]$_DFF_P_/CLK
     means: slow 3.9686755253552053e-10 fast 2.3914274752396316e-10
     flow chosen u_ring_cdc/u_status/payload[32]$_DFF_P_/CLK: slow 3.9449582489581303e-10 fast 2.362222153995397e-10
     one-corner best: ... fast {{u_engine/u_job/fill_vector[18]$_DFF_P_/CLK} 2.1854990534838834e-15}

- The round keeps the router's messages in a string and finds there the pin without
  access point (DRT-1231) that stops its route. On the first try the log file did not
  yet hold the message, no pin was found, and every signal wire was removed; that try
  was stopped.
- Router violations that a round's route leaves are routed again from the nets that
  they name, twice at most and then every signal wire, before the round is saved and
  extracted. A settling round follows when a side misses or the hold slack is under the
  level's floor.

The round, as top-21's, delayed the clock pins of 202 registers, sized the far-loaded
tree buffer up, repaired setup by sizing and added 142 hold buffers against routed
slacks of -20.9 ps setup and -0.9 ps hold (fast corner). Its route stopped once on the
same pin as top-21's and was run again around that pin with the round's nets, and it
stalled at 211 violations as top-21's had (58 shorts, 62 metal spacing, 56 end-of-line
keep-out, 17 cut spacing table, 12 end-of-line spacing, 5 to check again, 1 cut short),
scattered over the die, 60 of them against a supply:

.. code-block:: text

   routed: slow setup -20.912939 ps, hold 0.629469 ps
   routed: fast setup 179.810165 ps, hold -0.914657 ps
   clock pins delayed: 202 on 40 leaf nets, behind 2 buffers each
   clkbuf_6_59__f_clock_root_strip resized to BUFx12f_ASAP7_75t_L
   [INFO RSZ-0032] Inserted 142 hold buffers.
   eco round 1: 617 cells added, moved or resized, 2289 of 52790 signal nets routed again
   [ERROR DRT-1231] Pin u_engine/u_dispatch/delay_src\[5\]$_DFF_P_/SI does not have access point
   eco: 32 nets around 1 cells without pin access routed again, with the round's 2289
   eco round 1: router violations: 211
   after the eco: slow setup 11.757262 ps, hold 14.905466 ps
   after the eco: fast setup 178.802078 ps, hold 3.547496 ps

That run's script had no clean-up yet, and with the settling floor then at 4 ps it
started a settling round (21 hold buffers). That session was killed by the machine's
memory limit at 28.9 GB, when a trial of the clean-up was started beside it on a copy of
the round's database. The round's database had been saved before. The clean-up was then
run in a session of its own on that database and the round's violation report, with the
procedures that the round now calls (flow/common/eco_route.tcl): the 173 signal nets
that the violations name lost their wires and were routed again, in 18 minutes on 12
threads, and the violations went 1742, 108, 47, 1, 1, 0 over six iterations:

.. code-block:: text

   violations in the report: 211
   eco clean-up 1: 211 router violations, 173 nets routed again
   eco clean-up: router violations: 0
   after the eco: slow setup 11.472046 ps, hold 19.323181 ps
   after the eco: fast setup 178.558273 ps, hold 7.095657 ps

The settling floor was set to 2 ps, as committed, so that no settling round follows
this hold of +7.1 ps. The committed round runs the clean-up in the same session; that
order was not run end to end on the top in one session. The final stage and GDS
followed through make:

.. code-block:: text

   final: slow setup 11.472046 ps, hold 19.323181 ps
   final: fast setup 178.558273 ps, hold 7.095657 ps
   pass  V8: 752454 cuts in the GDS, 752454 placed in the DEF

Stage stamps: the change to the stages' constraint reading (a script run before the
constraints, given only by the routed stages) cannot alter the tree, global route or
detailed route, so their stamps were refreshed and their databases kept. The bank's
repair round and final stage were run again under the new scripts through make: no
round (0 corner sides miss), and the same final database (md5 03053f60...), netlist
and Liberty at every corner.

The project's own checks on the final databases (make -k -j5 netsim-top flat-timing
layout-figures top-routed-picture, beside the sign-off run):

.. code-block:: text

   PASS netsim-clamp
   PASS netsim-reset-top-rtl (3 s)
   PASS netsim-reset-top-netlist (33 s)
   PASS netsim-scan-top (102 s)
   PASS netsim-bist-top-bank (109 s)
   PASS netsim-bist-top-clean (116 s)
   PASS netsim-bist-top-linebuf (118 s)
   PASS netsim-power (90 s)
   PASS netsim-bist-top-each-0-7 (979 s)
   PASS netsim-bist-top-each-8-15 (834 s)
   PASS netsim-bist-top-each-16-23 (906 s)
   PASS netsim-bist-top-each-24-33 (1027 s)
   pass  flat func slow: setup 16.0 ps, hold 22.9 ps
   pass  flat func fast: setup 205.1 ps, hold 7.5 ps
   pass  flat shift slow: setup 4493.4 ps, hold 22.9 ps
   pass  flat shift fast: setup 4652.8 ps, hold 7.5 ps
   pass  slvt_share               0.0% of 15375 cells (at most 28%)
   pass  slvt_share               0.0% of 51627 cells (at most 28%)
   pass  utilization              53.3% (52 to 54%)
   clock all registers 16322 latency_min_ps 395.4 latency_max_ps 498.0 mean_ps 433.1 spread_ps 102.6  (slow)
   clock top_ports registers 809 latency_min_ps 395.4 latency_max_ps 456.2 mean_ps 430.5 spread_ps 60.8  (slow)
   clock all registers 16322 latency_min_ps 236.2 latency_max_ps 323.0 mean_ps 267.6 spread_ps 86.7  (fast)

The first full sign-off run of top-22's final database (top-full, 31 minutes on seven
jobs) failed on two checks and passed the other 27. Slack failed only because
signoff/pending still held top-21's hold row: every item passed, hold +7.3 ps at the
fast corner (`mesh_rxdat_flit[34]` to `u_mesh_if/u_rx_dat/stored[34]`) and setup
+12.4 ps. Levels failed because the bank's GDS had been streamed again after its
last run, so no bank run had judged those bytes; without it the run counted no power
for the banks (22.6 mW in place of top-21's 99.1 mW, the banks' 4 x 19.1 mW) and read
no drop on VDD_SW. Its DRC deck ran on 193 of 961 windows with no marker outside the
rules that stock blocks break:

.. code-block:: text

   FAIL  slack        42 of 43 items passed
           fail pending/*: nothing fails under the pending row hnsf_top:slack: remove the row
   FAIL  levels       0 of 1 items passed
           fail hnsf_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  drc          3 of 3 items passed, 1858 s
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
           port_skew/func/SS/clk: 0.028842 ns (at most 0.05555)
   figures: setup_slack_ns=0.012386 hold_slack_ns=0.007267 power_mw=22.645 cell_area_um2=7310.6

With the pending row removed and the bank's release run made on its GDS
(runs/bank-release.rst), the full sign-off run was made again (top-full, recorded in
runs/signoff.csv; 30 minutes on ten jobs, beside the hand-off target):

.. code-block:: text

   SIGNOFF PASS hnsf_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS 0.016019 ns (at least 0), u_mesh_if/u_rx_req/stored[51]$_DFF_P_/QN to
         u_engine/u_tt/u_compack/g_entry[7].succ_n[0]$_DFFE_PP_/D
   slack hold/func/FF 0.007267 ns (at least 0), mesh_rxdat_flit[34] to u_mesh_if/u_rx_dat/stored[34]$_DFF_P_/D
   clocks port_skew/func/SS/clk 0.028842 ns (at most 0.05555); 0 of 807 port registers over
   clocks slew/func/TT 38.856 ps (at most 60); 0 of 6982 pins over
   ir drop/VDD 1.1076 % (at most 1.8)
   ir drop/VDD_SW 1.6477 % (at most 1.8), 11.5 mV at u_bank2
   ir drop/VSS 1.7099 % (at most 1.8), 12 mV at u_bank3
   levels hnsf_bank build/signoff/bank-release/report.json says PASS
   figures: synth_cells=43932 die_area_um2=90322 cell_area_um2=7310.6 wire_length_um=6.7986e+05
   power_mw=99.078 period_ns=1.111 setup_slack_ns=0.012386 hold_slack_ns=0.007267
   timed_endpoints=32008 exceptions=14 excepted_endpoints=384

The IR maps in runs/ are drawn from this run's voltages (make ir-maps-top):

.. code-block:: text

   ir_map: VDD.voltage.csv: 162024 points, worst drop 7.75 mV, 1.108% of 0.7 V
   ir_map: VDD_SW.voltage.csv: 4 points, worst drop 11.53 mV, 1.648% of 0.7 V
   ir_map: VSS.voltage.csv: 162028 points, worst drop 11.97 mV, 1.710% of 0.7 V

Flat timing's hold at the fast corner (+7.5 ps) and sign-off's (+7.3 ps) now lie within
0.2 ps; on top-21 they differed by 9.2 ps (+7.5 ps against -1.7 ps). What changed
between the two for flat timing was not traced.

Cells as placed in the final databases (taps, tie and fill cells apart): 51,436 logic
cells at the top and 15,374 in each bank, 112,932 in all.
