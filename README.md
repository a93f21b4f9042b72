# isiro-vse

isiro-vse is the SQ8 graph-search scoring engine of a near-memory vector search
accelerator. It runs a greedy beam search for one query at a time over a
neighbor graph in LPDDR5X, scores 32 bytes a cycle in a 32-lane multiply array,
keeps a sorted beam of 24 entries and reads memory through a 256-bit AXI4 read
master. It is one flat ASAP7 hard macro with seven SRAMs, clocked at 1.067 GHz.

![Routed layout](runs/layout.png)

The picture shows the routed design of run 16: query loader (green), hop unit
(yellow), vector buffer (cyan), multiply array (magenta), beam unit (orange)
and the pass-through stages fenced at the west and east edges. The documents
in doc/ are the specification, the interface specification, the integration
notes, the design review, the verification record and the release notes,
which keep the history of each release, its runs and its known weaknesses.

## Targets and results

The targets are the specification's (section 10 and the locked limits), and
the ECO adds the goals of its own sign-off configuration. Release 1.1's
figures come from run 16, which runs 17, 21 and 24 repeated from a clean
build. Release 1.2.1's figures are run 24's, the clean `make signoff` of its
commit, which repeated run 23's ECO to the same final DEF. The vector
throughput of both comes from run 25, whose bench fits only the hops that
their returns bound (specification section 10).

| Target | Limit | Release 1.1 | Release 1.2.1 | Runs |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | slack at least 0 at 937.5 ps (1.067 GHz) | +12.8 ps | +13.1 ps | 16, 24 |
| Hold at SS and FF, 8 ps uncertainty | slack at least 0 | +9.1 ps at FF, +22.5 ps at SS | +9.1 ps at FF, +22.5 ps at SS | 16, 24 |
| Scan shift at 100 MHz | slack at least 0 | setup +5,363 ps at SS, hold +9.1 ps at FF | the same | 16, 24 |
| Port budgets: AXI4 375 ps, pass-through 470 ps, streams 515 ps, ring 1.6 ns | slack at least 0 | passed (sign-off timing) | passed | 16, 24 |
| Static IR drop, 2 mW per SRAM | at most 3% per rail | 1.82% (12.8 mV) | passed | 16, 24 |
| Routing layers | M1 to M7 | passed (sign-off routing) | passed, M7 unchanged | 16, 24 |
| Vector throughput (`bench_vector_cycles`) | at most 4.0 cycles | 4.000 | 4.000 | 25 |
| Pass-through latency (`bench_passthrough_latency`) | exactly 2 cycles | 2 | 2 | 24, 25 |
| Score latency (score pipeline bench) | at most 9 cycles | 7 | 7 | 24 |
| Score stage balance at SS | within 140 ps | 71.4 ps final, 79.3 ps placed | passed | 16, 24 |
| Datapath flop fanout after placement | at most 32 cell inputs | no flop over 32 | passed | 16, 24 |
| SLVT share | at most 35% of cells | 14.5% placed, 13.6% final | passed | 16, 24 |
| Outline | 2:1, die 20,612 to 20,613 um2 | 203.04 x 101.52 um, 20,612.6 um2 | unchanged | 24 |
| Cells | about 50,000 placed, at most 100,000 | 56,231 placed, 50,096 synthesized | 56,231 placed | 24 |
| Scan chains | 17, shift and capture through every chain | passed | passed, chain 11 with 598 flops | 16, 24 |
| Spare cells | each type within 15 um as placed, 1% to 2% of cell area; after an ECO the reach is reported | 87 clusters, 1.57%, at most 14.5 um | 22.4 um (NOR2) near (157.6, 99.6) with cluster r8c7 used, reported | 16, 24 |
| ECO cells added, removed, moved, resized | 0 | n/a | 0, 0, 0, 0 | 24 |
| ECO layers | metal and vias, base layers, placement, ports, pins and outline kept | n/a | M1 to M6 and V1 to V5 differ, 28 layers equal | 24 |
| ECO nets | the changed nets only | n/a | 16 changed (6 new), the other 55,704 unchanged | 24 |
| ECO router markers (whole die, clock rules on) | none added | 506 | 506, the same | 24 |
| Clock rule spacing of the ECO's wires | 0.036 um on M1 to M3, 0.048 um on M4 and M5 | n/a | 0.054 um (M3), none under (release 1.2: 0.018 um, 11 pieces under) | 21, 24 |

## Status

Release 1.2.1 (commit 09902e1) is the current release and is signed off: one
clean `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` of its commit gave
SIGNOFF PASS for `isiro_vse` and for `isiro_vse_eco` (with `frozen`
applicable and passing), every own check passed, signoff/pending is empty,
and `--release` passed for both on the same build (run 24). Release 1.1 is
signed off. Release 1.2 is not signed off: two of its own checks were open,
and release 1.2.1 closes both.

Commit 8fc4d54 changes how the bench measures the vector throughput
(specification section 10) and the documents, and no RTL, constraint, flow or
view. Its bench passed in both configurations, and its coverage and mutant
checks in the base configuration (run 25), with the figure 4.000. A whole
sign-off of a commit with the changed bench has not finished yet, so its
gate-level runs and the power check on the changed workload are not yet run
(see the open items).

| Release | Commit | Runs | Status |
|---|---|---|---|
| 1.1 | f659548, with the sign-off record of 34b88e8 | 17, 21, 24 | signed off: SIGNOFF PASS, every own check passed |
| 1.2 | beb44b6 | 21 | not signed off: SIGNOFF PASS for isiro_vse_eco with `--record` and `--release`, two own checks open |
| 1.2.1 | 09902e1 | 23, 24 | signed off: SIGNOFF PASS for both configurations with `--record` and `--release`, every own check passed |

Open items:

- signoff/pending is empty.
- Release 1.1's clock wires lie under their own rule's spacing at 1,567 places, mostly beside the rails on M1 and M2 (integration notes section 4.4). Release 1.1 is frozen, so this is stated, not fixed (release notes, known weaknesses).
- The whole sign-off with the changed bench. The workload run now also runs the case throughput, which changes the activity that the power check takes, and the gate-level runs of the bench have not run on the netlists with it. runs/signoff.csv holds run 24's power figures (66.57 mW), and its bench figures are run 25's. Run 25's `make signoff` of 8fc4d54 had not finished when this commit was made (runs/25_vector_throughput.rst).
- The router's whole-die check of the ECO (`make -f eco/eco.mk router-check-eco`) came after 09902e1 and ran on run 24's databases as a step of its own, not inside `make signoff` (506 markers on both, none added).

The figures in this README come from the runs named in each row. The vector
throughput of run 25 was measured on commit 8fc4d54, which changes the bench,
its cases and the documents only, and the README itself comes from the commits
after it that record run 25. Later commits change the interface specification
(sections 5.4 and 8), the integration notes (section 8), the release notes'
known weaknesses, the verification record's known gaps and this README only,
and no figure comes from them.

## Building a release

Release 1.1 is built by `make signoff` at commit f659548, or at any later
commit whose rtl/, tb/, model/, tests/, flow/, constraints/ and views/ are
release 1.1's. It runs the flow from synthesis to GDS with the routed-database
ECO stage, writes the hand-off views and reads them back, runs the whole
sign-off and every own check. Run 17 took 2 h 57 min at eight threads and
up to 22.7 GB.

Release 1.2 is built by `make signoff` at commit beb44b6. It rebuilds and
signs off release 1.1 and checks its layout against
eco/release_1_1_layout.txt. It then applies eco/rejected_flag.patch to a copy
of the RTL, model, cases and benches, synthesizes it, runs the metal-only ECO
stage on release 1.1's final database, writes and reads back its views, and
signs it off with signoff/isiro_vse_eco.toml and its own checks. Run 21 took
4 h 16 min at eight threads and up to 22.9 GB.

Release 1.2.1 is built by `make signoff` at commit 09902e1, in the same
steps as release 1.2, with the strip route in the ECO stage
(eco/rule_strips.py, eco/strip_check.tcl, eco/metal_route.tcl). Run 24 took
5 h 33 min at eight threads and up to 23.2 GB, with other runs sharing the
machine; its ECO stage alone took 26 min 49 s in run 23.

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the block off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), SymbiYosys with
yosys-abc, Verilator, Icarus Verilog, KLayout, Python 3.11, GNU make and
ImageMagick (for the layout picture only), as installed on the chip machine,
and the ASAP7 platform of OpenROAD-flow-scripts.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model unit tests, cases against their generator, `signoff run --only lock,design,bench,coverage,mutants`, the throughput measurement on given hop times (`make vector-fit`), the four-state reset run, the overlap check, the mutant proofs, `make eco-test`, the flow through detailed placement, `signoff run --early` on the placed database, and the own checks (fanout, SLVT, stage balance, floorplan and spares, supply, scan shift) against signoff/pending |
| `make synth`, `make place`, `make route` | the flow stages, each from the one before |
| `make final` | the flow to GDS, ending with the routed-database ECO stage, which repairs hold at FF and pins over a limit, or passes the stock files through |
| `make formal` | the proofs that the four surviving mutants change no port behaviour (about 5 minutes) |
| `make views` | the hand-off views of the final database into build/views (GDS, LEF, max and min Liberty at SS and FF, netlists, SPEF, SDC by mode) |
| `make signoff` | `make final`, `make views`, the view read-back, a whole `signoff run`, every own check on the placed and final databases, the base check, and `make signoff-eco`; `SIGNOFF_FLAGS=--record` passes `--record` to both whole sign-off runs |
| `make -f flow/flow.mk eco-report` | the ECO stage's wires against the stock final DEF, net by net |
| `make eco-test` | release 1.2's patched copy: model tests, cases against the patched generator, `signoff run --only lock,design,bench` of signoff/isiro_vse_eco.toml |
| `make signoff-eco` | release 1.2 on the final database of `make final`: patched copy and its synthesis, the metal-only ECO stage, views and read-back, the ECO's sign-off and own checks |
| `make -f eco/eco.mk base-check` | the rebuilt frozen layout against eco/release_1_1_layout.txt |
| `make -f eco/eco.mk metal-eco` | the metal-only ECO stage on the frozen final database: edits and global route, rule strips checked by the router, detailed route, strips removed, wire and slack report |
| `make -f eco/eco.mk router-check-eco` | the router's own check over the whole die of the frozen and the ECO database, with the clock rules on; the ECO may add no marker |
| `make -f eco/eco.mk clock-rule-report` | release 1.1's clock wires against their own rule's spacing, a report (1,567 approaches, none under the layers' own spacing) |
| `make cases` | regenerate tests/cases from the model |
