release-1.1: a functional ECO on release 1.0's routed top
=========================================================

Release 1.1 changes one behaviour of release 1.0 after its layout was signed off. An
inbound DAT flit that no transaction expects was logged (error kind 4) and its data was
still written into the line buffer at TxnID[5:0]. A line waiting there for its
StashData, MemWrData or CompData then left with the stray beat and no error against its
own transaction (doc/design_review.rst, case 25). The specification now drops that data
(Interface, "Concurrent events"), and the change is carried into the routed top as an
ECO on release 1.0's final database, not as a new run of the flow. The bank is
untouched.

Release 1.0's RTL, scripts and flow are unchanged, so make still builds release 1.0's
final top database, the start. The RTL and bench changes are eco/release-1.1.patch,
which make applies to a copy of the sources (build/eco/src, `make eco-source`).

The fix and its form
--------------------

Every inbound DAT flit still takes the line buffer's write port for its cycle, with the
SRAM's clock-gate enable, address and data as before. Only each SRAM's write enable now
also needs the engine's match, the same signal that logs kind 4 (`lb_wr_expected =
!dat_error`). The match heads the top's worst path (from `u_mesh_if/u_rx_dat/stored[2]`
to `u_engine/u_err/pending[11]`), so the form was chosen to put it in front of the two
write-enable pins and nothing else: the clock gates' enables, the address and data
multiplexers and the read arbitration keep their timing. It adds no register, so the
clock tree and the scan chains stay as they are, and the log and the buffer can never
disagree, since one signal decides both. A view registered a cycle earlier (which
indices expect data) would have taken the match off the path, but it adds 24 registers
to the tree and the chains, and its lag needs a proof that no expected beat is dropped
and that a stray right after a line's last beat is still dropped. It was not built.

The bench
---------

The top bench's ring run now ends with the stray DAT cases of
tests/cases/stray_dat_flit.rst (`+test=stray_dat` runs them alone): strays on a live
index for each beat, strays back to back with an expected line's two beats, and strays
on free indices. The patched bench was built with release 1.0's RTL and run
(`+test=ring +seed=1`):

.. code-block:: text

   ERROR edge 80245: WriteUniqueFullStash of line 0001b5854a2 from cluster 5 TxnID 0: StashData beat 0 differs from the written data
   ERROR edge 80245: stray beat 0 on a stash waiting for StashAccept: StashData TxnID 128 to 14 beat 0 carries the data of the stray flit on index 0, not its own
   ERROR edge 80527: stray beat 0 on a stash waiting for StashDecline: MemWrData TxnID 0 to 32 beat 0 carries the data of the stray flit on index 0, not its own
   ERROR edge 80528: WriteUniqueFullStash of line 0001b5954a0 from cluster 3 TxnID 0: memory written with a value that is not the latest
   ERROR edge 80917: ReadUnique of line 0001b5a54b8 from cluster 9 TxnID 0: CompData beat 0 differs from the snooped data
   ERROR edge 80917: stray beat 0 on a ReadUnique waiting for CompData: CompData TxnID 0 to 9 beat 0 carries the data of the stray flit on index 0, not its own
   BENCH FAIL: 6 errors

With the patched RTL the same run ends BENCH PASS. The bench stops at six errors; a copy
with that limit raised, outside the repository, gave 44 errors on release 1.0: every
live-index case, and every back-to-back case but the two where a stray beat 1 comes
right after the first beat and the real beat 1 then overwrites it. The free-index cases
cannot tell release 1.0 from the fix. On the patched sources `make function-top` gives
bench 16 of 16, coverage 3 of 3 and mutants 2 of 2 items passed. The bank's sources are
unchanged, and so are the transaction table, its bench and the Murphi models, which do
not model the line buffer's contents.

The ECO stage
-------------

`make eco-final` (mk/eco.mk) runs on release 1.0's final database:

#. ORFS synthesis of the patched RTL with the top's own settings
   (build/hnsf_top/eco/1_synth.v, which `files.synth` names). Two runs from different
   folders gave the same netlist.
#. scripts/eco_cones.py compares the start's and the new netlist's cones at every
   endpoint (register, clock-gate and macro inputs, output ports) by simulating both
   with the same 2,048 random patterns at their registers and ports. A structural
   comparison was tried first and flagged 2,010 endpoints, since the synthesis of a
   changed module orders the inputs of unchanged logic differently. It also checks
   that the start database computes the start netlist's function at every data
   endpoint. It found 2 changed endpoints of 15,646, the write enables of the two
   line-buffer SRAMs, and copies their cones from the new netlist (an AO32 and a
   buffer each), joining the database at 7 nets with the same function and leaves.
#. flow/common/functional_eco.tcl reads the start with its parasitics, removes the
   fill, connects the new cones, sweeps the 4 cells that drove the write enables alone,
   places the new cells at the mean of their pins with every start cell locked, feeds a
   far start net through a buffer beside its driver, puts delay on the short branches
   of each new cone until fast-corner hold reaches the level's ECO margin of 12 ps,
   routes the 23 changed nets again and saves the database. The final stage then adds
   fill, writes the netlist, DEF and SDC and extracts.

.. code-block:: text

   endpoints compared: 15646, by 2048 random patterns
   endpoints changed: 2
     u_linebuf/g_sram\[0\].u_sram/u_ram/we_in
     u_linebuf/g_sram\[1\].u_sram/u_ram/we_in
   cells added: 12      (2 AO32x2, 2 BUFx4f, 1 tap buffer, 7 delay buffers)
   cells removed: 4     (u_linebuf/_1495_, _1501_ and the buffers place5769, place5767)
   cells resized: 0
   cells moved: 0
   nets routed again: 23
   router violations: 0

Three runs of the stage were needed. The flow's own reports (slack of the worst path at
each side):

.. list-table::
   :header-rows: 1

   * - run
     - the match taken from
     - new cells
     - final, slow setup
     - final, fast hold
   * - start (release 1.0 built here)
     -
     -
     - +9.6 ps
     - +7.7 ps
   * - eco-1
     - `u_engine/u_err/_205_`, 60 um west of the match's first place, then 220 um east
     - synthesis's sizes, delay buffers at the write-enable pins
     - -193.7 ps at SRAM 1's write enable
     - +7.7 ps
   * - eco-2
     - `u_engine/u_tt/_2370_`, where the match is first there, through a tap buffer
     - synthesis's sizes, delay on the short branches
     - -34.3 ps at SRAM 1's write enable (its AO32x1, RVT, took 127 ps on 11.5 fF)
     - +7.7 ps
   * - eco-3 (release 1.1)
     - the same
     - LVT and the next drive up
     - +9.5 ps
     - +7.7 ps

In eco-1 the cone copy took the first of several database nets with the match's value,
an inverter's output in the error log that the path to the write enables reached after
a detour; eco_cones.py now takes the one fewest logic levels from the registers. Its
delay buffers, put at the pins, also delayed the match, so delay now goes where the
hold path enters the new cone. The new nets have no parasitics until they are routed,
so the stage gives every new cell the LVT flavour and the next drive up rather than
leaving their size to a repair that cannot see their wires. The start cells were made
dont_touch for the repair, which found nothing to do before routing.

The bank
--------

The bank is not part of the ECO: release 1.1 uses the bank databases and views of the
same build (build/hnsf_bank), which the ECO reads and never writes. They are release 1.0's
bank as built on this machine. Their bytes differ from release-1.0-clean's (final
database md5 df92352b... here, 03053f60... there), and the bank's full sign-off run here
passes with setup +19.8 ps and hold +10.2 ps against +19.2 and +10.3 ps there.
Within this build the bank's files were written once, before the ECO (the typical view
and the LEF of the hand-off, which the first top sign-off missed, were written later from
the same final database), and the ECO and release 1.1's sign-off read them unchanged:

.. code-block:: text

   df92352b...  final.odb                      (written 13:02, before the ECO)
   ca27a93a...  final.gds, handoff/hnsf_bank.gds
   fe417827...  handoff/hnsf_bank.lef
   233205b2...  handoff/hnsf_bank_slow.lib
   0bcd59dc...  handoff/hnsf_bank_typical.lib
   8d604e4b...  handoff/hnsf_bank_fast.lib

Builds on different machines
----------------------------

Release 1.0 was built three times from its scripts: release-1.0-clean (an earlier
machine), a serial `make signoff` on another machine, and the base of this release,
a `make -j5 signoff` from an empty folder on this one (15 cores, AMD EPYC). The flow's
own figures of the top (slow setup / slow hold / fast hold):

.. list-table::
   :header-rows: 1

   * - stage
     - release-1.0-clean
     - other machine
     - this machine
   * - clock tree, after repair
     - -3.6 / +23.4 / +11.7 ps, 1,388 hold buffers
     - -3.6 ps, 1,388 hold buffers
     - -3.6 / +23.4 / +11.7 ps, 1,388 hold buffers
   * - global route, after repair
     - -22.9 / +17.2 / +3.9 ps
     - -22.9 / ... / +3.9 ps
     - -20.0 / +22.6 / +6.2 ps
   * - detailed route
     - -32.9 / -8.9 / -12.2 ps
     - -31.5 / ... / -11.5 ps
     - -26.8 / +7.6 / +1.8 ps
   * - repair round 1
     - 774 cells, 2,580 nets
     - 710 cells, 2,473 nets, then DRT-1231 and a clean-up that stalled at 336 violations
     - 662 cells, 2,360 nets, no router violation, no settling round
   * - final
     - +4.8 / +19.1 / +5.5 ps
     - no verdict
     - +9.6 / +22.9 / +7.7 ps

On this machine each stage that was run twice repeated byte for byte at its pinned
thread count: the bank's global route from the same tree database, the bank's detailed
route from the same global-route database (while the top's routing ran beside it, so
under a different load), and the synthesis of the patched top. The router and the other
stages therefore repeat on one machine. Between machines the results part: here at the
top's global route, on the other machine at its detailed route, and the bank's final
database here differs in its bytes from release-1.0-clean's. The machines' inputs were
the same commit's files and the same installed tools, so the difference lies with the
host, not with an input of the project. Which host property moves the results (the
processor, or a stage that reads the core count) was not found: no intermediate
database of the other builds was kept. `make signoff` now ends with
build/stage_hashes.txt, the md5 of every stage's result and the host's processor, so
that the next two builds can be compared stage by stage.

The spread between the two complete builds' sign-off figures of release 1.0: top setup
+4.8 and +10.2 ps, hold +4.5 and +7.7 ps, port skew 42.7 and 29.5 ps, clock slew 39.8
and 38.5 ps, power 99.134 and 99.088 mW; bank setup +19.2 and +19.8 ps, hold +10.3 and
+10.2 ps. A rebuild can therefore move the top's slack by about 6 ps and its port skew by
about 13 ps, against 55.6 ps allowed. Release 1.1 keeps the start's margin (the ECO
adds nothing to the start's worst paths). No figure here is claimed to repeat on another
machine.

The base build here ran `make -j5 signoff` from an empty folder at commit 0758af3, whose
Makefile runs ORFS's synthesis as a serial make (its two-target rule for 1_2_yosys.v and
.sdc had run twice at once). Both synthesis runs passed and both levels were built to
their GDS. The bank's full sign-off run passed. The top's then failed: sign-off reads
the bank's typical Liberty view and its hand-off LEF, which only `make bank-handoff`
built (release-1.0-clean had run it first). top-signoff now depends on the bank's views
at every corner. The base's top sign-off was then run by hand on the same build
(`signoff run signoff/hnsf_top.toml -j 6`, release 1.0's configuration): 28 checks
passed, and record failed only because the failed run's --record had rewritten the
clone's runs/signoff.csv with nine figures missing.

Flat timing
-----------

Flat timing now takes its port budgets' reference registers as sign-off does. A first
session per corner and mode (scripts/flat_reference.tcl) reads the top's final
database with each bank as its Liberty view and the top's parasitics, sources the mode's
SDC and records the registers that `at_mean_arrival` chose; the flat session reads the
mode's SDC with each `[at_mean_arrival CLOCK]` replaced by that register. On the base
build the choices were `u_engine/u_tt/g_entry[14].u_entry/txn_n[5]` (fast, 238.7 ps,
the mean of the top's 6,842 registers) and `.../g_victim[0].u_victim/key_n[19]` (slow,
396.5 ps). Fast-corner hold at the input `mesh_rxdat_flit[61]` was +21.1 ps in the flat
session and +21.1 ps with the top alone, against +32.5 ps with the old flat script. The
kit's clock gates are read without the condition on one falling arc, as sign-off reads
them, since with it no rising edge passes a gate that scan shift holds open and the
shift-mode mean would change.

Sign-off
--------

`make -j5 signoff` on this build (the base's stages up to date, the ECO built by
`make eco-final`) ran both levels' full sign-off runs:

.. code-block:: text

   SIGNOFF PASS hnsf_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL hnsf_top (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
           fail hnsf_bank: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 4 changes

The top's design.json, in the patched copy, named a copy of every RTL file, the bank's
too, so the bank's own run was not of the same RTL files. The copy's design.json now
names the copy only of the files that the patch changes; the top's run was started
again on the same databases.

The top's run, again on the same databases (`make top-signoff`), and the project's own
checks (`make -k -j4 signoff-checks`, then `make ir-maps-top` once the top's run had
written its drop):

.. code-block:: text

   SIGNOFF PASS hnsf_top: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.008883 hold_slack_ns=0.007732 port_skew_ns=0.0296 clock_slew_ps=38.5
            power_mw=99.091 ir_drop_pct=1.71 synth_cells=43990 placed_cells=51644
            cells_added=12 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=59
   pass  flat func slow: setup 13.9 ps, hold 21.9 ps
   pass  flat func fast: setup 190.4 ps, hold 7.7 ps
   pass  flat shift slow: setup 4479.4 ps, hold 21.9 ps
   pass  flat shift fast: setup 4634.4 ps, hold 7.7 ps
   PASS netsim-clamp, netsim-reset-top-rtl, netsim-reset-top-netlist, netsim-scan-top,
        netsim-bist-top-clean, -linebuf, -bank, -each-0-7, -8-15, -16-23, -24-33, netsim-power
   PASS netsim-reset-bank-rtl, netsim-reset-bank-netlist, netsim-scan-bank, netsim-bist-bank
   pass  slvt_share 0.0% of 51644 cells; utilization (bank) 53.3%
   ir_map: VDD 1.104%, VDD_SW 1.648%, VSS 1.710% of 0.7 V

Sign-off counts 59 nets routed differently from the start, where the stage routed 23
again: the router also moved wires of neighbouring nets. The gate-level benches include
the ring run with the stray DAT cases on the patched netlist.

Fast-corner hold at the input `mesh_rxdat_flit[61]`: both sign-off and flat timing take
`u_ring_cdc/u_status/payload[67]` as the clock's reference register at the fast corner.
Flat timing gives +21.14 ps; sign-off's own fast-corner session, run again with one
`report_checks` from that port added (its facts file written elsewhere), gives +21.11 ps.

Release 1.1 is commit cc98a51, which holds the record of these runs. The release runs
on the same databases, against that record:

.. code-block:: text

   signoff run signoff/hnsf_top.toml --release -j 8 --out build/signoff/top-release -D bank_views=build/hnsf_bank/handoff
   SIGNOFF PASS hnsf_top: 31 passed; not applicable: antenna, rebuilt, faults
   signoff run signoff/hnsf_bank.toml --release -j 4 --out build/signoff/bank-release
   SIGNOFF PASS hnsf_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not run: a `make signoff` of release 1.1 from an empty folder in one run (the base's
stages came from the earlier `make -j5 signoff` of 0758af3 in the same folder), and
`make handoff` on release 1.1's databases.
