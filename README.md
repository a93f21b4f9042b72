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

## RTL freeze

The RTL is frozen at commit 9b21e91, the last commit that changes rtl/. Its
synthesis gives 50,348 cells with 7,260 um2 of standard cells and 2,821 um2 of
SRAM macros, and the scan netlist with the SRAMs holds 10,843 um2 when it
enters the floorplan. At 54% starting utilization this gives the outline
203.04 x 101.52 um (die area 20,612 um2, core 200.88 x 99.36 um, 54.3%), a 2:1
rectangle wide east to west, which the flow uses from commit d9d1508 on
(specification section 9.1). Later RTL changes need a reason from a report, a
review or a failing test.

## Status

The figures below come from the layout built from commit d9d1508 (run 08 in
runs/, `make -f flow/flow.mk redo-floorplan final`) and the whole `signoff
run` on its GDS, and from `make test` at commit f4e1ef0 for the placement
figures, which equal run 08's. The block is **not signed off**. A whole
`signoff run` on run 08's GDS with the committed configuration ends SIGNOFF
OPEN (28 checks pass, record among them against runs/signoff.csv): every check
passes except electrical, where 24 scan-enable pins
exceed the 320 ps slew limit at FF (330.5 ps), listed in signoff/pending. A
slew ECO on the routed database (flow/eco.tcl, runs 09 and 10) fixed the slews
but its re-route failed DRC and LVS, so it is not part of `make final`.

The picture shows the routed design of run 08: query loader (green), hop unit
(yellow), vector buffer (cyan), multiply array (magenta), beam unit (orange)
and the pass-through stages fenced at the west and east edges.

The measured results are listed against the specification's targets below.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock | 937.5 ps (1.067 GHz) | setup +2.1 ps at SS, +113.2 ps at TT, +160.0 ps at FF (extracted, 5% OCV, 30 ps uncertainty) | run 08 sign-off |
| Hold at SS, TT and FF | no negative slack | +5.1 ps at FF, +11.8 ps at TT, +12.6 ps at SS | run 08 sign-off |
| Scan shift timing | no negative slack | setup +5,413 ps at SS, hold +5.1 ps at FF | run 08 sign-off |
| Slew | at most 320 ps | 330.5 ps at FF on 24 scan-enable pins, open | run 08 sign-off |
| Vector throughput (`bench_vector_cycles`) | at most 4.0 cycles | 3.556 | bench run test=workload |
| Pass-through latency (`bench_passthrough_latency`) | exactly 2 | 2 | bench run test=workload |
| Score latency | at most 9 cycles | 6 | tb/score_pipeline_tb.sv, RTL assertion |
| Score stage balance at SS | within 140 ps | 350.1 ps on the extracted parasitics (S3 563.4, S5 913.5), 274.3 ps at placement, open | run 08 |
| Fanout of datapath flops | at most 32 loads | 0 flops over 32, synthesized, placed and final | run 08 |
| SLVT share | at most 35% | 21.2% | `make test` |
| Static IR drop | at most 3% per rail | 1.82% (12.7 mV) | run 08 sign-off |
| Clock slew, clock skew, port skew | signoff's limits | 37 ps, 60 ps, 26 ps | run 08 sign-off |
| Placed cells | about 50,000 | 50,018 after placement, 55,094 routed | `make test`, run 08 |
| Outline | 2:1 from 54% at RTL freeze | 203.04 x 101.52 um, die 20,612 um2, 57.4% routed | run 08 |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS pass (metal traced to cell pins, no ASAP7 LVS deck) | run 08 sign-off |
| Power on the workload | estimate | 65.8 mW, of which SRAMs 46.5 mW | run 08 sign-off |
| Mutants caught | 85% of all, 70% of control | 93.3% and 90.0% | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% and 98.5% | signoff coverage, in CI |

Closed: the specification, interface and review table; the reference model and
generated cases; the full RTL at BEAM_WIDTH 24, frozen; the testbench, whose
twelve runs pass with coverage and mutants in CI; the four-state reset run
through a first query; the constraints by mode; the flow from synthesis to GDS
on the frozen outline, with scan, clock tree, power grid, routing and fill; the own checks on the placed and the final
database (fanout, SLVT, floorplan, supply, scan shift through all 17 chains,
IR feed points). signoff's checks pass on run 08's GDS except electrical:
timing in both modes at SS, TT and FF, gate-level simulation, equivalence,
crossings, structure, IR drop, power, DRC and LVS.

Open:

- The score stage balance misses its limit (listed in signoff/pending). S5,
  the beam insertion, is the longest stage, and three attempts have missed it.
- 24 scan-enable pins exceed the slew limit at FF (listed in signoff/pending).
  The slew ECO must be made to route clean, for example by applying the split
  before the stock detailed route step.
- The block has one level, so flat timing across a hierarchy does not apply.
- The hand-off views (LEF, Liberty timing views per corner) are not written
  yet.
- The SRAM power reads 46.5 mW in the power check, far above the 2 mW a macro
  that the power grid assumes. It comes from the SRAMs' Liberty views and was
  not looked into.

Timing, power and IR drop that involve the SRAMs rest on their typical-only
Liberty views (timing with a 10% derate), and are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `isiro_vse` |
| sim/macros/ | behavioural models of the three SRAM macros |
| tb/ | self-checking testbench, ring chain bench, score pipeline bench, reset and scan benches |
| model/ | bit-exact Python reference model and the case generator |
| tests/cases/ | generated test cases (graphs, vectors, tables, queries, expected results) |
| constraints/ | SDC for the modes `func` and `shift`, and the flow SDC |
| flow/ | OpenROAD-flow-scripts configuration, Tcl hooks and the slew ECO |
| scripts/ | the project's own checks (fanout, SLVT share, stage balance, floorplan, supply, reset, scan shift, IR feed points) |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | table of runs, a record of each run that decided something, signoff.csv |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the block off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout, Python 3.11 and GNU make, as installed on the chip machine,
and the ASAP7 platform of OpenROAD-flow-scripts.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model unit tests, cases against their generator, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset run, the flow through detailed placement, `signoff run --early` on the placed database, and the own checks (fanout, SLVT, stage balance, floorplan, supply, scan shift) against signoff/pending |
| `make synth`, `make place`, `make route` | the flow stages, each from the one before |
| `make final` | the flow to GDS |
| `make -f flow/flow.mk eco` | the slew ECO on the routed database and its GDS (flow variant eco), not yet clean |
| `make signoff` | `make final`, a whole `signoff run`, and every own check on the placed and final databases |
| `make cases` | regenerate tests/cases from the model |

A full `make signoff` from a clean checkout takes about two hours at eight
threads and about 20 GB of memory.
