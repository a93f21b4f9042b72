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
1   test=workload case=workload                      sustained workload with whole bursts, FIGURE
                                                     vector_cycles and passthrough_latency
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

Two extra benches complete the set. tb/ring_chain_tb.sv chains eight ring nodes
and writes and reads each engine while checking that the other seven are
unchanged. tb/score_pipeline_tb.sv drives the multiply array and beam unit
together at BEAM_WIDTH 24, checks each score against the arithmetic of the
interface specification, keeps a reference beam and checks every insertion,
and prints FIGURE score_latency (7). It expects the retire and the insertion
exactly one cycle after a score leaves S4. Two of its runs are random, and
eight are directed at the two-stage insertion of specification section 7,
each placing its events at the tightest spacing that the rules allow and
failing if it did not reach that spacing.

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
========================= =====================================================================

Every directed case ends by reading the whole beam back through the result
stream and an expansion of every entry. A further case, overlap, drives each
forbidden overlap (a clear, an expansion or a result stream with a score in S5
or S6, two scores one cycle apart, copies that disagree) and always fails. It
is run by hand, not in the committed runs, to show the beam unit's eight
assertions firing: all eight fired in its run at the RTL of this change.

3 Mutants and coverage
======================

signoff's mutants and coverage checks run on every landing. The whole sign-off
of run 12 (RTL of commit 301c903) caught 93.3% of the mutants over all modules
(28 of 30) and 90.0% of those in control logic (18 of 20), with 99.2% of lines
and 98.5% of branches covered.

Four survivors change no port behaviour in any reachable state, and no test can
catch them. They are listed below with the reason.

======================================= ==================================================================
Survivor                                Reason it cannot be seen at the ports
======================================= ==================================================================
multiply_array copy_valid loses its     It loads accumulate_done, which is reset at the first reset edge,
reset                                   so it is 0 from the second edge on. The reset lasts at least four
                                        cycles, and every reader gives the reset priority.
ring_node cfg_vector_base loses its     It reaches axi_araddr only in a search, and a search starts only
core reset                              after snapshot_done, whose setting edge also loads the register.
beam_unit result_done loses its reset   It can be 1 only in the cycle after the first reset edge, and its
                                        readers give the reset priority.
vector_buffer read_beat resets to 2     While no read is active it reaches only the SRAM address with the
                                        read enable low and beat_index without beat_valid, and the first
                                        read loads it with 0.
======================================= ==================================================================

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
                           inside the keep-outs
check_supply.tcl           the placed database of run 02, whose placement buffers had no
                           supply connection (6,690 pins)
check_reset_x.sh           a copy of the RTL without the reset of result_valid, and the
                           RTL before DR-13 was fixed (query_ready unknown after reset)
check_scan_shift.sh        copies of a placed database with one chain link cut, and with
                           one clock gate's test enable tied low
check-ir-sources (make)    a copy of signoff/isiro_vse.sources.toml with one feed point
                           moved by 40 nm
report_risks.tcl           a database name that does not exist, a copy with the weight
                           register pattern changed to one that matches nothing, a
                           corrupt SPEF, and the unrouted database of the clock tree
                           stage (each exit 2, "cannot run")
========================== ================================================================

The fanout, SLVT share, stage balance and scan shift scripts also run on the
final database (`make -f flow/flow.mk checks-final`), the stage balance there
on the extracted SPEF with the functional SDC. report_risks.tcl is a report
for the specification's section 12, not a check with a limit.

5 Known gaps
============

The gaps below were found while writing and running the tests and are not
closed.

- The model and the expected results come from one reading of the
  specification. A misreading shared with the RTL would not be seen.
- A ring write racing a query's first beat, and a table write that reaches the
  core with the first beat, are not exercised (their outcome is free by the
  specification).
- STATUS.BUSY is checked only during a search, and QUERY_COUNT is not run to
  its wrap at 2^16.
- The mutant on snapshot_done is caught only with the ring clock slowed to
  10 MHz, which the block supports but the specification does not name.
- The beam unit's assertion insert_one_at_a_time rejects only scores one
  cycle apart, while the specification's minimum is four. The score pipeline
  bench checks the four. A result_start in the S6 cycle is flagged by no
  assertion, because result_busy is still low then. It is harmless, as the
  first beat loads after the write.
- The directed cases clear and expand run with the next vector already in
  the array, which is tighter than the engine as a whole can produce, and
  key_parts reuses one ID with different scores, which the visited bitmap
  prevents in a search. Entries below rank 16 are seen by ID only, through
  the expansion order. The bench relies on the beam unit's handshake timing
  (expand_done two cycles after the request), which section 7 now gives.
- A score retire and an error discard in one cycle (DR-18), and a core reset
  with a score in S5 or S6 (DR-19), are not shown to occur in any run.
- The four-state reset simulation (scripts/check_reset_x.sh) runs on the RTL,
  where Icarus takes the else branch of an if whose condition is unknown and
  so can hide unknowns that a gate-level run would show. It covers one
  power-up with both resets overlapping and one query.
- The scan shift simulation (scripts/check_scan_shift.sh) runs zero-delay and
  two-state on the placed and the final netlist and takes each chain's length
  from the database, so a chain stitched consistently in the wrong order still
  passes. Capture mode is not simulated, and no ATPG has been run.
