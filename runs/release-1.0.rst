release-1.0: the release runs of both levels
============================================

Release 1.0 is commit 204cd0b. Its scripts are those of commit 3d503d0 with
the hand-off manifest's fix; the commits after it hold records, the README and the
empty signoff/pending. The release runs were made on that working tree, before the
records were committed, on these final databases:

- `hnsf_bank`: bank-11's layout, whose repair round and final stage were run again
  under commit 3d503d0's scripts with the same final database (md5 03053f60...), and its
  GDS streamed again from it (runs/bank-release.rst).
- `hnsf_top`: top-22's layout on that bank's routed hand-off views
  (runs/top-22-clean-route.rst).

.. code-block:: text

   signoff run signoff/hnsf_bank.toml --release -j 12 --out build/signoff/bank-release     (7 minutes)
   SIGNOFF PASS hnsf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_hit_latency_max=3 synth_cells=13812 die_area_um2=14977 core_area_um2=14710
   cell_area_um2=2170 wire_length_um=1.2382e+05 power_mw=19.108 period_ns=1.111
   setup_slack_ns=0.019199 hold_slack_ns=0.010333 timed_endpoints=10920 exceptions=2 excepted_endpoints=0

   signoff run signoff/hnsf_top.toml --release -j 12 --out build/signoff/top-release
     -D bank_views=build/hnsf_bank/handoff                                                  (24 minutes)
   SIGNOFF PASS hnsf_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           3 of 3 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  levels       1 of 1 items passed
   PASS  record       19 of 19 items passed
   figures: bench_req_per_kcycle=1000 bench_peak_start_ns=6037.7 bench_peak_end_ns=8815.2
   bench_snp_latency_max=10 synth_cells=43932 die_area_um2=90322 core_area_um2=90322
   cell_area_um2=7310.6 wire_length_um=6.7986e+05 power_mw=99.078 period_ns=1.111
   setup_slack_ns=0.012386 hold_slack_ns=0.007267 timed_endpoints=32008 exceptions=14
   excepted_endpoints=384 max_delays_ns=11.111

Each release run's record check compared its figures with the level's recorded full
run of the same database in runs/signoff.csv (bank: bank-11's full run; top: top-22's
second full run) and passed. The DRC deck ran on 36 of the bank's 165 windows and 193
of the top's 961; the other windows were not checked by the deck.

The project's own checks passed on the same final databases (runs/top-22-clean-route.rst):
the netlist simulations on the final netlists of both levels (clamps, scan through
21 chains, four-state reset, BIST clean and with a fault in each of the 34 SRAMs, power
cycle), flat timing over both levels in both modes at both corners, SLVT share (0% at
both levels) and the bank's utilization (53.3%). The hand-off target (`make handoff`)
ran whole on these databases and wrote its 21 views and their manifest under
build/release.

Not run at the time of these release runs: `make signoff` from a clean checkout of the
release commit. It was run later, with both levels giving SIGNOFF PASS, and is recorded
in runs/release-1.0-clean.rst. The databases were
built by make with the release commit's scripts on this machine, but the top's tree,
global route and detailed route were kept from top-21 (their stamps refreshed by hand,
as the later changes to the stages' constraint reading cannot alter them), and top-22's
repair round ran in two sessions (runs/top-22-clean-route.rst).
