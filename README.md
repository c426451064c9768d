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
hand-off views, and its full sign-off run gives SIGNOFF PASS. The top is placed at the
real clock with the banks as hardened blocks; its clock tree, routing and sign-off are
the next stage of work.

## Targets and results

Runs/ has the records of the layout runs named here, and runs/signoff.csv the figures
of the bank's sign-off run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, bank | 1.111 ns | +14.5 ps setup, +10.2 ps hold (fast corner), routed and extracted | bank sign-off, SIGNOFF PASS |
| core clock, slow corner, placed, top | 1.111 ns, WNS no worse than about -55 ps | -32.0 ps, two endpoints, TNS -0.04 ns | top-08-engine-depth |
| bank hit latency | at most 5 cycles | 3 | bank bench, workload |
| mesh REQ to first SNP | at most 11 cycles | 10 | top bench, latency |
| requests per 1,000 cycles | at least 1,000 | 1,000 at `TT_DEPTH` 16, 1,000 at 32 | top bench, workload; `make throughput` |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | bank-07-no-slvt, top-08-engine-depth |
| bank utilization | 53% at routing | 49.0% routed | bank sign-off |
| cells, bank | about 24,000 (sign-off ceiling 72,000 at synthesis) | 13,820 at synthesis, 15,249 placed | bank sign-off |
| cells, top's own | about 17,000 (sign-off ceiling 51,000 at synthesis) | 43,076 at synthesis, 47,093 placed | top-08-engine-depth |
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
full sign-off run passes, and the top's checks that CI runs (bench, coverage, mutants
and early sign-off) pass. The top's full run has not been made; its rows come from the
flow's own reports at the clock tree and global route. Besides those:

- The top is not routed. Its clock tree (top-09) spreads the registers' arrivals
  from 181 to 694 ps, with the 100 clock gates clocked about 300 ps ahead of the
  ungated registers, and its global route (top-10) ends with 96,078 overflow, 68,706
  of it on M7 over the upper banks, where the router reads no capacity although the
  bank's abstract has no M7 shape. signoff/pending lists these. The top's IR drop,
  power, crossings and flat timing across both levels have not been run, and the UPF
  (`flow/hnsf_top/hnsf_top.upf`) has been read by no tool.
- The clock-tree stage (`flow/common/cts.tcl`) gained the top's handling of hardened
  blocks and a stricter choice of leaf for the SRAMs' clock gates after the bank's
  signed-off run, which used the version of commit f9d69ba. It has not been rerun on
  the bank.
- The scan flush of the top (`make netsim-scan-top`) needs the placed top; it passed
  on a stitched copy of the top's scan database but has not been run on a committed
  stage.
- The rewritten victim insertion in the transaction table is reached only in part by
  the top bench; its same-cycle cases were compared with the previous table in a
  side-by-side simulation that is not a committed check.
- RTL freeze has not been declared.
