# isiro-vse

isiro-vse is the SQ8 graph-search scoring engine of a near-memory vector search
accelerator. It runs a greedy beam search for one query at a time over a
neighbor graph in LPDDR5X, scores 32 bytes a cycle in a 32-lane multiply array,
keeps a sorted beam of 24 entries and reads memory through a 256-bit AXI4 read
master. It is one flat ASAP7 hard macro with seven SRAMs, clocked at 1.067 GHz.

![Routed layout](runs/layout.png)

The documents are in doc/: the specification (doc/specification.rst), the
interface (doc/interface.rst), the integration notes (doc/integration.rst), the
design review (doc/design_review.rst) and the verification record
(doc/verification.rst).

## RTL

The RTL was frozen at commit 9b21e91, from which the outline was sized:
203.04 x 101.52 um (die area 20,612 um2, core 200.88 x 99.36 um) at 54%
starting utilization, a 2:1 rectangle wide east to west (specification
section 9.1). It changed once after the freeze, for a reason from a report:
run 08's stage-balance report showed the beam insertion at 913.5 ps against
563.4 ps for the shortest score stage. Commits 745e3b7 to f096322 split the
insertion into a compare stage (S5) and a write stage (S6), moved the last
compressor level of S2 and the block-carry prefix into S3 and raised the score
latency to 7 (specification section 7, design review DR-14 to DR-21). Commit
301c903 changed only how the RTL latency check is armed, and gives the same
synthesized netlist. Commit ab1b21c changed only the assertion
insert_one_at_a_time, to the four-cycle spacing, and synthesis gives the same
netlist again. Synthesis gives 50,096 cells.

## Status

Two releases are kept, and both are signed off. Release 1.1 is the block as
laid out. Release 1.2 adds result bit 27, the rejected flag (interface
section 4.5, design review DR-22), to release 1.1's layout as a metal-only
ECO. Release 1.2 leaves two of its own checks open (listed below).

**Release 1.1** is the RTL, flow and views of commit f659548, with the
sign-off record (runs/signoff.csv) of commit 34b88e8. It is built by
`make signoff` at that commit, or at any later commit, whose rtl/, tb/,
model/, tests/, flow/, constraints/ and views/ are release 1.1's (release
1.2 changes none of them). Run 17 rebuilt it from a clean clone of f659548,
start to end at eight threads, in 2 h 57 min and 22.7 GB, and repeated run
16's figures to the last digit:

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

both as `make signoff` ran it and with `--release`, and every own check on
the placed and final databases passed. Its final DEF
and GDS layers are recorded in eco/release_1_1_layout.txt, and the base check
holds a rebuilt frozen layout to that record. The lock check does not apply
in a clone, which has no locked limits beside it; the locked limits are
copied into signoff/.

**Release 1.2** is commit beb44b6. It is built by `make signoff` at that
commit, which rebuilds release 1.1, checks it against the record, applies
eco/rejected_flag.patch to a copy of the RTL, model, cases and benches,
synthesizes the patched RTL, runs the metal-only ECO stage
(eco/metal_eco.tcl) on release 1.1's final database, writes and reads back
its views and signs it off with its own configuration
(signoff/isiro_vse_eco.toml). The ECO connects six spare cells of one
cluster near the port, routes only the 16 nets it changed and leaves every
cell, the fill and M7 as they were. The GDS differs from release 1.1's on 11
masks, M1 to M6 and V1 to V5 (specification section 9.6, integration notes
section 13).

Run 21 (runs/21_release_1_2.rst) is `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--record` in a clean clone of beb44b6 with an empty build
folder and HOME, start to end without a pull, in 4 h 16 min at up to
22.9 GB. It rebuilt release 1.1 with run 17's final DEF (the base check
passed) and signed off both configurations; the records it wrote equal
runs/signoff.csv:

    SIGNOFF PASS isiro_vse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    SIGNOFF PASS isiro_vse_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

with `frozen` applicable and passing for the ECO (base layers, placement,
ports, pins, pin order and outline unchanged) and the goals of no cell
added, removed, moved or resized met. With `--release` on the same build:

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS isiro_vse_eco: 30 passed; not applicable: lock, antenna, levels, faults

(the record check passing against runs/signoff.csv; lock does not apply in
a clone).

The ECO's final DEF equals run 20's, so its figures are run 20's
(runs/18_metal_eco.rst). The own checks on it passed (scan shift, scan
capture, the GDS layer comparison, fanout, SLVT share, stage balance) but
for the two listed below, and every own check of release 1.1 passed.

Release 1.2 is open on these items:

- Clock rule spacing (signoff/pending, ndr_spacing_eco). The ECO stage routes
  with the clock tree's rules off, as release 1.1's stage does, and 11 pieces
  of two re-routed nets lie at the layers' own spacing beside clock wires,
  under the rule's double spacing (runs 20 and 21). The clock wires and their
  marks are unchanged. Giving the changed nets the rule for the route held
  the spacing but moved 72 nets that the ECO had not changed (run 19). A
  second route (`ECO_ROUTE=held`, in a scratch design with every other net
  held as special wires and the rule's spacing kept by obstructions) held the
  spacing and every other wire, but sign-off found five M3 corner-spacing
  misses against held nets that the router did not check (run 22), so
  release 1.2 keeps the first route.
- Spare reach (signoff/pending, floorplan_eco). The used cluster leaves the
  north edge near the port up to 22.4 um from the next unused spare of five
  types, against the 15 um of specification section 9.5.

CI (`.ci/run`, `make test`, which runs `make eco-test` too) passed on
commit 92875f4 from a clean clone with an empty HOME in 31.1 minutes (20
passed, 0 failed), while run 21 shared the machine. The commits after it
change documents and records only.

Changes in release 1.2:

- Interface: result bit 27 (rejected) on all 16 beats of a rejected frame's
  stream, 0 on every other stream; bit 25 unchanged. Release 1.1 sends 0.
- A patch in eco/ with the RTL (one register in the beam unit, loaded from
  beam_clear when result_start is registered), the model, the regenerated
  cases and the benches, which `make test` runs in a patched copy.
- The metal-only ECO stage, its own sign-off configuration and design
  description (eco/design.json), its views in views/eco, and own checks that
  read the ECO's description (scan shift, scan capture, floorplan), compare
  the GDS layer by layer, hold the new wires to the clock rule's spacing and
  hold a rebuilt frozen layout to its record.

After release 1.2 (not part of it): the ECO stage's second route,
`ECO_ROUTE=held` (eco/held_nets.py, eco/held_route.tcl, eco/splice_wires.py),
which failed sign-off on corner spacing in run 22 and is not the default.

Changes in release 1.1, since release 1.0 (commit b46ccb9):
- Spare cells. 87 clusters of 13 LVT cells (inverters, a buffer, NAND2,
  NOR2, AOI21, OAI21, AOI22, OAI22, AO22 as a mux, a flop and two tie cells),
  1.6% of the standard-cell area, every type within 15 um of every free point
  of the core (specification section 9.5, integration notes section 12).
- Routed-database ECO stage. It repairs hold at FF to a 6 ps target and pins
  over a limit on the extracted parasitics, places new cells with every other
  cell locked, takes the wires off the changed nets only and routes them
  (runs 15 and 16).
- Timing views. A max and a min Liberty view per corner, set from derated
  flat timing, so that no port reads more than 4.9 ps optimistic
  (integration notes, section 5).
- Verification. Named runs for DR-18 to DR-20 with checked cover counts, the
  overlap case as an expected-failure check, the four-cycle spacing in the
  beam assertion, formal proofs of the four surviving mutants, and a scan
  load, capture and unload simulation of the final netlist against the RTL.

The picture shows the routed design of run 16: query loader (green), hop
unit (yellow), vector buffer (cyan), multiply array (magenta), beam unit
(orange) and the pass-through stages fenced at the west and east edges.

Release 1.1's measured results (run 16, repeated by run 17) are listed against the specification's targets below.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock | 937.5 ps (1.067 GHz) | setup +12.8 ps at SS, +111.0 ps at TT, +159.9 ps at FF (extracted, 5% OCV, 30 ps uncertainty) | run 16 sign-off |
| Hold at SS, TT and FF | no negative slack | +9.1 ps at FF, +17.7 ps at TT, +22.5 ps at SS | run 16 sign-off |
| Hold at FF for flat timing | about 6 ps (specification section 11) | +9.1 ps after the ECO stage | run 16 sign-off |
| Scan shift timing | no negative slack | setup +5,363 ps at SS, hold +9.1 ps at FF | run 16 sign-off |
| Slew | at most 320 ps | 307.6 ps (SS), 0 pins over | run 16 sign-off |
| Vector throughput (`bench_vector_cycles`) | at most 4.0 cycles | 3.559 | bench run test=workload |
| Pass-through latency (`bench_passthrough_latency`) | exactly 2 | 2 | bench run test=workload |
| Score latency | at most 9 cycles | 7 | tb/score_pipeline_tb.sv, RTL assertion |
| Score stage balance at SS | within 140 ps | 71.4 ps on the extracted parasitics, 79.3 ps at placement | run 16, own check |
| Fanout of datapath flops | at most 32 loads | 0 flops over 32, synthesized, placed and final | run 16, own check |
| SLVT share | at most 35% | 14.5% placed, 13.6% final | run 16, own check |
| Spare cells | each type within 15 um, 1% to 2% of cell area | 87 clusters, 1.57%, farthest point 12.8 to 14.5 um (final) | run 16, own check |
| Static IR drop | at most 3% per rail | 1.82% (12.8 mV) | run 16 sign-off |
| Clock slew, clock skew, port skew | signoff's limits | 42.0 ps, 73.1 ps, 29.4 ps | run 16 sign-off |
| Placed cells | about 50,000 | 53,386 placed, 56,231 routed | run 16 |
| Outline and utilization | 2:1 from 54% at RTL freeze | 203.04 x 101.52 um, die 20,613 um2, 55.5% placed, 58.5% routed | run 16 |
| DRC | no error beyond a stock block's | 0 violations. The kit has no sign-off deck, so sign-off ran the flow's KLayout deck on 47 of the die's 231 windows (its rule for a die of this size), and counted the 20,069 markers of 16 rules that the kit's stock blocks also break apart, without judging them | run 16 sign-off |
| LVS | no error | pass: metal and vias traced to the cells' pins, no device extracted (no ASAP7 LVS deck) | run 16 sign-off |
| Timing views | not optimistic by more than the read-back's 7 ps | at most 4.9 ps optimistic with the sign-off derates (lumped pin load) | run 16, views-readback |
| Power on the workload | estimate | 66.6 mW, of which SRAMs 46.6 mW (typical-only models) | run 16 sign-off |
| Mutants caught | 85% of all, 70% of control | 93.3% (28 of 30) and 90.0% (18 of 20), the four survivors proved unobservable (`make formal`) | signoff mutants |
| Coverage | 90% of lines and branches | 99.2% and 98.5% | signoff coverage, in CI |

Release 1.2's ECO is held to its own targets and to the same limits. The
figures below are run 21's, the clean build of commit beb44b6, whose ECO
database equals run 20's (the same final DEF).

| Target | Limit | Measured | Where |
|---|---|---|---|
| Cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | run 21 sign-off, frozen and goals |
| Layers changed | metal and vias only | M1 to M6 and V1 to V5 (11 masks); base layers, fill, M7 to M9 equal | run 21, own GDS comparison |
| Nets routed | the changed nets only | 16 changed (6 new), 55,704 of 55,714 others with equal wires | run 21, ECO wire report |
| Setup and hold | as release 1.1 | setup +13.1 ps at SS, +110.4 ps at TT, +159.5 ps at FF; hold +9.1 ps at FF; shift setup +5,363 ps | run 21 sign-off |
| New flop's clock | within the port window | +4.6 ps from the result registers' mean at SS, +2.7 ps at FF (global route) | run 21, ECO stage |
| Hold at FF on new paths | at least 6 ps | +22.1 ps functional, +20.0 ps shift, +49.5 ps at the port result_data[27] | run 21, flat timing (eco/metal_eco_timing.tcl) |
| Clock rule spacing of new wires | at least the rule's | 0.018 um on M3 and 0.024 um on M4 against 0.036 and 0.048 um (open) | run 21, own check |
| Spare reach | 15 um | 22.4 um near the used cluster (open) | run 21, own check |
| Mutants and coverage of the patched RTL | as release 1.1 | 93.3% (28 of 30), 90.0% of control; 99.2% and 98.5%; four hand mutants of bit 27 caught | signoff mutants, coverage |

Closed: the specification, interface and review table; the reference model
and generated cases; the RTL at BEAM_WIDTH 24 with the two-stage insertion;
the testbench, whose twelve runs pass with coverage and mutants in CI, the
score pipeline bench with its design review runs, the overlap check and the
mutant proofs; the four-state reset run through a first query; the
constraints by mode; the flow from synthesis to GDS on the frozen outline,
with scan and its planned scan_en tree, spare cells, clock tree, power grid,
routing, fill and the incremental routed-database ECO stage; the own checks
on the placed and the final database (fanout, SLVT, stage balance, floorplan
with the spares, supply, scan shift and scan capture through all 17 chains,
IR feed points); the hand-off views (`make views`) with the LEF and the max
and min Liberty views committed in views/ and held equal by sign-off; the
integration notes. For release 1.2: the patch of the RTL, model, cases and
benches with its tests in CI, the metal-only ECO stage, its sign-off
configuration and views, the own checks that read an ECO, and the base check
of the frozen layout.

Open, and known weaknesses (release 1.1; release 1.2's are listed above):

- No ATPG tool is installed, so no scan pattern set and no fault coverage
  exist. The scan capture simulation compares 8 random states with the RTL
  and is no substitute.
- The ECO stage routes only the nets it changed in its first passes, but its
  repair passes can still give a neighbour a new wire (19 nets in run 15,
  none in run 16). It also marks the wires of the 273 clock nets that carry a
  non-default rule as TAPER, at the same path and width, because it takes the
  rules off for the route (runs/15_eco_run12.rst).
- The stage was shown on a real repair of functional hold only on a copy of
  run 12's database (run 15, +4.0 ps to +8.8 ps at FF). In run 16 every
  functional hold endpoint had 9.1 ps or more before it, and it repaired
  three scan-input endpoints.
- The views can be optimistic at a pin with a long input wire, because the
  chip's timing treats the pin's wire as a lumped load. The read-back fails
  above 7 ps, which is the bar the integration notes give the chip (section
  5.2); runs 16, 20 and 21 measured at most 4.9 ps.
- The block has one level, so flat timing across a hierarchy does not apply.
- Timing, power and IR drop that involve the SRAMs rest on their typical-only
  Liberty views (timing with a 10% derate), and are estimates. The power check
  takes 46.6 mW for the seven SRAMs from those views, while the power grid and
  the IR check assume the specification's 2 mW per macro (integration notes,
  section 11).
- The sign-off DRC covers 47 of 231 windows, and LVS extracts no device.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `isiro_vse` |
| sim/macros/ | behavioural models of the three SRAM macros |
| tb/ | self-checking testbench, ring chain bench, score pipeline bench, reset and scan benches |
| model/ | bit-exact Python reference model and the case generator |
| tests/cases/ | generated test cases (graphs, vectors, tables, queries, expected results) |
| constraints/ | SDC for the modes `func` and `shift`, and the flow SDC |
| flow/ | OpenROAD-flow-scripts configuration, Tcl hooks, the routed-database ECO stage and the view writers |
| scripts/ | the project's own checks (fanout, SLVT share, stage balance, floorplan and spares, supply, reset, overlap, mutant proofs, scan shift, scan capture, IR feed points) and reports (hold buffers, known risks, ECO wires) |
| views/ | the committed LEF and the max and min Liberty views at SS and FF, written by `make views`, and in views/eco those of release 1.2 |
| eco/ | release 1.2: the patch of the RTL, model, cases and benches, its design description, the metal-only ECO stage (with the held route's scratch design, route and splice) and its timing report, and the record of release 1.1's layout |
| formal/ | the surviving mutants as exact RTL edits, and the miter and environment of their proofs |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | table of runs, a record of each run that decided something, signoff.csv |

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
| `make test` | the test command that CI runs: model unit tests, cases against their generator, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset run, the overlap check, the mutant proofs, `make eco-test`, the flow through detailed placement, `signoff run --early` on the placed database, and the own checks (fanout, SLVT, stage balance, floorplan and spares, supply, scan shift) against signoff/pending |
| `make synth`, `make place`, `make route` | the flow stages, each from the one before |
| `make final` | the flow to GDS, ending with the routed-database ECO stage, which repairs hold at FF and pins over a limit, or passes the stock files through |
| `make formal` | the proofs that the four surviving mutants change no port behaviour (about 5 minutes) |
| `make views` | the hand-off views of the final database into build/views (GDS, LEF, max and min Liberty at SS and FF, netlists, SPEF, SDC by mode) |
| `make signoff` | `make final`, `make views`, the view read-back, a whole `signoff run`, every own check on the placed and final databases, the base check, and `make signoff-eco`; `SIGNOFF_FLAGS=--record` passes `--record` to both whole sign-off runs |
| `make -f flow/flow.mk eco-report` | the ECO stage's wires against the stock final DEF, net by net |
| `make eco-test` | release 1.2's patched copy: model tests, cases against the patched generator, `signoff run --only lock,design,bench` of signoff/isiro_vse_eco.toml |
| `make signoff-eco` | release 1.2 on the final database of `make final`: patched copy and its synthesis, the metal-only ECO stage, views and read-back, the ECO's sign-off and own checks |
| `make -f eco/eco.mk base-check` | the rebuilt frozen layout against eco/release_1_1_layout.txt |
| `make -f eco/eco.mk metal-eco ECO_ROUTE=held` | the ECO stage with its second route (scratch design with every other net held, splice), a trial that failed sign-off on corner spacing (run 22); the default `ECO_ROUTE=rules_off` is release 1.2's |
| `make cases` | regenerate tests/cases from the model |

A full `make signoff` of release 1.1 from a clean checkout took 2 h 57 min
at eight threads in run 17 (detailed routing about 90 min of it) and up to
22.7 GB of memory. Release 1.2's whole `make signoff` took 4 h 16 min and up
to 22.9 GB in run 21, with other jobs on the machine for part of it; its
ECO part is about an hour: synthesis of the patched RTL (5 min), the
metal-only ECO stage (21 min, 22.4 GB in run 21), its views and read-back
(about 15 min), its sign-off (about 15 min) and its own checks.
