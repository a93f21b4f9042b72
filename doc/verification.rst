.. ============================================================================
.. verification.rst: testbench, cases, mutants and known gaps
.. ============================================================================

===============================
isiro-vse verification
===============================

1 Approach
==========

The engine is verified against a bit-exact reference model written in Python
from the interface specification (model/isiro_vse_model.py). The model's
generator (model/generate_cases.py) writes graphs, vectors, tables, queries and
the expected result beats into tests/cases/ with fixed seeds. The self-checking
testbench (tb/isiro_vse_tb.sv) was written from the specification, without the
RTL's internals. It programs the engine over the ring, sends the query frames,
serves the AXI reads from the case's memory image and checks every result beat
bit-exact. It needs no model at run time.

The model has its own unit tests (model/test_model.py) with hand-worked values,
and one test that recomputes every committed case from its files.

2 Testbench runs
================

The top-level testbench has twelve runs, listed in design.json. The table below
gives what each one adds. Every run also checks the AXI rules (arlen 3,
128-byte aligned addresses, the ID of each request, arvalid held until arready,
at most one neighbor list and 32 vectors outstanding), the reset behaviour of
every port and the pass-through latency on every cycle.

=== ================================================ =====================================================
Run Plusargs (abridged)                              Covers
=== ================================================ =====================================================
1   test=workload case=workload,throughput           sustained workload with whole bursts, FIGURE
                                                     vector_cycles over the hops whose requests name
                                                     the first n words of their list (n = 1 to 32,
                                                     case throughput), FIGURE passthrough_latency
2   case=basic,high_ids,id_ties order=shuffle        out-of-order returns, bases above 4 GiB, address wrap,
    slow_ring_ns=100                                 ID ties, a ring clock of 10 MHz during the searches
3   case=basic,errors order=interleave               beat-interleaved returns against the 3n + 1 bound
4   case=collisions,ties,saturation stall=1          hash collisions, ties, saturation, random back-pressure
5   case=errors,frames,small_beam stall=1            AXI errors, rejected frames, beams that never fill,
                                                     all-visited hops, hop limits 0 and 1
6   case=table_writes stall=1                        table writes during loads, BUSY retries
7   test=core_reset case=basic                       core reset at query beats 1, 16 and 32 and result
                                                     beats 1, 9 and 16, an access in the first cycle after
8   test=ring_reset case=basic                       ring reset at each byte position of a packet, read-back
9   test=registers case=basic                        every register, reset values, BAD_ADDRESS, STATUS,
                                                     several engine indices
10  test=core_reset case=errors                      core reset with AXI errors outstanding
11  case=small_beam,frames,ties,id_ties order=fifo   in-order returns at short latency with stalls
12  case=saturation,high_ids,collisions interleave   interleaved returns on the corner cases
=== ================================================ =====================================================

Two extra benches complete the set. tb/ring_chain_tb.sv chains eight ring
nodes and writes and reads each engine while checking that the other seven are
unchanged. tb/score_pipeline_tb.sv drives the multiply array and beam unit
together at BEAM_WIDTH 24, with a hop unit beside them. It checks each score
against the arithmetic of the interface specification, keeps a reference beam
and checks every insertion, and prints FIGURE score_latency (7). It expects the
retire and the insertion exactly one cycle after a score leaves S4. Two of its
runs are random, and eight are directed at the two-stage insertion of
specification section 7, each placing its events at the tightest spacing that
the rules allow and failing if it did not reach that spacing. Three more runs
drive the design review cases DR-18 to DR-20. Each prints a COVER line with the
number of times its case occurred and fails when that number is zero.

========================= =====================================================================
Case                      What it drives
========================= =====================================================================
key_parts                 keys 4 cycles apart that differ in one 8-bit slice only, and keys
                          that win in one slice while every lower slice loses
key_bits                  for each of the 56 key bits, the two neighbouring keys across it
                          and a key that differs in that bit alone
signs                     -1, 0, +1, +-2^24, both saturation limits, ties decided by ID
order                     each score above, below or equal to the one before, up to a full
                          beam, then drops and top inserts
full_empty                an empty beam read back, a fill at 4-cycle spacing, the full-beam
                          cases, a clear and one insert
clear                     beam_clear in the first cycle after a retire and in the last cycle
                          before the next compare
expand                    an expansion request in the first cycle after a retire
results                   result_start in the first cycle after a retire, with the last beat
                          held so the next compare lands in the result_done cycle
equal_keys                a key equal to a stored one (the same ID twice) right behind its
                          twin, then at the end, in the middle and at the top of a full beam
                          whose entries are all expanded (DR-20, COVER dr20_equal_key 6)
reset_insert              a four-cycle core reset whose first cycle is a score's S5, and one
                          whose first cycle is its S6, with the next vector in the array
                          (DR-19, COVER dr19_reset_s5 1 and dr19_reset_s6 1)
retire_discard            the hop unit drives the beam for two searches, with retires by
                          score and by discard in one cycle three times, once as the last
                          retire of a hop (DR-18, COVER dr18_retire_discard 3)
========================= =====================================================================

Every directed case ends by reading the whole beam back through the result
stream and an expansion of every entry. The three design review runs check
their outcome as well. In retire_discard the retires of each hop must equal its
requests and the hop must end two cycles after its last retire. In
reset_insert no compare or retire may follow the reset edge and the beam must
read back empty. In equal_keys the equal key must rank below its twin and
drop off a full beam. Each cover check was seen to fail on a copy of the RTL
that breaks its rule: a hop counter that counts one retire a cycle, an insert
flag without its reset, and an equal key ranked above its twin.

A further case, overlap, drives each forbidden overlap and always fails. The
overlaps are a clear, an expansion or a result stream with a score in S5 or
S6, scores one, two and three cycles apart, and copies that disagree. It also
drives two scores four cycles apart, which is allowed. scripts/check_overlap.sh
builds the bench with Verilator as sign-off does and runs this case. It passes
only when each overlap is reported by exactly the assertions listed for it and
no assertion fires on the allowed spacing. It runs in make test, and its
output at commit ab1b21c was:

::

    overlap scores_1        insert_one_at_a_time               ok
    overlap scores_2        insert_one_at_a_time               ok
    overlap scores_3        insert_one_at_a_time               ok
    overlap scores_4        -                                  ok
    overlap copies          copies_agree,insert_copies_agree   ok
    OVERLAP PASS

The assertion insert_one_at_a_time checks the specification's four-cycle
spacing with ``$past``. Icarus has no ``$past``, so the four-state reset run
(Icarus) checks the one-cycle spacing only. Synthesis ignores the assertions,
and the synthesized netlist of this RTL is byte-identical to that of the
frozen RTL.

3 Mutants and coverage
======================

signoff's mutants and coverage checks run on every landing. The whole sign-off
of run 16 (RTL of commit ab1b21c) caught 93.3% of the mutants over all modules
(28 of 30) and 90.0% of those in control logic (18 of 20), with 99.2% of lines
and 98.5% of branches covered.

Four survivors change no port behaviour in any reachable state, so no test can
catch them. The table below gives each one and the reason.

======================================= ==================================================================
Survivor                                Reason it cannot be seen at the ports
======================================= ==================================================================
multiply_array copy_valid loses its     It loads accumulate_done, which the first reset edge clears, and
reset                                   every reader gives the reset priority. At power-up the rst_n
                                        synchronizer can raise core_rst for one cycle before the reset
                                        proper. The value then reaches insert_copy of the beam unit, which
                                        the reset proper clears.
ring_node cfg_vector_base loses its     It reaches axi_araddr only in a search, and a search starts only
core reset                              after snapshot_done, whose setting edge also loads the register.
beam_unit result_done loses its reset   It can be 1 only after a reset edge, and its readers give the reset
                                        priority. After the power-up pulse of core_rst it reaches
                                        stream_active and status_query_count of the hop unit, which the
                                        reset proper clears.
vector_buffer read_beat resets to 2     While no read is active it reaches only the SRAM address with the
                                        read enable low and beat_index without beat_valid, and the first
                                        read loads it with 0.
======================================= ==================================================================

Each reason is proved by scripts/prove_mutants.sh (``make formal``, part of
``make test``). The script builds every survivor from the RTL by the exact
edit in formal/mutants.toml, which must match once. It then proves with
SymbiYosys that a miter of the design and the mutant never shows a difference
at the ports. The miter is the whole block, so no argument about the other
units is needed. Both copies start from one arbitrary power-up state with
rst_n and ring_rst_n low, and share every input. Later resets are free, but
each is held low for at least four edges of its own clock, as section 2.1 of
the interface specification requires. The two clocks tick independently, and a
clock gate is modelled as the enable that its latch passes at the edge. All 13
output ports are compared in every cycle, and scan_en is free.

The SRAM macros are black boxes. Their read data is a free value shared by both
copies, and the miter checks instead that both copies drive each macro's
enables identically at every edge, and its addresses and write data
identically whenever it is enabled. Equal contents and equal accesses give
equal read data, so this covers the models in sim/macros and keeps 73,728
storage bits per copy out of the proof.

For each survivor, formal/mutants.toml names the registers that may differ and
the values under which they may, which is the reason given above. The proof
checks that claim in every cycle along with the ports. Outside the condition
the mutant's readers are given the design's value, which changes nothing while
the claim holds and lets signal correspondence merge the rest of the two
copies. Signal correspondence is followed by PDR, so each proof is unbounded.
The results at two threads are listed below.

========================== ============================================================= ======
Mutant                     Registers that may differ, and while                          Result
========================== ============================================================= ======
copy_valid_reset_lost      g_score[0].copy_valid while core_rst is high now or at the    PROVED
                           next edge, insert_copy[0] while core_rst is high
cfg_vector_base_reset_lost cfg_vector_base while snapshot_done is 0, the hop unit is     PROVED
                           idle and select_valid is 0
result_done_reset_lost     result_done while core_rst is high now or at the next edge,   PROVED
                           stream_active and status_query_count while core_rst is high
read_beat_reset_2          read_beat while read_active is 0, beat_index while            PROVED
                           beat_valid is 0
========================== ============================================================= ======

The four proofs took 92 to 198 s each and 5 minutes together. The script was
seen to fail on a caught mutant, the hop-count compare of ring_node
forward_byte stuck at 1 (formal/observable.toml), for which it returned a
counterexample with a hop byte forwarded differently in the second cycle. The
proofs cover the RTL with zero-delay semantics and without the RTL
assertions. They model no synchronizer metastability and were not run on the
netlists.

4 Own checks
============

The targets that signoff does not measure are held by the project's own
scripts in scripts/. Each prints PASS or FAIL as its last line and exits 1 on a
miss and 2 when it cannot run, for example on a missing file or names that
match nothing. scripts/run_check.sh lets a miss through only while
signoff/pending lists its key. Each check was seen to fail on the bad input
below.

========================== ================================================================
Check                      Bad input on which it failed
========================== ================================================================
check_fanout.tcl           synthesized netlist and placed database of run 02, with 77 and
                           79 flops over 32 loads
check_slvt.tcl             a copy of a placed database with 15,000 cells swapped to SLVT
                           (48.8%)
check_stage_balance.tcl    the placed databases of runs 02 and 03 (290 and 235 ps of
                           spread), which are real misses
check_floorplan.py         a placement with a 1 um macro halo, which left 3,424 cells
                           inside the keep-outs, and a copy of a placed database with
                           one spare-cell cluster deleted (119 free points beyond 15 um
                           of an inverter, among ten failures)
check_supply.tcl           the placed database of run 02, whose placement buffers had no
                           supply connection (6,690 pins)
check_reset_x.sh           a copy of the RTL without the reset of result_valid, and the
                           RTL before DR-13 was fixed (query_ready unknown after reset)
check_scan_shift.sh        copies of a placed database with one chain link cut, and with
                           one clock gate's test enable tied low
check-ir-sources (make)    a copy of signoff/isiro_vse.sources.toml with one feed point
                           moved by 40 nm
check_overlap.sh           a copy of the RTL without result_one_stream, the RTL whose
                           insert_one_at_a_time rejected only scores one cycle apart, and
                           a copy that also rejected scores four cycles apart
prove_mutants.sh           a caught mutant (formal/observable.toml), which gave FAILED
                           with a counterexample
check_scan_capture.sh      a copy of the final database with two neighbouring flops of
                           chain 5 swapped by their scan inputs, which the shift
                           simulation passes, and a copy with one chain flop renamed
report_risks.tcl           a database name that does not exist, a copy with the weight
                           register pattern changed to one that matches nothing, a
                           corrupt SPEF, and the unrouted database of the clock tree
                           stage (each exit 2, "cannot run")
check_ndr_spacing.py       release 1.2's changed nets, a real miss (11 approaches), and a
                           start database without rules, a copy of release 1.1's final
                           database with the rules taken off its 274 nets (exit 2). The
                           survey failed on a missing database, a file that is not a
                           database and that copy (each exit 2, "cannot run"), and on a
                           constructed database with one ruled M2 clock wire 0.018 um
                           from a VSS rail and 0.027 um from a signal wire (2
                           approaches, exit 1). With both moved to 0.036 um it passed
compare_markers.py         the hand-written reports of tests/cases/markers (make
                           eco-test): one marker added to the ECO's report (exit 1), a
                           line that is not a marker and a log of eco/router_check.tcl
                           without its closing line (each exit 2, "cannot run")
check_vector_fit.sh        hop times of 4.25n + 80 cycles for n = 1 to 32, on which the
                           bench's vector_cycles measurement gives 4.250 and fails (make
                           vector-fit, which also needs 4.000 and a pass on 4n + 80)
========================== ================================================================

The fanout, SLVT share, stage balance, floorplan and scan shift scripts also
run on the final database (`make -f flow/flow.mk checks-final`), the stage
balance there on the extracted SPEF with the functional SDC, and the floorplan
check there counts the spare cells again after repair, fill and the ECO stage.

The scan capture simulation (scripts/check_scan_capture.sh, in checks-final)
loads random states into all 17 chains of the final netlist and applies one
capture edge on each clock with scan_en low and random inputs, with both
resets high. It then unloads the chains and compares every bit with the RTL,
which starts from the same state and SRAM contents and sees the same inputs
and edges. Chain positions are mapped to RTL register bits by the flops'
instance names. The re-encoded hop state machine, merged memory rows, and
registers that synthesis merged or tied are accounted for, and a scan flop
that cannot be mapped fails the check. Loads and unloads follow the chain
order of the placed database, so a chain reordered after stitching fails. The
check also compares the outputs and the SRAM contents after capture. On the
final databases of runs 12 and 16 it compared 79,144 chain bits, 3,360 port
bits and 593,152 SRAM bits over 8 states with no mismatch, and the captures
changed 28,953 bits. Its seed is fixed, so both runs drew the same states. report_risks.tcl is a report
for the specification's section 12, not a check with a limit.

The survey mode of check_ndr_spacing.py (``--survey``) measures every wire
of the clock nets that carry a rule against every other metal shape:
supply wires and vias, cell and port pins, cell obstructions and the wires
of other nets. ``make -f eco/eco.mk clock-rule-report`` runs it on release
1.1's final database and writes the table to
build/flow/reports/asap7/isiro_vse/eco/clock_rule.txt. Release 1.1 is frozen
and its approaches are known (integration notes section 4.4), so the target
passes once the table is written and fails only when the survey cannot run.
It is not part of checks-eco.

5 Release 1.2
=============

Release 1.2 is verified on the patched copy of the RTL, model, cases and
benches (eco/rejected_flag.patch), which `make -f eco/eco.mk eco-source`
writes to build/eco/source and eco/design.json names. `make test` runs its
model tests, holds its cases to the patched generator and runs its twelve
bench runs through sign-off (`make eco-test`).

The model tests add RejectedFlagTest: a rejected frame gives bits 25 and 27
on all 16 beats and nothing else, an entry-vector AXI error gives bit 25
alone, and a normal and a hop-limit query leave bit 27 clear. Of the cases,
only frames/expected.hex changes, on the 64 beats of its four rejected frames.

The top-level bench checks bit 27 on every beat against the model, and on its
own against the frame length that it sent, with bits 31:28 zero. Its run 5
adds the test ``rejected`` after the search test: a rejected frame from idle,
a hop-limit query followed by a rejected frame whose load waits while the
first stream is held, the reverse order, an entry-vector error and a rejected
frame in both orders, held and unheld, and core resets after 0, 1, 2 and 15
beats of a rejected stream, each followed by a good query in the first cycle
after the reset and a rejected frame. From the end of every core reset until
the next stream's first beat, the bench requires result_data to read 0
(interface section 7.1). The score pipeline bench adds ``+case=rejected``,
which starts 21 streams with and without beam_clear over all flag pairs and
puts a core reset into a rejected stream.

Sign-off's mutants drew no mutant on the new lines, so four were made by hand
in copies of the patched RTL: bit 27 loaded from result_error, never cleared,
stuck at 0, and without its core reset. Each fails at least one run of the
two benches. The last one survived the first version of the benches, because
bit 27 reloads at every stream start, and was caught once the bench checked
result_data after a reset. On the patched RTL coverage is 99.2% of lines and
98.5% of branches, and the mutant score 93.3% (28 of 30) and 90.0% of control
(18 of 20), the same four survivors as release 1.1's. Their formal proofs
(section 3) were run on the frozen RTL only.

The own checks of section 4 read a description of the ECO that the ECO stage
writes (its used spares, the new flop, its scan mux, the flop it follows on
its chain and its shift polarity). With it, the shift trace passes the named
mux to the named flop, the capture check inserts the flop after the named one
in the placed database's chain order and simulates the patched RTL, and the
floorplan check exempts exactly the named spares and measures the reach over
the others. Without the description the three checks give the same output as
before on the frozen databases. Each failed on the ECO's connections made on
a copy of the clock-tree database, without the description, with a wrong
chain link and with one used spare left out.

After a metal ECO the floorplan check reports the reach of the unused
spares with the clusters used and does not fail on it (specification section
9.5, DR-27). On run 21's ECO database it passes and reports 22.4 um near
(157.6, 99.6) with cluster r8c7 used. It still failed on that database with
a description that also names the unused spare_r1c1_nand2_0 (still tied and
open) and with one that leaves out the used spare_r8c7_buf_0 (its input not
tied, its output driving result_data[27]). On run 21's rebuild of release
1.1, without a description, it gives the same output as before the change.

In run 21, the clean build of release 1.2's commit, the ECO's sign-off passed
bench, coverage, mutants, gatesim, rtl and equiv on the patched sources, and
the shift check (chain 11 with 598 flops) and the capture check (no mismatch)
passed on its database. The held route of run 22 and its splice script were
taken out of the tree after commit 92875f4.

The strip route of release 1.2.1 stops on a bad input. eco/rule_strips.py
stopped with "the design has routing obstructions already" on its own output
given as input, and its marker reading stops on any line of the router's
report that it cannot parse. In run 23 its strips were checked by the
router's own check (eco/strip_check.tcl) before the route, and the route is
accepted only when the router ends with no violation and the spacing check
(ndr_spacing_eco) passes.

6 Known gaps
============

The gaps below were found while writing and running the tests and are not
closed.

- The model and the expected results come from one reading of the
  specification. A misreading shared with the RTL would not be seen.
- A ring write racing a query's first beat, and a table write that reaches the
  core with the first beat, are not exercised (their outcome is free by the
  specification).
- A second core reset soon after a first, with a TABLE_DATA write in the
  ring cycles after the second fall, is not exercised. The bench's core
  resets are single, so no test of the project checks the six ring cycles
  that interface specification section 5.4 gives for a core reset to be seen
  by the ring domain; that figure rests on the report and echo handshake of
  the ring node and on a measurement not kept in the project.
- The ring reset test cuts packets whose target is the engine under test or
  a node downstream of it, never a target upstream of the resetting engine,
  so a cut packet that such a target has already executed (integration
  notes, section 8) is not exercised.
- STATUS.BUSY is checked only during a search, and QUERY_COUNT is not run to
  its wrap at 2^16.
- The mutant on snapshot_done is caught only with the ring clock slowed to
  10 MHz, which the block supports but the specification does not name.
- A result_start in the S6 cycle is flagged by no assertion, because
  result_busy is still low then. It is harmless, as the first beat loads after
  the write.
- The directed cases clear and expand run with the next vector already in
  the array, which is tighter than the engine as a whole can produce, and
  key_parts reuses one ID with different scores, which the visited bitmap
  prevents in a search. Entries below rank 16 are seen by ID only, through
  the expansion order. The bench relies on the beam unit's handshake timing
  (expand_done two cycles after the request), which section 7 now gives.
- DR-18 and DR-19 are shown in the score pipeline bench, where the bench
  drives the discards instead of the vector buffer. The top-level bench cannot
  see S5 or S6 at the ports, so no top-level run is shown to reach either
  case.
- An equal key placed above its twin instead of below can be told apart only
  at the end of a full beam, where it would drop the expanded copy. Elsewhere
  the two placements read back alike.
- The four-state reset simulation (scripts/check_reset_x.sh) runs on the RTL,
  where Icarus takes the else branch of an if whose condition is unknown and
  so can hide unknowns that a gate-level run would show. It covers one
  power-up with both resets overlapping and one query.
- The scan simulations are zero-delay and two-state. Capture is checked on 8
  random states with inputs that are random but not protocol-legal beyond the
  resets, and 70 RTL bits that no scan flop holds are left free. A chain order
  that is wrong at stitching itself is not detected, because the placed
  database is the only reference.
- No ATPG tool is installed, so no scan pattern set and no fault coverage
  exist.
- The capture check of release 1.2 takes its chain order from the placed
  database of release 1.1 and the chain link from the ECO's own description,
  so a link that the description and the ECO both get wrong in the same way
  is not detected.
