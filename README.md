# Home-node snoop filter and stash engine

One home node of a 64-core coherent mesh SoC, in ASAP7 at 900 MHz. The node tracks
which of the chip's 32 clusters may hold each line homed here, so that a request
snoops only those clusters, and turns a stash-hinted write into an install on a target
cluster. Four filter banks (`hnsf_bank`, eight ways of 256 sets in SRAM each) are
hardened as a partition on an externally switched supply. The top (`hnsf_top`, always
on) holds the mesh interface, the transient table, the stash converter, the line
buffer, the snoop fan-out, the power sequencer, the isolation clamps and the register
ring.

![routed filter bank](runs/hnsf_bank_routed.png)

The design is not signed off as a whole. The filter bank is routed, has its GDS and
hand-off views, and its full sign-off run gives SIGNOFF PASS. The top had its clock tree
and a global route without overflow on the bank's routed views, but its detailed route
did not converge in the 55 um north strip. The strip is now 75 um, and the top is placed
again in it; its clock tree, routing, GDS and full sign-off are the next run.

## Targets and results

Runs/ has the records of the layout runs named here, and runs/signoff.csv the figures
of the bank's sign-off run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, bank | 1.111 ns | +14.5 ps setup, +10.2 ps hold (fast corner), routed and extracted | bank sign-off, SIGNOFF PASS |
| core clock, slow corner, placed, top | 1.111 ns, WNS no worse than about -55 ps | -7.7 ps, one endpoint (75 um strip; -32.0 ps in the 55 um strip) | top-14-taller-strip, top-08-engine-depth |
| core clock, top, at global route | 1.111 ns setup, hold at both corners | -98.5 ps setup (169 endpoints), -74.6 ps hold at the fast corner | top-12-global-route |
| top clock tree, core-clock registers | balanced to the banks' Liberty latency | 380 to 538 ps at the slow corner, banks 1 and 2 50 and 77 ps late | top-11-clock-regions |
| top routing | no overflow, no router violations | global route 0 overflow; detailed route 53,045 violations after its first pass, stopped | top-12, top-13 |
| bank hit latency | at most 5 cycles | 3 | bank bench, workload |
| mesh REQ to first SNP | at most 11 cycles | 10 | top bench, latency |
| requests per 1,000 cycles | at least 1,000 | 1,000 at `TT_DEPTH` 16, 1,000 at 32 | top bench, workload; `make throughput` |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | bank-07-no-slvt, top-08-engine-depth |
| bank utilization | 53% at routing | 49.0% routed | bank sign-off |
| cells, bank | about 24,000 (sign-off ceiling 72,000 at synthesis) | 13,820 at synthesis, 15,249 placed | bank sign-off |
| cells, top's own | about 17,000 (sign-off ceiling 51,000 at synthesis) | 43,076 at synthesis, 47,002 placed (75 um strip); in the 55 um strip 55,788 at global route (4,609 hold buffers) | top-14, top-12 |
| static IR drop, bank | 0.6% | 0.32% | bank sign-off |
| static IR drop, top | 1.8% | not run | |
| bank power | | 19.1 mW in the bank bench's power window | bank sign-off |
| benches | every run passes | bank 7 of 7, top 12 of 12 | CI |
| coverage | 90% of lines and branches | bank 100% and 100%, top 99.6% and 98.8% | CI |
| mutants | 26 of 30 and 14 of 20 | bank 30 and 20, top 30 and 20 | CI |

The design is 4 x 13,820 + 43,076 = 98,356 cells at synthesis at `TT_DEPTH` 16,
against about 113,000 planned. A deeper table would bring the total nearer (about
700 cells an entry, so 104,000 at a depth of 24), but only by growing the top, which
is already 2.5 times its estimate of 17,000 while each bank is 10,000 below its 24,000.
Depth 24 would also take the top to about 48,700 cells against its ceiling of 51,000.
The request rate is 1,000 per 1,000 cycles at 16 as at 32, so the depth stays at 16,
and the bank's outline is to be set from its routed area at RTL freeze.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog: common wrappers, the bank, the top |
| tb/ | testbenches, reference models, SRAM models with fault hooks |
| model/ | Murphi models of the protocol and the bank pipeline |
| doc/ | specification, interface, microarchitecture, protocol models, design review |
| flow/ | synthesis settings, constraints and the Tcl stages of each level |
| scripts/ | the project's own checks (floorplan, utilization, SLVT share) |
| signoff/ | sign-off configurations, locked limits and the open items |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | directed cases and inputs of the project's own checks |

## Tools

The project needs the installed `signoff` command, which is its sign-off. Only its
verdict SIGNOFF PASS means signed off. It also needs OpenROAD-flow-scripts (in
`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout and, for `make
model` only, rumur (Debian package `rumur`).

## Commands

| command | what it does |
| --- | --- |
| `.ci/run` | the test command: benches, coverage and mutants of both levels, the bank through global placement with its floorplan check and early sign-off, the top's early sign-off on its netlist, and the project's own checks on their bad inputs |
| `make bank`, `make top` | each level through detailed placement and its timing report |
| `make bank-final`, `make bank-gds` | the bank's clock tree, routing, ECO round, final database and GDS |
| `make top-final`, `make top-gds` | the same for the top, on the bank's routed hand-off views (`make bank-handoff`) |
| `make signoff` | both levels' full sign-off runs, then the project's own checks on the final databases: the netlist checks, the IR maps, flat timing over both levels with the clock's insertion delay and spread, SLVT share and utilization (`make -k signoff` runs every part past a failure) |
| `make netsim` | the netlist checks of doc/netlist_checks.rst: scan flush, four-state reset, clamp completeness, BIST and power cycle |
| `make throughput` | the workload run at `TT_DEPTH` 16 and 32 |
| `make model` | both Murphi models and every counterexample trace (outside CI, about 16 minutes) |
| `make bench` | both benches under `signoff` |

## Open items

signoff/pending lists every check that fails, with its figure and cause. The bank's
full sign-off run passes; it was last made with the flow scripts as they stand, after
the clock-tree and route stages gained the top's handling, and gave the same figures as
before. The top's checks that CI runs (bench, coverage, mutants and early sign-off)
pass. The top's full run has not been made, since the top is not routed; its rows come
from the flow's own reports. Besides those:

- The top's detailed route (top-13) ended its first pass with 53,045 violations, nearly
  all on M2 to M4 in the strip, and was stopped. Its global route ran at a layer
  adjustment of 0.1, which read M2 at half its capacity. A global-route trial with the
  bank's adjustments on M2 to M4 left 1,203 overflow, with M6 taking the wires, so the
  55 um strip needed more height or fewer cells (8,700 were added after placement, 4,609
  of them hold buffers). The strip is now 75 um (die 313.1 x 303.2 um, 36 bumps), placed
  at -7.7 ps (top-14). The top's GDS, full sign-off, IR maps and flat timing across both
  levels wait for the routed top.
- The top's own netlist checks ran on its clock-tree database (top-11), not on a final
  netlist: the scan flush (21 chains, 16,448 flops), the four-state reset, the three
  BIST runs and the power cycle pass, and the clamp check fails on six bank outputs that placement's repair had buffered ahead
  of their clamps. The floorplan now keeps those nets from repair (top-14's placement),
  and the clamp check has not been run on it yet.
- The top's timing at global route misses by -98.5 ps (169 endpoints). The worst are the
  dispatch field gates of the lower banks, whose enables are computed in the strip and
  cross about 200 um to the gates' copies at the banks' ports. That asks for an RTL
  change (an enable registered near the lower banks). Hold repair stops at -74.6 ps on
  scan paths into gated registers whose copy shares a crowded tree net.
- RTL freeze has not been declared. The top is not routed, so it has no routed outline
  or utilization, and the change above is still to be made.
- The rewritten victim insertion in the transaction table is reached only in part by
  the top bench; its same-cycle cases were compared with the previous table in a
  side-by-side simulation that is not a committed check.
