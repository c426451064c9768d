# Home-node snoop filter and stash engine

One home node of a 64-core coherent mesh SoC, in ASAP7 at 900 MHz. The node tracks
which of the chip's 32 clusters may hold each line homed here, so that a request
snoops only those clusters, and turns a stash-hinted write into an install on a target
cluster. Four filter banks (`hnsf_bank`, eight ways of 256 sets in SRAM each) are
hardened as a partition on an externally switched supply. The top (`hnsf_top`, always
on) holds the mesh interface, the transient table, the stash converter, the line
buffer, the snoop fan-out, the power sequencer, the isolation clamps and the register
ring.

![placed filter bank](runs/hnsf_bank_placed.png)

The design is not signed off. It has reached placement at both levels; clock trees,
routing and the sign-off run are the next stage of work.

## Targets and results

Runs/ has the records of the layout runs named here.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, placed, bank | 1.111 ns, WNS no worse than about -55 ps | +20.6 ps | bank-07-no-slvt |
| core clock, slow corner, placed, top | 1.111 ns, WNS no worse than about -55 ps | -363 ps, global-route overflow 86,399, north strip packed | top-05-real-rtl |
| bank hit latency | at most 5 cycles | 3 | bank bench, workload |
| mesh REQ to first SNP | at most 11 cycles | 10 | top bench, latency |
| requests per 1,000 cycles | at least 1,000 | 1,000 | top bench, workload |
| SLVT share | at most 28% | bank 0.0% (LVT and RVT only) | bank-07-no-slvt |
| bank utilization | 53% at routing | 48.0% placed, before the clock tree | bank-07-no-slvt |
| cells, bank | about 24,000 (limit 48,000) | 13,732 placed | bank-07-no-slvt |
| cells, top's own | about 17,000 (limit 34,000) | 67,124 at synthesis, over the limit | top-01-floorplan |
| top bench | every run passes | 6 of 12 runs open | signoff/pending |
| bank bench, coverage and mutants | every run passes, 90% lines and branches, mutant bars | 7 of 7 runs pass; 100% lines and branches; 29 of 30 and 20 of 20 mutants caught | CI (coverage outside CI) |
| static IR drop | 0.6% bank, 1.8% top | not run | |

The bench figures come from `signoff run --only bench` on the commit that adds this
table. The cell counts are from synthesis at `TT_DEPTH` 24: the banks hold 55,200
cells together and the top 67,124, so the design is 122,000 cells against about
113,000 planned, with its weight in the transient table (about 890 cells an entry)
rather than in the banks.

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
| `.ci/run` | the test command: benches of both levels, mutants of the bank, the bank through global placement with its floorplan check and early sign-off, the top's early sign-off on its netlist |
| `make bank`, `make top` | each level through detailed placement and its timing report |
| `make model` | both Murphi models and every counterexample trace (outside CI, about 16 minutes) |
| `make bench` | both benches under `signoff` |

## Open items

signoff/pending lists every check that fails, with its figure and cause. Besides those:

- The top's own cells (67,124 at synthesis) are twice its limit of 34,000, mostly in
  the transient-table entries and the fan-out; the entries must be made leaner.
- One bank mutant survives within the bars (`hnsf_bank_bist.sv` line 34, the write
  phase term of the BIST read enable stuck at 1) and needs a better BIST test.
- Not yet built: clock trees, routing, GDS, the hand-off views, the UPF, the bump map,
  the scan shift, four-state, power-cycle, BIST and flat-timing simulations and
  scripts, and coverage in CI. Throughput at `TT_DEPTH` 16 and 32 has not been run.
