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

Release 1.1 is the RTL, flow and views of commit f659548, with the sign-off
record (runs/signoff.csv) of commit 34b88e8. The commits after f659548 change
only documents, records and the categories of the ECO wire report. Its figures come from run 16 (runs/), a
`make signoff` at eight threads in a clean clone with an empty build folder:
placement and routing with the flow of commit 137e7cd, and the ECO stage,
views and own checks of commit 7f9d2e6, which came into the clone while it
routed. The only RTL change since release 1.0 is an assertion, and its
synthesized netlist is byte-identical to release 1.0's. Sign-off of run 16
at commit f659548, which holds its views, ended

    SIGNOFF PASS isiro_vse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

with `--record` (runs/signoff.csv), and with `--release`

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

and every own check on the placed and final databases passed. The lock check
was not applicable in the clone, which has no locked limits beside it; the
locked limits are copied into signoff/. CI (`.ci/run`, `make test`) passed
on commit 264fee4 from a clean clone with an empty HOME in 21.4 minutes
(18 passed, 0 failed).

Changes since release 1.0 (commit b46ccb9):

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

The measured results are listed against the specification's targets below.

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
| Timing views | not optimistic | at most 4.9 ps optimistic with the sign-off derates (lumped pin load) | run 16, views-readback |
| Power on the workload | estimate | 66.6 mW, of which SRAMs 46.6 mW (typical-only models) | run 16 sign-off |
| Mutants caught | 85% of all, 70% of control | 93.3% (28 of 30) and 90.0% (18 of 20), the four survivors proved unobservable (`make formal`) | signoff mutants |
| Coverage | 90% of lines and branches | 99.2% and 98.5% | signoff coverage, in CI |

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
integration notes.

Open, and known weaknesses:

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
- The views are optimistic by up to 4.9 ps at a pin with a long input wire,
  because the chip's timing treats the pin's wire as a lumped load.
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
| views/ | the committed LEF and the max and min Liberty views at SS and FF, written by `make views` |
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
| `make test` | the test command that CI runs: model unit tests, cases against their generator, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset run, the overlap check, the mutant proofs, the flow through detailed placement, `signoff run --early` on the placed database, and the own checks (fanout, SLVT, stage balance, floorplan and spares, supply, scan shift) against signoff/pending |
| `make synth`, `make place`, `make route` | the flow stages, each from the one before |
| `make final` | the flow to GDS, ending with the routed-database ECO stage, which repairs hold at FF and pins over a limit, or passes the stock files through |
| `make formal` | the proofs that the four surviving mutants change no port behaviour (about 5 minutes) |
| `make views` | the hand-off views of the final database into build/views (GDS, LEF, max and min Liberty at SS and FF, netlists, SPEF, SDC by mode) |
| `make signoff` | `make final`, `make views`, the view read-back, a whole `signoff run`, and every own check on the placed and final databases |
| `make -f flow/flow.mk eco-report` | the ECO stage's wires against the stock final DEF, net by net |
| `make cases` | regenerate tests/cases from the model |

A full `make signoff` from a clean checkout took 2 h 49 min at eight threads
in run 16 (detailed routing 90 min of it, the ECO stage's route 10 min) and
up to 22.7 GB of memory.
