# Home-node snoop filter and stash engine

One home node of a 64-core coherent mesh SoC, in ASAP7 at 900 MHz. The node tracks
which of the chip's 32 clusters may hold each line homed here, so that a request
snoops only those clusters, and turns a stash-hinted write into an install on a target
cluster. Four filter banks (`hnsf_bank`, eight ways of 256 sets in SRAM each) are
hardened as a partition on an externally switched supply. The top (`hnsf_top`, always
on) holds the mesh interface, the transient table, the stash converter, the line
buffer, the snoop fan-out, the power sequencer, the isolation clamps and the register
ring.

![routed top, release 1.3](runs/hnsf_top_routed.png)

Release 1.3 is release 1.2 with one more RTL defect mended. A cluster may reuse a read's
TxnID once it has the read's data, before it sends the read's CompAck, and a CompAck
that two lines or entries then expected went to the lowest CompAck tracker line, or the
lowest table entry, not to the older read. The younger read's line was freed, and a
later snoop could reach the cluster ahead of that read's data. Each read now counts the
older lines and entries that expect a CompAck with its SrcID and TxnID, and takes one
only at a count of zero (Microarchitecture, "Transaction table"). Six cases of the top
bench's ordering run fail on release 1.2 and pass on release 1.3 (runs/release-1.3.rst).
Both levels of release 1.3 were laid out again from their RTL and sign off (SIGNOFF PASS:
bank 28 checks, top 29; Release 1.3 below). The layout and sign-off figures in Targets and
results are release 1.3's unless a row names an earlier run.

Release 1.2 is release 1.1 with nine RTL defects mended and the bank leaving a third of
its M6 tracks to the top's buses (540 of 1,620, where release 1.1 left 464). Five of the
defects lost or corrupted data or hung a line in a system built as the documents say: a
stale snoop fan-out pick, a repeated MemWrData beat, a lost CompAck, a reused StashData
TxnID and a DAT beat sent after the outbound link's acknowledge fell. The other four
freed a request entry before its last beat had left, stopped REQ credits after a flit
beyond them, and let the register ring's handshake carry values and commands across a
reset. Each has a top-bench case that fails on release 1.1 and passes on release 1.2 (the
RTL freeze table below, runs/release-1.2.rst). Both levels were laid out again by the
flow from their RTL (Release 1.2 below).

Release 1.1 is commit cc98a51, an ECO on release 1.0's routed top that drops the data of
a stray DAT flit (runs/release-1.1.rst). Its change is now in rtl/, and its ECO rules
(mk/eco.mk with eco/release-1.1.patch, scripts/eco_cones.py, scripts/eco_dump.tcl,
flow/common/functional_eco.tcl and flow/common/eco_picture.tcl) stay in the tree outside
the build and CI; they run at commit 8d2a65e. Release 1.0 is commit 204cd0b
(runs/release-1.0-clean.rst).

## Release 1.3

Release 1.3's RTL is commit 573994d. Both levels were built again from the committed
scripts into an empty build folder, with the Makefile's thread counts and one step by
hand in the top's ECO stage (Open items). The bank's
netlist is release 1.2's, and it signs off on its GDS (SIGNOFF PASS, 28 checks, setup
+14.5 ps, hold +9.2 ps, 19.12 mW). The top synthesises to 47,822 cells (44,154 in release
1.2) and ends with 56,402 outside the banks. It signs off on its GDS: SIGNOFF PASS,
29 checks, setup +0.24 ps, hold +7.4 ps (fast corner), port skew 46.8 ps against
55.6 ps, 99.7 mW, static IR drop VDD 1.53%, VDD_SW 1.65% and VSS 1.71% against 1.8%.
Flat timing over both levels passes in both modes at both corners, and the netlist checks
pass on both final netlists.

| stage | setup, slow corner | hold, slow | hold, fast |
| --- | --- | --- | --- |
| detailed placement, after repair | +22.8 ps (ideal clock) | | |
| clock tree, after repair | +14.8 ps | +20.5 ps | +10.0 ps |
| global route, after repair, no overflow | +0.4 ps | +22.6 ps | +1.2 ps |
| detailed route, extracted, 2 router violations | -42.6 ps (`scan_out[15]`) | -1.1 ps | -7.8 ps |
| ECO stage, first round, 0 router violations | -48.6 ps | +2.5 ps | -4.4 ps |
| ECO stage, settling round, 0 router violations | -48.3 ps | +3.4 ps | -2.9 ps |
| ECO stage, buffering round, the level routed again, 0 router violations | -50.8 ps | +10.1 ps | +2.0 ps |
| path stage, 0 router violations | +0.24 ps | +17.9 ps | +7.2 ps |
| final stage | +0.24 ps | +17.8 ps | +7.1 ps |
| sign-off | +0.24 ps | +17.9 ps | +7.4 ps |
| flat timing over both levels, func | +0.2 ps | +17.9 ps | +7.4 ps |

The router left two spacing violations to bank 1's obstruction, one of them a jog into
the 0.54 um gap that the bank's abstract leaves at its west edge, which the ECO round's
route made again. The ECO clean-up blocks the gap around such a violation and routes the
nets near it in a new session (flow/common/eco_route.tcl); the first round then ended
with no violation. The buffering round's detailed route stopped in its third iteration
with DRT-1231 (a pin without an access point). A new session could not go on from the
wires that the stopped route had left: with only the named cell's neighbours unrouted,
its route stood at 1.1 million violations and crashed. The stage now removes every
signal wire after such a stop, and the next session routes the level again along the
round's guides; that route took 53 minutes and ended with no violation.

`scan_out[15]` runs up the gap at the die's west edge behind one buffer, as
`scan_out[13]` did in release 1.2, and the path stage draws it through the channel
between banks 0 and 1 (flow/hnsf_top/path_eco.tcl). The path stage now also gives an
output port's own buffer the drawn path's master (`scan_out[13]` missed by 0.7 ps behind
its BUFx4f) and puts a buffer at a register's pin where the register drives a load over
the slew limit (a scan flop's QN at 340.9 ps against 320). It also draws a net that its
slew repair leaves over the limit, where it links the channel above the lower banks with
the north strip across an upper bank, up the channel between banks 0 and 1 with a
BUFx12f every 45 um; this build had no such net. The stages, the runs that were stopped
and the one-off steps of this build are in runs/release-1.3.rst.

## Release 1.2

The bank signs off (SIGNOFF PASS, 28 checks; runs/release-1.2.rst). The top is not
signed off: its sign-off run passes 28 of 29 checks and fails electrical on one pin,
a scan input 406 ps against the 320 ps slew limit, whose net crosses bank 1 where no
buffer can stand. (An earlier run on the same database also failed levels, since the
bank's own run had been started beside it.)

Timing closes: +3.9 ps of setup and +13.8 ps (slow) and +5.6 ps
(fast) of hold at the final stage and in sign-off, and flat timing over both levels
passes in both modes at both corners with the same figures.

The ECO stage's three rounds had left -80.5 ps on one path, from bank 3's `scan_out`
through its clamp to the port `scan_out[13]`: placement's repeaters had taken it west
along the channel between the bank rows and up the 0.54 um gap that bank 0's abstract
leaves at the die's west edge, 114 um of M3 and 62 um of M2 behind one buffer with no
place for another. A stage after the ECO (flow/common/path_eco.tcl, with the top's
paths in flow/hnsf_top/path_eco.tcl) repairs slew and capacitance on the ECO's
extraction, then moves a listed port path's buffers to steps of 45 um up the channel
between banks 0 and 1 and along the north strip, adds buffers where the path has too
few, and routes the nets that changed again. A first build that drew `scan_out[13]`
alone, without the slew repair, read +3.7 ps at the final stage, but flat timing then
missed by -12.6 ps on the way in, `scan_in[13]` to bank 3's first chain flop, and
sign-off's electrical check failed on three pins; the stage now draws both.

## Targets and results

Runs/ has the records of the layout runs named here, and runs/signoff.csv the figures
of the last recorded sign-off run of each level. Rows marked release-1.3 are of release
1.3's build (runs/release-1.3.rst); rows that name an earlier run give figures that this
build did not remeasure.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, bank | 1.111 ns at the slow corner, hold at both | +14.5 ps setup, +9.2 ps hold (fast corner), routed and extracted | release-1.3, SIGNOFF PASS |
| M6 tracks left to the top over each bank | a third (540 of 1,620) | 540, each clear of the bank's supply straps | release-1.2, floorplan check |
| core clock, top, placed | 1.111 ns, WNS no worse than about -55 ps | +22.8 ps (ideal clock) | release-1.3 |
| core clock, top, after the tree's repair | 1.111 ns setup, hold at both corners | +14.8 ps setup, hold +20.5 ps (slow) and +10.0 ps (fast) | release-1.3 |
| core clock, top, at global route | 1.111 ns setup, hold at both corners | +0.4 ps setup, hold +22.6 ps (slow) and +1.2 ps (fast), no overflow | release-1.3 |
| core clock, top, routed | 1.111 ns setup, hold at both corners | -42.6 ps setup (`scan_out[15]`), -1.1 ps (slow) and -7.8 ps (fast) hold before the ECO stage; -48.6, -48.3 and -50.8 ps setup after its three rounds; after the path stage +0.24 ps setup, +17.8 ps (slow) and +7.1 ps (fast) hold at the final stage; sign-off +0.24 ps, +17.9 ps and +7.4 ps | release-1.3, sign-off run |
| top clock tree, port registers | within 55.6 ps of the registers' mean | 46.8 ps at the slow corner, 0 of 812 port registers over | release-1.3, sign-off run |
| flat timing over both levels | setup and hold in both modes at both corners | func +0.2 ps setup, hold +17.9 ps (slow) and +7.4 ps (fast); shift hold +17.9 ps (slow) and +7.4 ps (fast) | release-1.3 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release-1.3, sign-off run |
| top DRC | no marker beyond the rules that stock blocks break | 0 on 193 of 961 windows | release-1.3, sign-off run |
| static IR drop, top | 1.8% | VDD 1.53%, VDD_SW 1.65%, VSS 1.71% | release-1.3, sign-off run |
| top power | | 99.7 mW in the top bench's workload window, the banks at 19.12 mW each | release-1.3, sign-off run |
| netlist checks | scan, reset, BIST, clamps, power cycle at both levels | all pass on the final netlists: clamps, scan through every chain, four-state reset, BIST with a fault in each of 34 SRAMs, power cycle | release-1.3 |
| SLVT share | at most 28% | 0% at both levels (LVT and RVT only) | release-1.3 |
| bank utilization | 53% (52% to 54%) | 53.3% on the final database | release-1.3 |
| bank hit latency | at most 5 cycles | 3 | bank bench, workload |
| mesh REQ to first SNP | at most 11 edges | 9 (the latency run prints 10, the edge at which the partner samples the flit) | top bench, latency |
| requests per 1,000 cycles | at least 1,000 | 1,000 at `TT_DEPTH` 16, 1,000 at 32 | top bench, workload; `make throughput` on release 1.2's RTL |
| outlines | bank 14,700 to 15,350 um2, top at most 95,000 um2 | bank 14,977 um2, top 90,322 um2 (300.834 x 300.24 um) | bank-11-outline, top-18 |
| static IR drop, bank | 0.6% | VDD 0.29%, VSS 0.38% | release-1.3, sign-off run |
| bank power | | 19.1 mW in the bank bench's power window | release-1.3, sign-off run |
| benches | every run passes | bank 7 of 7, top 12 of 12 runs (16 of 16 items), transaction table bench | release-1.3 sources, sign-off runs and CI |
| coverage | 90% of lines and branches | bank 100% and 100%, top 99.57% and 99.08% | release-1.3 sources, sign-off runs |
| mutants | 26 of 30 and 14 of 20 | bank 30 and 20, top 30 and 20 | release-1.3 sources, sign-off runs |

In release 1.0's final databases, the design is 4 x 15,374 + 51,526 = 113,022 logic
cells, against about 113,000 planned (at synthesis 4 x 13,812 + 43,932 = 99,180;
release 1.2's top synthesises to 44,154 cells). The
top is three times its estimate of 17,000 and each bank 8,600 under its 24,000. A deeper
transaction table would add about 700 cells an entry to the top alone, and the request
rate is 1,000 per 1,000 cycles at a `TT_DEPTH` of 16 as at 32, so the depth stays at 16.

## RTL freeze

The RTL is frozen at commit 354542b, whose change (the dispatch stage's bank request
registers on a load enable in place of a clock gate) was the last that the layout runs
asked for (runs/top-16-routed.rst). The outlines are goals in the limits: the bank's die
between 14,700 and 15,350 um2 (53% utilization, 52% to 54%), the top's at most
95,000 um2. From here an RTL change needs a reason from a report, a review finding or a
failing test, named with the change. Coverage runs in CI at both levels against 90% of
lines and branches.

Changes after the freeze:

| commit | change | reason |
| --- | --- | --- |
| 2edddd5 | the transaction table registers its unmatched-response error event before the error log | top-16 final database: `u_mesh_if/u_rx_rsp/stored[11]` to `u_engine/u_err/pending[8]` has 1,094.4 ps of data path, 37.1 ps short of the period at zero skew (runs/top-16-signoff.rst) |
| 814dcde | the job stage keeps a flag of any tag- or state-slice parity error until the next sweep, and every bank response takes the broadcast snoop set while it is set | specification finding: a ReadUnique on bank 0 two edges behind an untrusted response in the same set, during a power-down drain that keeps the filtered mode, missed cleanly with an empty snoop set and was granted UC from memory while another cluster held the line dirty |
| 82c3d6e | MemRead carries TgtID 0x20 and the requester's node ID in the PA[21:16] position of its address | specification finding: the mesh routes every outgoing RSP flit by TgtID, so a MemRead with the requester in TgtID went to the cluster and never reached memory |
| b22ac4c | the inbound link gives no REQ credit after a core reset until the core's copy of `NODE_ID` has been loaded from the ring | specification finding: after `rst_n` alone the copy reads 0 for up to about 144 cycles while REQ credits flow, so requests for the node's own lines logged home-node mismatches (reproduced with core resets of 1 to 15 cycles in the core-reset run) |
| f137a96 | the transaction table inserts a new victim behind the last victim that already waits behind a head past its bank pass, no longer right behind the head | the transaction table bench (`make bench-engine`): a second victim of a line snooped ahead of a first one waiting behind the same head, against Interface, "Ordering on one address" (160 errors in 32 insertions, tests/cases/victim_behind_waiting_victim.rst) |
| release 1.1 (eco/release-1.1.patch), in rtl/ from 4f9b9b1 | the line buffer's SRAM write enables also need the engine's kind-4 match, so that the data of a DAT flit that no transaction expects is dropped | specification finding after release 1.0: a stray DAT flit whose TxnID[5:0] names a waiting line's index overwrote one of its beats, and the line left with the stray data and no error against its own transaction (top bench, ring run: 6 errors on release 1.0, tests/cases/stray_dat_flit.rst) |
| 7cf4843, fe34d06 | the fan-out's serve stage loads its pick only while the entry still has snoops pending | specification finding after release 1.1: a pick left over from a victim entry's previous use, served after a long SNP stall, snooped a new back-invalidation ahead of a stash on its line (stash run, `stash_stale_pick`) |
| ebcd251 | the line-buffer read unit serves a line's held second beat whatever the entry's request | a write-back put behind a back-invalidation between its beats sent MemWrData beat 0 twice (evict run, `evict_write_back_beats`) |
| 9cb6290, f293b01 | a CompAck tracker line or table entry being freed drops out of the CompAck match, and any other match is older | a CompAck one cycle after another with the same SrcID and TxnID was taken by nothing, and the line was never freed (ordering run, `ordering_ack_same_txnid`) |
| f857865 | StashData of an index waits while that index still has a stash line in the CompAck tracker | a StashData TxnID went again to a target that still owed the CompAck of the first, which then freed the newer line (stash run, `stash_ack_reused_index`) |
| e85c93d | DAT out sends on the acknowledge that the next edge samples, and the line buffer reads again a beat that DAT out did not take | a DAT beat left in the cycle after the edge that sampled `mesh_txlinkactiveack` low (random run, `random_link_drops`) |
| 9381aae, 497a863 | no request entry leaves while a completing flit waits in the node (a DAT beat for the outbound link, a MemRead or Comp for an RSP credit) | an entry, its index and its REQ credit were freed while its last beat still waited after an acknowledge drop (ordering run, `link_drop_last_beat`) |
| ba51eda | the inbound credit counts take a flit off only while a credit is held | a REQ flit beyond the credits wrapped the count, and no REQ credit was given again (core reset run, `req_beyond_credits`) |
| d43eea4 | each ring handshake's receiving side is held in reset while the sending domain is, through a synchronizer of that domain's reset | a core reset released shortly after a ring reset took a stale configuration transfer and gave a REQ credit with `ring_rst_n` held (ring reset run, `reset_ring_held_short`) |
| e472310 | `CTRL` strobes waiting for the next transfer are cleared while the core is in reset | a BIST start or log clear written during a core reset ran after it (core reset run, `reset_core_ctrl_write`) |
| 6d876ca, 21697b2, 29e6ebb | a CompAck that several lines or entries expect (same SrcID and TxnID) goes to the oldest: each read keeps a count of the older lines and entries that expect it, marked in the cycle after its allocation and counted in the next, and counted down in the cycle after each such CompAck | a CompAck for an older read freed a younger read's tracker line after the cluster reused the TxnID, and a snoop of that line reached the cluster ahead of its data (ordering run, `ordering_ack_age_tracker`, `ordering_ack_age_write_ack`, `ordering_ack_age_held_entries`, `ordering_ack_age_freed_line`) |
| 095a6d7 | the unmatched-response check ORs the CompAck tracker's and the entries' CompAck matches directly, not through the CompAck pick | release 1.3's third layout run: `rsp_error` read -63.0 ps after the tree's repair, 1,079 ps of data path from the RSP input register through the pick's serial chain (runs/release-1.3.rst) |
| 573994d | each CompAck tracker line's field clock gate is enabled by port a's registered move candidate and the free-slot bit, not by the move decision; a slot that is not taken stays invalid | release 1.3's fourth layout run routed at -59.0 ps, and its worst paths after the tree and at global route ended at those gates' enables, from the RSP input register through every request entry's CompAck match and the move decision (runs/release-1.3.rst) |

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
| eco/ | release 1.1's RTL and bench change as a patch, for the ECO rules of mk/eco.mk; both are outside the build and run at commit 8d2a65e |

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
| `make -j5 signoff` | every level from a clean checkout, then both levels' full sign-off runs and the project's own checks on the final databases: the netlist checks, the IR maps, flat timing over both levels with the clock's insertion delay and spread, SLVT share and utilization, and the md5 of each stage's result (`make -k signoff` runs every part past a failure). Any -j is safe; ORFS's synthesis always runs as a serial make |
| `make netsim` | the netlist checks of doc/netlist_checks.rst: scan flush, four-state reset, clamp completeness, BIST and power cycle (`make -j4 netsim` runs the four BIST parts of the top side by side) |
| `make handoff` | every view that chip integration takes, for both levels, under build/release (doc/integration.rst) |
| `make throughput` | the workload run at `TT_DEPTH` 16 and 32 |
| `make model` | both Murphi models and every counterexample trace (outside CI, about 16 minutes) |
| `make bench` | both benches under `signoff` |

Run one make at a time in a checkout, with -j for parallel parts: two makes can start
the same stage at once. In release 1.3's build two makes removed each other's stamps,
and make then deleted a stage's result (runs/release-1.3.rst); each stamp now writes a
file of its own name first, and 60 makes started in pairs on one stamp then passed.

## Open items

Release 1.3 signs off at both levels; release 1.2's top was not signed off (Release 1.2).
signoff/pending is empty.

- Release 1.3's top signs off with +0.24 ps of setup, on the CompAck tracker's match
  into a request entry's `acked` flag (`u_mesh_if/u_rx_rsp/stored[9]` to
  `u_engine/u_tt/g_entry[11].u_entry/acked`), and `scan_out[13]` has +3.0 ps. Any change
  to the top's layout or to the views of the bank is likely to need timing repair on
  these paths again.
- Release 1.3's top was not built in one make from its routed database: the ECO stage's
  buffering round was resumed from the database of a session that the earlier script had
  saved, after a one-off session removed every signal wire from it as the stage's script
  now does; the path stage, changed after its first run on that ECO database, ran again
  on it (runs/release-1.3.rst). A build from an empty folder runs the committed scripts from
  synthesis, and was not repeated.
- The ECO stage's route after DRT-1231 routes the whole level again (53 minutes for the
  top); routing only the nets around the stopped pin in a new session did not work.

- The top's router runs wires up the 0.54 um gap that a bank's abstract leaves between
  its edge and its obstructions, and a jog onto the gap's last track breaks the spacing
  to the obstruction. The ECO clean-up mends such a violation after the fact; the gaps
  are not blocked ahead of routing, since that reruns the top from its global route.

- The chain's stitching by location joins flops in the channel above the lower banks
  with flops in the north strip across an upper bank, and placement cannot buffer such a
  link. The path stage draws them through the channel between banks 0 and 1 after the
  ECO; the stitching itself was not changed, since that reruns the top from its
  placement.

- Sign-off takes a hardened block's power from the block's own passing run on the same
  GDS, which its levels check finds when the top's run begins. Two top runs of release
  1.2 were started while the bank's run was still going: levels failed and the banks
  counted 0 mW (21.9 mW in all, 0 mV on VDD_SW). The third, started after the bank's run
  had passed, is the one recorded. `make signoff` now runs the two one after the other.
- Builds of the same commit on different machines part: this machine's top matched
  release-1.0-clean through the tree's repair and parted at global route, another
  machine's at detailed route, and the bank's final database here differs in its bytes
  from release-1.0-clean's. Every stage that was run twice on this machine repeated byte
  for byte, so the cause lies with the host, and which of its properties was not found.
  Two builds' sign-off figures of release 1.0 differ by up to 5.4 ps of setup, 3.2 ps of
  hold and 13.2 ps of port skew. `make signoff` now writes the md5 of each stage's result
  (build/stage_hashes.txt) for the next comparison.
- A flit is expected on its whole TxnID and opcode: SrcID and the beat number are not
  checked, so a repeated beat of an expected line is written over the first (now stated
  in doc/interface.rst). A stray flit during a line-buffer test, and the one-cycle wait of
  a read of the same SRAM, are specified but not driven by the bench; the three-event
  limit per error source is not stressed by the stray cases, and only victim indices 36
  and 40 are hit while a line waits.
- Cases of the release 1.2 mends that the bench leaves out: RSP and DAT flits beyond
  the credits have no directed case (only the end-of-run credit counts see them); the
  kind-4 error check ignores bank and set except in the REQ-beyond-credits case; a TxnID
  is reused only in the directed CompAck cases; the ring-held case sweeps whole edges at
  one phase of the two clocks; the stale-pick and write-back-beat cases reproduce the
  release 1.1 faults at one point of their scans each (8 SNP credits, 3 reads ahead), and
  a timing change that moves them fails the case's setup check rather than passing.
  Sign-off's bench builds `TT_DEPTH` 16 only; the new cases were run at 32 by hand, and
  `make throughput` builds both depths.
- The bench stops a run at its sixth error, so on a failing design a later case in the
  same run can be hidden.
- StashData waits on its index, not on its target, so a stash to another target on the
  same index also waits for the earlier CompAck.
- The partner's `issue_reusing` counts a read that misses as complete at its MemRead,
  before memory's data has reached the cluster, so `ordering_ack_same_txnid` may reuse
  the TxnID earlier than a cluster could. The partner's check that no snoop reaches a
  cluster before a CompAck that it owes arms only once the cluster has the line's data,
  and the partner frees a TxnID when a CompAck with it is sampled, even while a read
  that reused it is still open. The ordering run's CompAck-age cases send nothing else
  from the reader, so they do not depend on the last point.
- The ordering run's CompAck-age cases sweep the older read over every request entry and
  every tracker line; the tracker sweep assumes that a line moving into the tracker takes
  the lowest free one, which the ports do not show and no document states. An entry held
  in the table for its CompAck is a candidate at request entry 1 only. Sign-off's bench
  builds `TT_DEPTH` 16; the cases were run at 32 by hand.
- Under eviction-heavy traffic that the twelve runs do not make (scratch runs of a
  deeper table with few lines a set), the top bench's reference model reports errors
  where the sampled cases, traced by hand, follow the specification: a line evicted
  after its stash was declined, two back-invalidations of one line on one victim entry,
  and a write-back's bank pass racing an allocation in its set. The
  write-back case of the evict run marks such a set as inexact for the model.
- `pm_off_ack`'s fall is checked by the bench against transactions that have sent a
  message, so a skipped Evict whose only message is its Comp is not covered there. In
  broadcast mode `pm_off_ack` falls whatever is in flight; the power-up rule
  (doc/interface.rst, "Power-manager handshake") is stated for tracking mode.
- After a core reset the status transfer can be sampled by the ring side for up to two
  `ring_clk` cycles on a request that the core side has already dropped, so one
  `STATUS` or error-log read there may mix old and new fields.
- Sign-off's DRC deck reads 193 of the top's 961 windows and 36 of the bank's 165; the
  other windows were not checked by the deck. The router reports no violation on
  either final database.
- The settling floor of the top's repair round (2 ps of hold) was set after the round
  had left +3.5 ps, so that the committed script matches the run that was made. The
  base build here needed no settling round.
- The RTL comparison passes once the seven RTL registers that synthesis removes
  (constant-loaded error kinds and a header bit, and an unread state bit) are listed
  under `[[retimed]]`. The line buffer's count of completing beats, which reads one of
  them, never changed in the check's random cycles, so it rests on the benches alone.
- The top bench requires only that `scan_out` is never unknown; the RTL's tie to zero
  is not checked by the bench.
- Two victim insertion orders cannot be reached from the top's ports; the transaction
  table bench (`make bench-engine`) reaches both, with their same-cycle forms.
- The fairness check of RSP and DAT out times MemRead, MemWrite and MemWrData at the
  ports; stash flows, CompData and DBID responses are not checked against the bound,
  and SNP out has no bound (doc/interface.rst, "Concurrent events").
- Each error source holds up to three events that the log has not yet counted, and the
  log counts one event a cycle, so an event that finds its source already holding three
  is not counted (doc/interface.rst, "Concurrent events").
- The top's VDD_SW map has four points only, as sign-off reads the switched supply at
  the bank straps.
