bank-release: the bank's release run
====================================

The bank's release run (`signoff run signoff/hnsf_bank.toml --release -j 3`) was made
at commit f3aa22e on the final database of bank-11's layout, built again from that
commit's scripts on this machine. It ran for 12 minutes on three jobs, beside the
top's detailed route:

.. code-block:: text

   SIGNOFF PASS hnsf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_hit_latency_max=3 synth_cells=13812 die_area_um2=14977 core_area_um2=14710
   cell_area_um2=2170 wire_length_um=1.2382e+05 power_mw=19.108 period_ns=1.111
   setup_slack_ns=0.019199 hold_slack_ns=0.010333 timed_endpoints=10920 exceptions=2

Its record check compared the 15 figures with those of the recorded full run of the
same database (runs/signoff.csv) and passed. The DRC deck ran on 36 of the die's 165
windows, as the check does by default; the other windows were not checked. The
release bars leave nothing open, and the bank has no pending row.

Release run again, on the GDS streamed at commit 3d503d0
--------------------------------------------------------

The repair round's and final stage's scripts changed after that run, so the bank's
round and final stage were run again through make at commits 3dd9d92 to 3d503d0:
no repair round, and the same final database (md5 03053f60...), netlist and Liberty
at every corner. Its GDS was streamed again from that database, and the stream's bytes
differ, so the top's level check found no bank run on them. The release run was made
again on those bytes (`signoff run signoff/hnsf_bank.toml --release -j 12 --out
build/signoff/bank-release`), in 7 minutes on twelve jobs:

.. code-block:: text

   SIGNOFF PASS hnsf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: bench_hit_latency_max=3 synth_cells=13812 die_area_um2=14977 core_area_um2=14710
   cell_area_um2=2170 wire_length_um=1.2382e+05 power_mw=19.108 period_ns=1.111
   setup_slack_ns=0.019199 hold_slack_ns=0.010333 timed_endpoints=10920 exceptions=2 excepted_endpoints=0

Its record check compared the figures with the recorded bank figures in
runs/signoff.csv and passed.
