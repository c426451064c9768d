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
hand-off views, and its full sign-off run gives SIGNOFF PASS. The top, placed in a 75 um
north strip, is routed without router violations and has its GDS (top-16): its pins
stand on tracks clear of the supply grid, and its clock tree feeds the banks from the
clock port. Its full sign-off run (runs/top-16-signoff.rst) ran every check and gives
SIGNOFF OPEN: it passes DRC, LVS, equivalence, the RTL comparison, routing, the
constraint checks, the gate-level benches and power, and misses timing (setup -108.2 ps
at the slow corner, hold -6.3 ps at the fast corner), the clock's port skew, the scan
enable's slew and IR drop, each with its row in signoff/pending. Its netlist checks pass
on the final netlists. The next top run (top-17, runs/top-17-tree.rst) takes the fixes
that the run's misses were traced to: after its clock tree's repair it meets setup
(+6.7 ps) and hold, where top-16 missed setup by 62 ps, and at global route it misses
setup by 16.2 ps (top-16: 59.9 ps).

## Targets and results

Runs/ has the records of the layout runs named here, and runs/signoff.csv the figures
of the bank's sign-off run.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, slow corner, bank | 1.111 ns | +14.5 ps setup, +10.2 ps hold (fast corner), routed and extracted | bank sign-off, SIGNOFF PASS |
| core clock, slow corner, placed, top | 1.111 ns, WNS no worse than about -55 ps | +12.8 ps (ideal clock; -7.7 ps before the dispatch change) | top-16-routed, top-14-taller-strip |
| core clock, top, after the tree's repair | 1.111 ns setup, hold at both corners | +6.7 ps setup, hold +23.5 ps (slow) and +9.5 ps (fast), 2,850 hold buffers; top-16: -62.0 ps, 4,464 | top-17-tree |
| core clock, top, at global route | 1.111 ns setup, hold at both corners | -16.2 ps setup, hold +22.9 ps (slow) and +11.6 ps (fast), no overflow; top-16: -59.9 ps, +18.9 and +9.4 ps | top-17-tree, top-16-routed |
| core clock, top, routed | 1.111 ns setup, hold at both corners | final database: -108.2 ps setup (slow, 146 endpoints), -6.3 ps hold (fast, 14 endpoints); the same in flat timing over both levels; -81.5 ps before the ECO round | top-16-signoff |
| top clock tree, core-clock registers | balanced to the banks' Liberty latency | mean 514.1 ps at the slow corner; the four banks' registers 6.8 ps early to 0.8 ps late against it | top-16-routed |
| top routing | no overflow, no router violations | no overflow, 0 violations after 7 passes of the detailed router (22,896 after the first) | top-16-routed |
| top DRC | no marker beyond the rules that stock blocks break | 0 on 199 of 992 windows | top-16-signoff |
| bank hit latency | at most 5 cycles | 3 | bank bench, workload |
| mesh REQ to first SNP | at most 11 cycles | 10 | top bench, latency |
| requests per 1,000 cycles | at least 1,000 | 1,000 at `TT_DEPTH` 16, 1,000 at 32 | top bench, workload; `make throughput` |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | bank-07-no-slvt, top-08-engine-depth |
| bank utilization | 53% at routing | 49.0% routed | bank sign-off |
| cells, bank | about 24,000 (sign-off ceiling 72,000 at synthesis) | 13,820 at synthesis, 15,249 placed | bank sign-off |
| cells, top's own | about 17,000 (sign-off ceiling 51,000 at synthesis) | 43,813 at synthesis; 55,765 instances at global route with taps and 4,625 hold buffers | top-16-routed |
| static IR drop, bank | 0.6% | 0.32% | bank sign-off |
| static IR drop, top | 1.8% | VDD 2.37%, VDD_SW 2.80%, VSS 8.34% (one strip rail without vias) | top-16-signoff |
| bank power | | 19.1 mW in the bank bench's power window | bank sign-off |
| top power | | 98.5 mW in the top bench's workload window, the banks at 19.05 mW each | top-16-signoff |
| benches | every run passes | bank 7 of 7, top 16 of 16 | CI |
| coverage | 90% of lines and branches | bank 100% and 100%, top 99.6% and 99.0% | CI |
| mutants | 26 of 30 and 14 of 20 | bank 30 and 20, top 30 and 20 | CI |

The design is 4 x 13,820 + 43,813 = 99,093 cells at synthesis at `TT_DEPTH` 16,
against about 113,000 planned. A deeper table would bring the total nearer (about
700 cells an entry, so 104,000 at a depth of 24), but only by growing the top, which
is already 2.5 times its estimate of 17,000 while each bank is 10,000 below its 24,000.
Depth 24 would also take the top to about 49,400 cells against its ceiling of 51,000.
The request rate is 1,000 per 1,000 cycles at 16 as at 32, so the depth stays at 16,
and the outlines stand as routed (below).

## RTL freeze

The RTL is frozen at commit 354542b, whose change (the dispatch stage's bank request
registers on a load enable in place of a clock gate) was the last that the layout runs
asked for (runs/top-16-routed.rst). The outlines are those of the routed layouts: the
bank's die is 150.66 x 108.00 um with its core 0.54 um in from every edge, at 49.0%
utilization; the top's die is 313.092 x 303.21 um with the core on the die, at 80.1%
with the banks and line-buffer SRAMs counted (top-16, routed database). From here an
RTL change needs a reason from a report, a review finding or a failing test, named
with the change. Coverage runs in CI at both levels against 90% of lines and branches.

Changes after the freeze:

| commit | change | reason |
| --- | --- | --- |
| 2edddd5 | the transaction table registers its unmatched-response error event before the error log | top-16 final database: `u_mesh_if/u_rx_rsp/stored[11]` to `u_engine/u_err/pending[8]` has 1,094.4 ps of data path, 37.1 ps short of the period at zero skew (runs/top-16-signoff.rst) |
| 814dcde | the job stage keeps a flag of any tag- or state-slice parity error until the next sweep, and every bank response takes the broadcast snoop set while it is set | specification finding: a ReadUnique on bank 0 two edges behind an untrusted response in the same set, during a power-down drain that keeps the filtered mode, missed cleanly with an empty snoop set and was granted UC from memory while another cluster held the line dirty |
| 82c3d6e | MemRead carries TgtID 0x20 and the requester's node ID in the PA[21:16] position of its address | specification finding: the mesh routes every outgoing RSP flit by TgtID, so a MemRead with the requester in TgtID went to the cluster and never reached memory |
| b22ac4c | the inbound link gives no REQ credit after a core reset until the core's copy of `NODE_ID` has been loaded from the ring | specification finding: after `rst_n` alone the copy reads 0 for up to about 144 cycles while REQ credits flow, so requests for the node's own lines logged home-node mismatches (reproduced with core resets of 1 to 15 cycles in the core-reset run) |
| f137a96 | the transaction table inserts a new victim behind the last victim that already waits behind a head past its bank pass, no longer right behind the head | the transaction table bench (`make bench-engine`): a second victim of a line snooped ahead of a first one waiting behind the same head, against Interface, "Ordering on one address" (160 errors in 32 insertions, tests/cases/victim_behind_waiting_victim.rst) |

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | SystemVerilog: common wrappers, the bank, the top |
| tb/ | testbenches, reference models, SRAM models with fault hooks |
| model/ | Murphi models of the protocol and the bank pipeline |
| doc/ | specification, interface, microarchitecture, protocol models, design review, integration notes |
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
full sign-off run passes. It was made again after the clock-tree and ECO stages gained
the top's bank feeds, split repair and partial reroute: the bank built with those
scripts came out with the same databases, netlist and views byte for byte, and the same
sign-off figures. The top's checks that CI runs (bench, coverage, mutants and early
sign-off) pass. The top's rows come from its full sign-off run (runs/top-16-signoff.rst),
which ran every check on the top-16 final database. Besides those:

- The top's timing misses (runs/top-16-signoff.rst): the gated mesh input registers are
  clocked late, since the tree stage moves the clock-gate copies onto tree nets sized for
  their leaf buffers alone (30 of the strip's 64 level-6 nets carry 21 loads at 94 ps of
  slew, median), and the regions and bank feeds were balanced on clock wires estimated
  at 2.7 times M5's resistance, because the constraints read after the tree reset the
  wire RC. Only the CompAck match into the error log misses at zero skew (-37.1 ps); its
  error event is now registered before the log, an RTL change after the freeze with
  that report line. The ECO round read the bank clock feeds without parasitics (nets
  named as their buffers, STA-1652) and lost 27 ps of setup to buffers chosen without
  wire.
- Top-17 reaches global route at -16.2 ps of setup with hold met and no overflow; its
  detailed route was running when this was written, and its ECO round (with the new
  scan-enable buffering, untried on a routed top) and sign-off are to come. Its first
  global-route stage stopped on the scan-enable setting (`set_max_transition` takes no
  pins, STA-0100); withdrawing it changed the closure settings, and the tree was built
  again with the same figures.
- The tree stage's clock figure counts the `ring_clk` registers with the core clock's,
  so its minimum latency (140 ps) is a `ring_clk` register's.
- The top's IR drop: one strip rail (VSS at y 230.04) had no via to the straps, because
  the banks' grid halo equalled the placement halo; `scripts/check_rail_vias.tcl` now
  fails on such a rail. The rest builds up in the 1.6 um M8 and M9 straps around the
  bumps. The grid for top-17 has 2.0 um straps 1.0 um apart, with M8's switched straps
  over the banks only; an own static-drop model puts it at about 1.5%, 1.3% and 1.4%
  on VDD, VDD_SW and VSS in sign-off's terms, not yet run through sign-off.
- The RTL comparison passes once the seven RTL registers that synthesis removes
  (constant-loaded error kinds and a header bit, and an unread state bit) are listed
  under `[[retimed]]`. The line buffer's count of completing beats, which reads one of
  them, never changed in the check's random cycles, so it rests on the benches alone.
- The top routes without router violations on the 75 um strip (top-16), after two
  fixes read from the stopped detailed route of top-15 (115 violations left): the
  north pins now take only M5 tracks clear of the supply straps, and the M5 straps
  start 2.6 um in from the west edge; and the bank abstract's M6 bands carry the
  layer's width as their design-rule width, so the free tracks over the banks are
  usable. `scripts/check_pin_clearance.tcl` checks the pins against the grid.
- The top's netlist checks pass on the final netlists of both levels: clamp (480 bank
  output bits, none unclamped), scan flush (21 chains, 16,448 flops), four-state reset,
  the three BIST runs and the power cycle. Flat timing across both levels puts bank 2's
  registers 70 ps before the top's mean at the slow corner (runs/top-16-routed.rst).
- The top bench required `scan_out` to be zero with `scan_en` low, which the interface
  does not ask (it names `scan_out` the chain outputs): it failed every gate-level run and
  stopped the power and IR checks. It now requires only that `scan_out` is never unknown;
  the RTL's tie to zero is no longer checked by the bench.
- The top's DRC was drawn on 199 of its 992 windows, as the check does by default; the
  other windows were not checked.
- The top bench's evict run counts, from the ports, each victim insertion case of the
  ordering table and fails when one is not met. Two orders cannot be reached from the
  ports: a line that moves into the CompAck tracker in the victim's own fill cycle, and
  a new back-invalidation on a line where back-invalidations already wait. The table
  bench (`make bench-engine`) drives the transaction table at its own ports and reaches
  both, with their same-cycle forms (29 cases); it found the table linking the second
  back-invalidation straight behind the line's head, which the RTL change f137a96
  corrected.