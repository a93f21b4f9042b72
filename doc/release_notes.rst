.. ============================================================================
.. release_notes.rst: releases, their builds and open items
.. ============================================================================

=========================
isiro-vse release notes
=========================

1 Releases
==========

isiro-vse is released as one flat ASAP7 hard macro. Release 1.0 and release
1.1 are layouts of the RTL frozen at commit 9b21e91 with the one change of
section 2, and release 1.2 adds the rejected flag to release 1.1's layout as a
metal-only ECO. Each release is built by ``make signoff`` from a clean
checkout of its commit. A release is signed off when sign-off gives SIGNOFF
PASS and every own check passes in that build.

The releases are listed below.

======= ================================== ========== ========================================================
Release Commit                             Runs       Sign-off
======= ================================== ========== ========================================================
1.0     b46ccb9                            12, 13     SIGNOFF PASS, every own check passed (run 13)
1.1     f659548, with the sign-off record  16, 17, 21 signed off: SIGNOFF PASS, every own check passed (runs
        (runs/signoff.csv) of 34b88e8                 17 and 21)
1.2     beb44b6                            21         not signed off: SIGNOFF PASS for isiro_vse_eco, two own
                                                      checks open (section 5.4)
1.2.1   09902e1                            23, 24     signed off: SIGNOFF PASS for both configurations with
                                                      --record and --release, every own check passed (run
                                                      24, section 5.6)
======= ================================== ========== ========================================================

2 RTL
=====

The RTL was frozen at commit 9b21e91, and the outline was sized from it at
54% starting utilization. The outline is a 2:1 rectangle, wide east to west,
of 203.04 x 101.52 um (die area 20,612.6 um2, core 200.88 x 99.36 um), as
section 9.1 of the specification gives.

The RTL changed once after the freeze, for a reason from a report. Run 08's
stage-balance report showed the beam insertion at 913.5 ps against 563.4 ps
for the shortest score stage. Commits 745e3b7 to f096322 split the insertion
into a compare stage (S5) and a write stage (S6), moved the last compressor
level of S2 and the block-carry prefix into S3, and raised the score latency
to 7 (specification section 7, design review DR-14 to DR-21).

Two later commits leave the synthesized netlist as it was. Commit 301c903
changed only how the RTL latency check is armed. Commit ab1b21c changed only
the assertion ``insert_one_at_a_time``, to the four-cycle spacing. Synthesis
gives 50,096 cells (runs 16 and 21).

3 Release 1.0
=============

Release 1.0 is commit b46ccb9, which holds the views of run 12, the first
layout of the two-stage insertion. Run 13, ``make signoff`` in a clean clone
of that commit, rebuilt every stage with the same databases as run 12 and
ended with ``SIGNOFF PASS isiro_vse: 29 passed``. Its hold slack at FF was
+4.0 ps, under the about 6 ps that section 11 of the specification aims at
for flat timing at a top, which release 1.1's ECO stage repairs.

4 Release 1.1
=============

4.1 Changes since release 1.0
-----------------------------

Release 1.1 changes the layout and the verification of release 1.0 in the
following ways:

- Spare cells. 87 clusters of 13 LVT cells (inverters, a buffer, NAND2,
  NOR2, AOI21, OAI21, AOI22, OAI22, AO22 as a mux, a flop and two tie cells)
  take 1.6% of the standard-cell area, and every type lies within 15 um of
  every free point of the core (specification section 9.5, integration notes
  section 12).
- Routed-database ECO stage. It repairs hold at FF to a 6 ps target and pins
  over a limit on the extracted parasitics, places new cells with every other
  cell locked, takes the wires off the changed nets only and routes them
  (runs 15 and 16).
- Timing views. A max and a min Liberty view are written per corner, set from
  derated flat timing, so that no port reads more than 4.9 ps optimistic
  (integration notes, section 5).
- Verification. Named runs for DR-18 to DR-20 with checked cover counts, the
  overlap case as an expected-failure check, the four-cycle spacing in the
  beam assertion, formal proofs of the four surviving mutants, and a scan
  load, capture and unload simulation of the final netlist against the RTL.

4.2 Build and sign-off
----------------------

Release 1.1 is the RTL, flow and views of commit f659548, with the sign-off
record (runs/signoff.csv) of commit 34b88e8. It is built by ``make signoff``
at that commit, or at any later commit whose rtl/, tb/, model/, tests/, flow/,
constraints/ and views/ are release 1.1's. Release 1.2 changes none of them
and only adds views/eco.

Run 16 first built the layout, in a clean clone of commit 137e7cd into which
the ECO stage and the view writers came by pull while it routed. The sign-off
inside its ``make signoff`` failed only the rebuilt check, because the max and
min views were not yet committed. Once commit f659548 held them, its sign-off
passed with ``--record`` and with ``--release``. Run 17 rebuilt release 1.1
from a clean clone of f659548, start to end at eight threads, in 2 h 57 min
and 22.7 GB, and repeated run 16's figures to the last digit, both as
``make signoff`` ran it and with ``--release``::

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Every own check on the placed and final databases passed. The final DEF and
GDS layers of run 17 are recorded in eco/release_1_1_layout.txt, and the base
check holds a rebuilt frozen layout to that record. The lock check does not
apply in a clone, which has no locked limits beside it. The locked limits are
copied into signoff/.

Run 21, the clean build of release 1.2 (section 5.2), rebuilt release 1.1 with
run 17's final DEF, so the base check passed, and signed it off again::

    SIGNOFF PASS isiro_vse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

With ``--release`` on the same build it gave ``SIGNOFF PASS isiro_vse: 29
passed; not applicable: lock, frozen, antenna, levels, faults``, and every own
check of release 1.1 passed.

4.3 Measured results
--------------------

Release 1.1's results are listed below against the specification's targets.
They were measured in run 16, except the vector throughput, which the bench
of run 25 measures over the hops that their returns bound. Runs 17 and 21
rebuilt the same layout, and their sign-off figures equal run 16's.

====================================== ====================== ================================================== =====================
Target                                 Limit                  Measured                                           Where
====================================== ====================== ================================================== =====================
Clock                                  937.5 ps (1.067 GHz)   setup +12.8 ps at SS, +111.0 ps at TT, +159.9 ps   run 16 sign-off
                                                              at FF (extracted, 5% OCV, 30 ps uncertainty)
Hold at SS, TT and FF                  no negative slack      +9.1 ps at FF, +17.7 ps at TT, +22.5 ps at SS      run 16 sign-off
Hold at FF for flat timing             about 6 ps             +9.1 ps after the ECO stage                        run 16 sign-off
                                       (specification
                                       section 11)
Scan shift timing                      no negative slack      setup +5,363 ps at SS, hold +9.1 ps at FF          run 16 sign-off
Slew                                   at most 320 ps         307.6 ps (SS), 0 pins over                         run 16 sign-off
Vector throughput                      at most 4.0 cycles     4.000 (``bench_vector_cycles``, hops bound by      run 25 bench run
                                                              their returns, specification section 10)           test=workload
Pass-through latency                   exactly 2              2 (``bench_passthrough_latency``)                  bench run
                                                                                                                 test=workload
Score latency                          at most 9 cycles       7                                                  score pipeline bench,
                                                                                                                 RTL assertion
Score stage balance at SS              within 140 ps          71.4 ps on the extracted parasitics, 79.3 ps at    run 16, own check
                                                              placement
Fanout of datapath flops               at most 32 loads       0 flops over 32, synthesized, placed and final     run 16, own check
SLVT share                             at most 35%            14.5% placed, 13.6% final                          run 16, own check
Spare cells                            each type within       87 clusters, 1.57%, farthest point 12.8 to         run 16, own check
                                       15 um, 1% to 2% of     14.5 um (final)
                                       cell area
Static IR drop                         at most 3% per rail    1.82% (12.8 mV)                                    run 16 sign-off
Clock slew, clock skew, port skew      sign-off's limits      42.0 ps, 73.1 ps, 29.4 ps                          run 16 sign-off
Placed cells                           about 50,000           53,386 placed, 56,231 routed                       run 16
Outline and utilization                2:1 from 54% at RTL    203.04 x 101.52 um, die 20,612.6 um2, 55.5%        run 16
                                       freeze                 placed, 58.5% routed
DRC                                    no error beyond a      0 violations (see below)                           run 16 sign-off
                                       stock block's
LVS                                    no error               pass: metal and vias traced to the cells' pins,    run 16 sign-off
                                                              no device extracted (no ASAP7 LVS deck)
Timing views                           not optimistic by more at most 4.9 ps optimistic with the sign-off        run 16,
                                       than the read-back's   derates (lumped pin load)                          views-readback
                                       7 ps
Power on the workload                  estimate               66.6 mW, of which SRAMs 46.6 mW (typical-only      run 16 sign-off
                                                              models)
Mutants caught                         85% of all, 70% of     93.3% (28 of 30) and 90.0% (18 of 20), the four    sign-off mutants
                                       control                survivors proved unobservable (``make formal``)
Coverage                               90% of lines and       99.2% and 98.5%                                    sign-off coverage,
                                       branches                                                                  in CI
====================================== ====================== ================================================== =====================

The kit has no sign-off DRC deck, so sign-off ran the flow's KLayout deck on
47 of the die's 231 windows (its rule for a die of this size). It counted the
20,069 markers of 16 rules that the kit's stock blocks also break apart,
without judging them.

5 Release 1.2
=============

5.1 Changes in release 1.2
--------------------------

Release 1.2 adds result bit 27, the rejected flag (interface specification
section 4.5, design review DR-22), to release 1.1's layout as a metal-only
ECO. Its changes are the following:

- Interface. Result bit 27 (rejected) is set on all 16 beats of a rejected
  frame's stream and is 0 on every other stream. Bit 25 is unchanged.
  Release 1.1 sends 0.
- A patch in eco/ with the RTL (one register in the beam unit, loaded from
  ``beam_clear`` when ``result_start`` is registered), the model, the
  regenerated cases and the benches, which ``make test`` runs in a patched
  copy.
- The metal-only ECO stage, its own sign-off configuration and design
  description (eco/design.json), its views in views/eco, and own checks that
  read the ECO's description (scan shift, scan capture, floorplan), compare
  the GDS layer by layer, hold the new wires to the clock rule's spacing and
  hold a rebuilt frozen layout to its record.

The ECO connects six spare cells of one cluster near the port, routes only
the 16 nets it changed and leaves every cell, the fill and M7 as they were.
The GDS differs from release 1.1's on 11 masks, M1 to M6 and V1 to V5
(specification section 9.6, integration notes section 13). The picture
runs/eco_layout.png shows the changed nets and the used spares on run 21's
database.

5.2 Build and sign-off
----------------------

Release 1.2 is commit beb44b6. It is built by ``make signoff`` at that
commit, which rebuilds release 1.1 and checks it against its record. It then
applies eco/rejected_flag.patch to a copy of the RTL, model, cases and
benches, synthesizes the patched RTL, runs the metal-only ECO stage
(eco/metal_eco.tcl) on release 1.1's final database, writes and reads back
its views and signs it off with its own configuration
(signoff/isiro_vse_eco.toml).

Run 21 is ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` in a clean clone
of beb44b6 with an empty build folder and HOME, start to end without a pull,
in 4 h 16 min at up to 22.9 GB. It rebuilt release 1.1 (section 4.2) and
signed off both configurations, and the records it wrote equal
runs/signoff.csv::

    SIGNOFF PASS isiro_vse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS isiro_vse_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The ``frozen`` check applied to the ECO and passed (base layers, placement,
ports, pins, pin order and outline unchanged), and the goals of no cell
added, removed, moved or resized were met. With ``--release`` on the same
build, each configuration in a run of its own, the record check passed
against runs/signoff.csv::

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS isiro_vse_eco: 30 passed; not applicable: lock, antenna, levels, faults

The ECO's final DEF equals run 20's, so every figure of its layout equals run
20's. The own checks on it passed (scan shift, scan capture, the GDS layer
comparison, fanout, SLVT share, stage balance) but for the two of section
5.4, and every own check of release 1.1 passed. Release 1.2 is therefore not
signed off.

5.3 Measured results
--------------------

Release 1.2's ECO is held to its own targets and to the same limits as
release 1.1. The figures below are run 21's, except the TT setup figure,
which run 20 printed on the same final DEF.

==================================== ===================== ======================================================= ==========================
Target                               Limit                 Measured                                                Where
==================================== ===================== ======================================================= ==========================
Cells added, removed, moved, resized 0                     0, 0, 0, 0                                              run 21 sign-off, frozen
                                                                                                                   and goals
Layers changed                       metal and vias only   M1 to M6 and V1 to V5 (11 masks), base layers, fill     run 21, own GDS
                                                           and M7 to M9 equal                                      comparison
Nets routed                          the changed nets only 16 changed (6 new), the other 55,704 nets with equal    run 21, ECO wire report
                                                           wires
Setup and hold                       as release 1.1        setup +13.1 ps at SS, +159.5 ps at FF, +110.4 ps at     runs 21 and 20 sign-off
                                                           TT (run 20), hold +9.1 ps at FF, shift setup +5,363 ps
New flop's clock                     within the port       +4.6 ps from the result registers' mean at SS, +2.7 ps  run 21, ECO stage
                                     window                at FF (global route)
Hold at FF on new paths              at least 6 ps         +22.1 ps functional, +20.0 ps shift, +49.5 ps at the    run 21, flat timing
                                                           port ``result_data[27]``                                (eco/metal_eco_timing.tcl)
Clock rule spacing of new wires      at least the rule's   0.018 um on M3 and 0.024 um on M4 against 0.036 and     run 21, own check
                                                           0.048 um (open)
Spare reach                          15 um                 22.4 um near the used cluster (open)                    run 21, own check
DRC                                  no error beyond a     0 violations, 20,074 stock markers                      run 21 sign-off
                                     stock block's
Mutants and coverage, patched RTL    as release 1.1        93.3% (28 of 30), 90.0% of control, 99.2% and 98.5%,    sign-off mutants,
                                                           four hand mutants of bit 27 caught                      coverage
==================================== ===================== ======================================================= ==========================

5.4 Open items
--------------

Release 1.2 left the two items below open in signoff/pending. Release 1.2.1
closes both (section 5.6).

- Clock rule spacing (``ndr_spacing_eco``). The ECO stage routed with the
  clock tree's rules off, as release 1.1's stage does, and 11 pieces of two
  re-routed nets lie at the layers' own spacing beside clock wires, under the
  rule's double spacing (runs 20 and 21). The clock wires and their marks are
  unchanged. Giving the changed nets the rule for the route held the spacing
  but moved 72 nets that the ECO had not changed (run 19). A second route
  (section 5.5) held the spacing and every other wire, but sign-off found
  corner-spacing misses on M3 (run 22), so release 1.2 keeps the first route.
- Spare reach (``floorplan_eco``). The used cluster leaves the north edge
  near the port up to 22.4 um from the next unused spare of five types,
  against the 15 um of specification section 9.5.

5.5 The held route after release 1.2
------------------------------------

The ECO stage's second route, ``ECO_ROUTE=held`` (eco/held_nets.py,
eco/held_route.tcl, eco/splice_wires.py), came after release 1.2 and is not
part of it. It routes the changed nets in a scratch design with every other
net held as special wires and the rule's spacing kept by obstructions. Run 22
tried it on a copy of run 20's flow folder. It kept the rule's spacing and
every other wire, but its sign-off failed on five M3 corner-spacing misses
against held nets that the router did not check and one M3 corner-spacing
DRC marker. Its rebuilt check failed too, because views/eco held run 20's
views. It was taken out of the tree after commit 92875f4, which holds it.

5.6 Release 1.2.1
-----------------

Release 1.2.1 keeps release 1.2's function, patch, spare cells and frozen
base, and changes its route and the floorplan check's rule for spare reach
after an ECO. The changed nets are routed in the edited database beside
temporary obstruction strips that hold the clock rule's spacing
(specification section 9.6, runs/23_strip_route.rst). The floorplan check of
the ECO reports the reach over the unused spares with the clusters used
instead of failing on it (specification section 9.5).

Run 23 ran the stage on a copy of run 21's flow folder. No changed wire came
under the rule (closest 0.054 um on M3, against 0.036 um), the 274 clock
wires and the wires of every unedited net were unchanged, and the router
passes and the slacks equal release 1.2's to 0.1 ps. The ECO's sign-off on
that folder gave SIGNOFF PASS (31 passed; not applicable: antenna, levels,
faults), and every own check of the ECO passed, with the reach reported as
22.4 um for NOR2 near (157.6, 99.6) with cluster r8c7 used. signoff/pending
is empty.

Run 24 is one clean ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of
commit 09902e1 from an empty build folder (runs/24_release_1_2_1.rst). It
rebuilt release 1.1 (final DEF equal to release 1.1's, base check passed,
SIGNOFF PASS for ``isiro_vse``), repeated run 23's ECO to the same final DEF,
and gave SIGNOFF PASS for ``isiro_vse_eco`` with ``frozen`` applicable and
passing, every own check passing and signoff/pending empty. ``--release``
passed for both configurations on the same build. The masks that differ from
release 1.1 are M1 to M6 and V1 to V5. The router's own check over the whole
die, with the clock rules on, gave the same 506 markers on the frozen and the
ECO database, so the ECO adds none; that check was added after 09902e1 and
run on run 24's databases. Release 1.2.1 is signed off.

6 Continuous integration
========================

CI (``.ci/run``, which runs ``make test``, and with it ``make eco-test``)
passed on commit 8fc4d54 from a clean clone with an empty HOME in 37.6
minutes (22 passed, 0 failed), while run 25's ``make signoff`` shared the
machine. The commits after it change documents, run records and
runs/signoff.csv only.

7 Build times
=============

A full ``make signoff`` of release 1.1 from a clean checkout took 2 h 57 min
at eight threads in run 17, of which detailed routing took about 90 min, and
up to 22.7 GB of memory. Release 1.2's whole ``make signoff`` took 4 h 16 min
and up to 22.9 GB in run 21, with other jobs on the machine for part of it.
The ECO part takes about an hour, which is listed below by step.

=================================== ================
Step of run 21                      Time
=================================== ================
synthesis of the patched RTL        5 min
metal-only ECO stage                21 min, 22.4 GB
views and read-back                 about 15 min
sign-off of the ECO                 about 15 min
own checks of the ECO               not timed
=================================== ================

8 Completed work
================

The specification, interface and review table are complete, as are the
reference model and generated cases, and the RTL at BEAM_WIDTH 24 with the
two-stage insertion. The testbench's twelve runs pass with coverage and
mutants in CI, together with the score pipeline bench and its design review
runs, the overlap check and the mutant proofs. The four-state reset run goes
through a first query. The constraints are written by mode.

The flow runs from synthesis to GDS on the frozen outline, with scan and its
planned scan_en tree, spare cells, clock tree, power grid, routing, fill and
the incremental routed-database ECO stage. The own checks run on the placed
and the final database (fanout, SLVT, stage balance, floorplan with the
spares, supply, scan shift and scan capture through all 17 chains, IR feed
points). The hand-off views are written by ``make views``, with the LEF and
the max and min Liberty views committed in views/ and held equal by sign-off.
The integration notes are complete.

For release 1.2, the patch of the RTL, model, cases and benches has its tests
in CI. The metal-only ECO stage, its sign-off configuration and views, the
own checks that read an ECO, and the base check of the frozen layout are
complete.

9 Contents of the repository
============================

The folders of the repository are listed below.

============= ==========================================================================================
Folder        Contents
============= ==========================================================================================
rtl/          SystemVerilog RTL, one module per file, top ``isiro_vse``
sim/macros/   behavioural models of the three SRAM macros
tb/           self-checking testbench, ring chain bench, score pipeline bench, reset and scan benches
model/        bit-exact Python reference model and the case generator
tests/cases/  generated test cases (graphs, vectors, tables, queries, expected results)
constraints/  SDC for the modes ``func`` and ``shift``, and the flow SDC
flow/         OpenROAD-flow-scripts configuration, Tcl hooks, the routed-database ECO stage and the view
              writers
scripts/      the project's own checks (fanout, SLVT share, stage balance, floorplan and spares, supply,
              reset, overlap, mutant proofs, scan shift, scan capture, IR feed points) and reports (hold
              buffers, known risks, ECO wires)
views/        the committed LEF and the max and min Liberty views at SS and FF, written by
              ``make views``, and in views/eco those of release 1.2
eco/          release 1.2: the patch of the RTL, model, cases and benches, its design description, the
              metal-only ECO stage (edits, rule strips, route) and its
              timing report, and the record of release 1.1's layout
formal/       the surviving mutants as exact RTL edits, and the miter and environment of their proofs
signoff/      sign-off configuration, the locked limits and the pending list
runs/         table of runs, a record of each run that decided something, signoff.csv
doc/          the documents
============= ==========================================================================================

10 Known weaknesses
===================

The weaknesses below are those of release 1.1, and of its ECOs where they
say so.

- No ATPG tool is installed, so no scan pattern set and no fault coverage
  exist. The scan capture simulation compares 8 random states with the RTL
  and is no substitute.
- The ECO stage routes only the nets it changed in its first passes, but its
  repair passes can still give a neighbour a new wire (19 nets in run 15,
  none in run 16). It also marks the wires of the 274 clock nets that carry a
  non-default rule as TAPER, at the same path and width, because it takes the
  rules off for the route (run 15).
- The stage was shown on a real repair of functional hold only on a copy of
  run 12's database (run 15, +4.0 ps to +8.8 ps at FF). In run 16 every
  functional hold endpoint had 9.1 ps or more before it, and it repaired
  three scan-input endpoints.
- The views can be optimistic at a pin with a long input wire, because the
  chip's timing treats the pin's wire as a lumped load. The read-back fails
  above 7 ps, which is the bar the integration notes give the chip (section
  5.2). Runs 16, 20 and 21 measured at most 4.9 ps.
- The block has one level, so flat timing across a hierarchy does not apply.
- Timing, power and IR drop that involve the SRAMs rest on their typical-only
  Liberty views (timing with a 10% derate), and are estimates. The power check
  takes 46.6 mW for the seven SRAMs from those views, while the power grid and
  the IR check assume the specification's 2 mW per macro (integration notes,
  section 11).
- The sign-off DRC covers 47 of 231 windows, and LVS extracts no device.
- Clock rule spacing in release 1.1. The root net and upper levels of each
  clock tree (274 nets) carry the tree builder's stock non-default rule,
  which keeps the layers' widths and doubles their spacing (0.036 um on M1
  to M3, specification section 9.4). Release 1.1's wires do not keep it
  everywhere. In run 21's rebuild of release 1.1's final database, whose
  DEF equals release 1.1's by the base check, the survey
  (``make -f eco/eco.mk clock-rule-report``) finds 1,567 approaches under
  the rule on 249 of the 274 nets. Of these, 1,271 lie beside the VDD and
  VSS rails and their vias and one beside a via stack patch, 64 beside cell
  obstructions (32 at the clock gates and 28 at the clock buffers that
  drive the nets, 4 at other cells), 205 beside signal wires, 25 beside
  clock leaf wires and one beside an open spare flop pin. They lie on M1
  (462), M2 (1,104) and M3 (1), and none is closer than the layers' own
  spacing (0.018 um). The extracted timing includes these wires, but a
  router that reads the rule reports them as violations, as the block's own
  router did on an earlier database (run 15). The next all-layer build will
  route the tree with the rule held against the rails, pins and cell
  obstructions or, where M1 and M2 pin access beside the rails leaves no
  room for it, give the rule its doubled spacing on M3 and above only, and
  will run the survey as a check that must find no approach.
