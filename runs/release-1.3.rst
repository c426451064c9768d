release-1.3: the older line takes a shared CompAck, and the top laid out once more
==================================================================================

A cluster may reuse a read's TxnID once it has the read's data, before it sends that
read's CompAck. Two lines or entries then expect one CompAck (same SrcID and TxnID). In
release 1.2 the CompAck went to the CompAck tracker's lowest line, or with no tracker
line to the lowest table entry held for its CompAck, and an entry that expects its
CompAck before its MemWriteAck took one only when neither matched. Slot order is not age
order: a CompAck for the older read freed the younger read's line, and a later request
snooped the cluster while its CompAck for that line was still due, so the snoop could
overtake the line's data on the mesh.

Release 1.3 keeps the interface and mends the table. Each read counts the lines and
entries that still expect a CompAck with its SrcID and TxnID: they are marked in the
cycle after the read's allocation and counted in the next, less a CompAck with that ID
taken in the marking cycle. A line or entry matches a CompAck only at a count of zero,
and each CompAck with its ID that another takes counts it down one cycle later, in time
for the match of that cycle. The count moves with the line into the tracker. Interface,
"Ordering on one address" now states the rule for any two lines or entries: the older
takes it.

Failing run on release 1.2
--------------------------

Four cases at the end of the ordering run (tests/cases/compack_older_line.rst), built
with the sign-off bench's flags on release 1.2's RTL (commit 26cf8ee). ``+ack_age_case=N``
runs case N alone, since the run stops at its sixth error. At ``TT_DEPTH`` 16, seed 1:

.. code-block:: text

   case 1, two tracker lines: BENCH FAIL, 4 errors
   ERROR edge 31874: CompAck (11, 62) for two tracker lines: ReadUnique of line 0000d4a02b2 from cluster 24 TxnID 0 snooped clusters 00000800 at edge 31874 while cluster 11 still owed its CompAck for line 0000d4a02b2; the CompAck (11, 62) at edge 31862 was line 0000d4902ad's, the older (Interface, Ordering on one address)
   ERROR edge 32362: CompAck (11, 62) for two tracker lines: ReadUnique of line 0000d4902ad from cluster 20 TxnID 0 not complete 500 cycles after the CompAck (11, 62) at edge 31862, with cluster 11's CompAck for line 0000d4a02b2 still held; that CompAck was line 0000d4902ad's, the older, and must free it (Interface, Ordering on one address)
   case 2, an entry waiting for its MemWriteAck and a younger tracker line: BENCH FAIL, 4 errors
   ERROR edge 31896: CompAck for a ReadShared that waits for its MemWriteAck and a younger tracker line: ReadUnique of line 0000d4c02b8 from cluster 24 TxnID 0 snooped clusters 00010000 at edge 31896 while cluster 16 still owed its CompAck for line 0000d4c02b8; the CompAck (16, 0) at edge 31884 was line 0000d4b02b7's, the older (Interface, Ordering on one address)
   case 3, two table entries with the tracker full: BENCH FAIL, 4 errors
   ERROR edge 32173: CompAck for two table entries with the tracker full: ReadUnique of line 0000d4f02c7 from cluster 24 TxnID 0 snooped clusters 00080000 at edge 32173 while cluster 19 still owed its CompAck for line 0000d4f02c7; the CompAck (19, 16) at edge 32161 was line 0000d4e02c2's, the older (Interface, Ordering on one address)
   ERROR edge 32203: cluster 24 granted a unique copy of line 0000d4f02c7 while cluster 19 holds it in state 1 (memory CompData)
   case 4, a table entry and a younger tracker line with the tracker full: BENCH FAIL, 4 errors
   ERROR edge 31905: CompAck for a table entry and a younger tracker line with the tracker full: ReadUnique of line 0000d8502f1 from cluster 24 TxnID 0 snooped clusters 00100000 at edge 31905 while cluster 20 still owed its CompAck for line 0000d8502f1; the CompAck (20, 16) at edge 31893 was line 0000d8402f0's, the older (Interface, Ordering on one address)

The same four fail at ``TT_DEPTH`` 32, at other edges, and every whole run of seeds 1 to
24 fails. With the four cases left out (``+ack_age_case=99``) the run passes on release
1.2, so the cases before them are unchanged.

Release 1.3's RTL
-----------------

A first form counted the older lines and entries in the cycle after the allocation and
counted down in the cycle of each CompAck. Its layout run was stopped at global route
with -378.3 ps of setup, on the count's path from the compare through the population
count and on through the move into the tracker. A second form registered the marks and
counted a cycle later: -179.0 ps after the tree's repair, now on the count-down, from
the RSP input through every entry's match and the take into each count. The committed
form also registers the take, with its SrcID and TxnID, and counts down a cycle later.

On release 1.3's RTL, ``make function-top`` (sign-off's lock, design, bench, coverage
and mutants): bench 16 of 16 items, coverage and mutants pass. The ordering run passes
at ``TT_DEPTH`` 16 (seeds 1 to 6) and 32 (seeds 1 to 3), and the transaction table bench
and its self-test pass. One mutant survived: ``fresh_entry[8]`` stuck at 1 in the mask
of the marks, so that a read waiting in request entry 8 is never counted as older. Two
more cases sweep the older read over every request entry (``ordering_ack_age_entries``)
and every tracker line (``ordering_ack_age_lines``). On a scratch copy of the RTL with
that mutant, the entry sweep fails in its round for entry 8:

.. code-block:: text

   ERROR edge 37487: CompAck for a read in request entry 8 and a younger tracker line: ReadUnique of line 0004e740094 from cluster 24 TxnID 0 snooped clusters 20000000 at edge 37487 while cluster 29 still owed its CompAck for line 0004e740094; the CompAck (29, 24) at edge 37475 was line 0004e280008's, the older (Interface, Ordering on one address)

With the two sweeps, sign-off's mutants check kills 30 of 30 and 20 of 20 with no
survivor, coverage reads 99.57% of lines and 99.08% of branches, and the bench passes 16
of 16 items. Release 1.2 fails the entry sweep from its first round and the line sweep
from its second.

Layout
------

The bank's RTL is unchanged. The path stage's change made the bank's stages from the
path stage on run again: with no slew or capacitance violator and no listed path, the
bank's path stage passes its ECO database on, and its final database and views are as
before. Its GDS was streamed again, and sign-off on it: SIGNOFF PASS, 28 checks, setup
+14.0 ps, hold +9.2 ps, power 19.12 mW.

The top was synthesised and laid out by the flow, with the Makefile's thread counts, five
times on the way to the committed RTL. Synthesis gives 47,822 cells on the last RTL
(47,757 on the fourth run's; release 1.2: 44,154).

.. list-table:: Top runs of release 1.3's RTL (slow corner setup; the flow's own reports)
   :header-rows: 1

   * - RTL
     - placed, after repair
     - clock tree, after repair
     - global route, after repair
     - stopped
   * - count in one cycle (6d876ca)
     - -308.0 ps
     -
     - -378.3 ps
     - at detailed route
   * - marks counted a cycle later (21697b2)
     - -178.3 ps
     - -179.0 ps
     -
     - after the tree
   * - count-down a cycle later (29e6ebb)
     - -16.6 ps
     - -63.0 ps (``rsp_error``)
     -
     - at global route
   * - unmatched check ORed directly (095a6d7)
     - -41.5 ps
     - -54.2 ps
     - -44.3 ps, no overflow
     - in the ECO stage
   * - field gate on the move candidate (573994d)
     - +22.8 ps
     - +14.8 ps
     - +0.4 ps, no overflow
     - completed

The fourth run's routed database read -59.0 ps setup, +15.8 ps slow hold and -2.6 ps fast
hold on its extraction, with no router violation (release 1.2: -54.4 ps, +13.2 ps,
+2.2 ps). Its worst paths after the tree and global route ended at the enables of the
CompAck tracker lines' field clock gates, from the RSP input register through every
request entry's CompAck match and the move decision of port a. Its ECO stage's first
round (1,478 cells added, moved or resized; -40.0 ps on the estimate after its sizing)
stopped in its detailed route with DRT-1231, a pin without an access point
(``u_engine/u_tt/g_victim[9].u_victim/state[1]``, SE), on a net that the round had not
touched. The stage's recovery removed the wires of the 51 nets around that cell and
routed again in the same session; that route started from the stopped route's 14,512
violations and ended at 15,470 after the clean-up, and the run was stopped.

Two changes followed (573994d). The field clock gate of each CompAck tracker line is now
enabled by port a's registered move candidate and the free-slot bit: the free slot loads
the fields of every candidate, as it already did the successor, and a slot that is not
taken stays invalid. The match and the move decision no longer reach a gate enable.
Sign-off's function checks on this RTL: bench 16 of 16 items, coverage 99.57% of lines
and 99.08% of branches, mutants 30 of 30 and 20 of 20 with no survivor (two more proved
equivalent). And a detailed route in the ECO stage that stops with DRT-1231 now saves
the database with the nets around the named cell and the round's nets unrouted, and ends
the session with status 3; make starts the stage again, and the new session routes the
nets that have no wires. This was tried on a scratch copy of the bank with an injected
stop: the new session routed the bank's 15,811 nets with no violation and the stage
ended. The change of the ECO scripts made the bank's stages from the ECO stage on run
again; its ECO and final databases and its views came out byte for byte as before, its
GDS was streamed again, and the bank's sign-off was run again on it.

The path stage's new link drawing was tried on a copy of release 1.2's ECO database:
the scan link that had failed release 1.2's sign-off, from (206.6, 113.3) to
(201.1, 226.6) um across bank 1, got four buffers up the channel at x = 150.4 um, the
two listed port paths were drawn as before, and the global route's estimate showed no
slew violation. The copy's detailed route was stopped before it ended, to keep the
layout run's route the only one on the machine.

Layout of 573994d
-----------------

Both levels were built again from the committed scripts on a machine whose build folder
had been emptied, with the Makefile's thread counts. The bank's routed database differs
from the earlier build's (wire length 123,861 um against 123,868; the known parting of
builds between hosts), and its sign-off reads SIGNOFF PASS, 28 checks, setup +14.5 ps,
hold +9.2 ps, 19.12 mW. The top repeated the fifth run above through global route:
47,822 cells, +22.8 ps placed, +14.8 ps after the tree's repair (hold +20.5 ps slow,
+10.0 ps fast), +0.4 ps at global route (hold +22.6 ps and +1.2 ps), no overflow.

Detailed routing took 41 minutes 52 seconds on 12 threads (peak 26.3 GB) and ended with
two router violations, both metal spacing to bank 1's obstruction: an M2 jog of
``u_engine/u_job/net8407`` at (156.91, 189.00) um, which runs up the last M3 track of
the 0.54 um gap that the bank's abstract leaves at its west edge, and an M3 wire of
``bank_req_id[8]`` against the bank's north edge. The routed extraction read -42.6 ps of
setup and -1.1 ps (slow) and -7.8 ps (fast) of hold. The worst setup path was
``scan_out[15]``, from bank 3's fourth chain: placement had taken it west along the
channel above the lower banks to x = 48.5 um and then 113 um up the gap at the die's
west edge to a BUFx6f at (3.4, 226.0) um, 152 ps in that one stage, the form that
``scan_out[13]`` had in release 1.2 (now +12.4 ps). The path stage now draws
``scan_out[15]`` through the channel between banks 0 and 1 as well.

The ECO stage's first round (881 cells added, moved or resized, 2,875 of 57,464 signal
nets routed again) ended with one violation, the same jog into the same gap at
y = 158.9 um, and both clean-up passes left it after 60 iterations each. Its next step
would have routed every signal wire again, and the stage was stopped. A routing
obstruction over the violation, added in the same session, did not move the jog: the
router keeps its own copy of the design between routes in one session. The clean-up now
saves the database with the obstruction and the nets near it unrouted and ends the
session, as it does after DRT-1231, and the next session routes them and removes the
obstruction.

The ECO stage was started again with that change (33b33c7). Its first round ended its
route with the violation in the same gap, at (156.91, 158.90) um; the clean-up put an M2
obstruction over (156.384, 153.904) - (161.924, 163.922) um and saved the database with
the violating net and the 71 nets near it unrouted. The next session routed them from
469 violations to none in six iterations and removed the obstruction. After the first
round: setup -48.6 ps, hold +2.5 ps (slow) and -4.4 ps (fast), on the round's
extraction. The settling round (767 cells, 2,267 nets routed again, no router violation) gave
-48.3 ps of setup, +3.4 ps (slow) and -2.9 ps (fast) of hold. The buffering round's
detailed route (82 cells, 623 nets) stopped with DRT-1231 on
``u_engine/u_tt/g_entry[7].u_entry/txn_n[6]$_DFF_P_/SE``; the stage saved the
database with the 40 nets around that cell and the round's nets unrouted and ended with
status 3, as 573994d made it do. The next session loaded that database, and its
detailed route reported pins that the nets' guides do not reach ("pin not visited") on
11,786 lines, then 764 connectivity breaks, and ended in a segmentation fault. The
scratch trial of 573994d had injected the stop after a complete route, so it did not
show this. The run ended there; the path stage, the final stage and the top's sign-off
were not run. The saved database (route_resume.odb, read afterwards in a session of its
own) holds 663 signal nets without wires; 387 signal nets have no route guides, but the
detailed route stage's database (9_route.odb) has the same count, so the stop had not
taken them, and the resumed route read the same 598,238 guides as the stopped one. The
resumed route's first iteration stood at 1,105,946 violations at 20%, where the stopped
route's had stood at 451: the wires that the stopped route had left in the database
were not usable by a new session.

The ECO stage's buffering round, resumed
----------------------------------------

The stage now removes every signal wire after a stop with DRT-1231 and saves, and the
next session routes the level again along the round's guides, which the database keeps
(flow/common/eco_route.tcl). A scratch trial on a copy of the bank's ECO database, with
the router's stop injected, ended the first session with status 3 and no signal wire
left; the second session routed 15,810 nets with no violation.

The run above was not started again from its routed database. Its saved database
(route_resume.odb, the round's placement and guides with 663 nets unrouted) had every
remaining signal wire removed by a one-off session, which leaves it as the new script
leaves it, and the ECO stage was then run on it in a new session, as make runs it after
status 3, on 12 threads. Its detailed route took 53 minutes 25 seconds (peak 26.5 GB;
the bank's stages ran beside it for part of that time) and ended with no violation:
665,407 um of wire. After the round, on its extraction: setup -50.8 ps, hold +10.1 ps
(slow) and +2.0 ps (fast).

Path and final stages
---------------------

The path stage's first run on that database drew ``scan_out[13]`` and ``scan_out[15]``
(17 buffers) and sized two buffers for slew; its route ended with no violation, and
the final stage read -0.67 ps of setup on ``scan_out[13]`` and one pin over the slew
limit, ``u_mesh_if/u_tx_dat/_427_/A`` at 340.9 ps against 320: its driver, the QN of the
scan flop ``flit[208]`` (SDFHx2), lies 58 um away over 28.6 fF of wire, and the stage
sized only buffers. On ``scan_out[13]`` the port's BUFx4f took 52 ps, each drawn BUFx12f
33 to 40 ps. The stage now puts a buffer of the level's ``path_eco_drive_buffer``
(BUFx4f, LVT) at a non-buffer driver's pin for the violating load, and gives an output
port's own buffer the path's master. Its second run on the same ECO database added one
drive buffer at (252.8, 286.3) um and resized ``output13662``; 40 cells added or moved,
98 nets routed again, no router violation.

Final stage: setup +0.24 ps at the slow corner (``u_engine/u_tt/g_entry[11].u_entry/acked``,
the CompAck match into a request entry's acknowledge flag; ``g_entry[0]`` +0.40 ps,
``scan_out[13]`` +3.0 ps), hold +17.8 ps (slow) and +7.1 ps (fast), no slew or
capacitance violation.

Sign-off and the project's checks
---------------------------------

Two makes were started side by side on the same build folder after the final stage (the
bank's sign-off, and the top's netlist checks with flat timing). Both ran the bank's
synthesis stamp at once; one removed the other's new stamp, make deleted the stamp and
the bank's netlist, both makes stopped, and a later make (layout figures and the routed
picture) started the bank again from synthesis and ran it to global route before it was
stopped. The bank's routed, ECO and final databases, its GDS and its hand-off views were
not written by it. The dates of the bank's stage results were then set in stage order so
that make would not run them again, and every later make on this build was a single make.

Sign-off, on the final databases and GDS of this build, with the committed
configurations:

- bank (``make bank-signoff``, run again on the restreamed GDS): SIGNOFF PASS, 28 checks;
  setup +14.51 ps, hold +9.152 ps, 19.121 mW, wire 123,861 um.
- top (``signoff run signoff/hnsf_top.toml -j 6 --record --out build/signoff/top-full
  -D bank_views=build/hnsf_bank/handoff``, the command of ``make top-signoff``, started
  after the bank's run had passed): SIGNOFF PASS, 29 checks in 2,340 s. Setup +0.241 ps
  (slow corner, ``u_mesh_if/u_rx_rsp/stored[9]`` to
  ``u_engine/u_tt/g_entry[11].u_entry/acked``), output setup +3.0 ps (``scan_out[13]``),
  hold +17.9 ps (slow) and +7.4 ps (fast, ``mesh_rxdat_flit[82]`` to its input
  register); port skew 46.8 ps against 55.6 ps, 0 of 812 port registers over; no slew or
  capacitance violation; 99.73 mW; static IR drop VDD 1.53%, VDD_SW 1.65%, VSS 1.71%
  against 1.8%; DRC on 193 of 961 windows with no judged marker; wire 665,269 um;
  32,690 timed endpoints.

The project's checks on the same databases: flat timing over both levels passes in both
modes at both corners (func: setup +0.2 ps, hold +17.9 ps slow and +7.4 ps fast; shift:
hold +17.9 ps and +7.4 ps; clock insertion at the slow corner 413.1 to 523.4 ps over
16,599 registers); the top's netlist checks pass (clamps, scan, four-state reset on the
RTL and the netlist, BIST clean, with a fault in each bank and in the line buffer, and
one in each of the 34 SRAMs, power cycle), and so do the bank's on its final netlist;
SLVT share 0% at both levels; the bank's
utilization 53.3%; the top's 78.6%. ``make stage-hashes`` wrote the md5 of each stage's
result (build/stage_hashes.txt).
