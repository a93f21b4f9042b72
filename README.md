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
synthesized netlist. Synthesis gives 50,096 cells.

## Status

The block is **signed off**. The figures below come from run 12 (runs/), the
layout that `make -f flow/flow.mk final` built at eight threads in an empty
build folder with the flow of commit 40cad2f, and from its whole `signoff run`
at commit b46ccb9, which ended

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: frozen, antenna, levels, faults, record

with every own check on the placed and final databases passing and
signoff/pending empty. Run 13 then ran `make signoff` at eight threads in a
clean clone of commit b46ccb9 with an empty build folder. It rebuilt the same
databases (the same sha1 at every stage, synthesis to fill), wrote the same
views and ended SIGNOFF PASS with every own check passing. With `--release`,
sign-off of run 12 also passed (30 checks), so commit b46ccb9 is release 1.0
of the block. CI (`.ci/run`, `make test`) passed on commit f350c09 from a
clean clone with an empty HOME in 19.6 minutes.

The picture shows the routed design of run 12: query loader (green), hop unit
(yellow), vector buffer (cyan), multiply array (magenta), beam unit (orange)
and the pass-through stages fenced at the west and east edges.

The measured results are listed against the specification's targets below.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock | 937.5 ps (1.067 GHz) | setup +14.0 ps at SS, +116.5 ps at TT, +169.2 ps at FF (extracted, 5% OCV, 30 ps uncertainty) | run 12 sign-off |
| Hold at SS, TT and FF | no negative slack | +4.0 ps at FF, +15.1 ps at TT, +23.9 ps at SS | run 12 sign-off |
| Scan shift timing | no negative slack | setup +5,353 ps at SS, hold +4.0 ps at FF | run 12 sign-off |
| Slew | at most 320 ps | 312.5 ps (SS), 0 pins over | run 12 sign-off |
| Vector throughput (`bench_vector_cycles`) | at most 4.0 cycles | 3.559 | bench run test=workload |
| Pass-through latency (`bench_passthrough_latency`) | exactly 2 | 2 | bench run test=workload |
| Score latency | at most 9 cycles | 7 | tb/score_pipeline_tb.sv, RTL assertion |
| Score stage balance at SS | within 140 ps | 74.8 ps on the extracted parasitics (S3 619.6 to S2 694.4 ps), 78.5 ps at placement | run 12, `make test` |
| Fanout of datapath flops | at most 32 loads | 0 flops over 32, synthesized, placed and final | run 12, `make test` |
| SLVT share | at most 35% | 14.8% placed, 13.9% final | `make test`, run 12 |
| Static IR drop | at most 3% per rail | 1.82% (12.8 mV) | run 12 sign-off |
| Clock slew, clock skew, port skew | signoff's limits | 44.5 ps, 76.2 ps, 33.2 ps | run 12 sign-off |
| Placed cells | about 50,000 | 52,255 placed, 54,994 routed | run 12 |
| Outline and utilization | 2:1 from 54% at RTL freeze | 203.04 x 101.52 um, die 20,613 um2, 54.8% placed, 57.8% routed | run 12 |
| DRC, LVS | no error beyond a stock block's | 0 violations, LVS pass (metal traced to cell pins, no ASAP7 LVS deck) | run 12 sign-off |
| Power on the workload | estimate | 66.5 mW, of which SRAMs 46.6 mW (typical-only models) | run 12 sign-off |
| Mutants caught | 85% of all, 70% of control | 93.3% (28 of 30) and 90.0% (18 of 20) | signoff mutants |
| Coverage | 90% of lines and branches | 99.2% and 98.5% | signoff coverage, in CI |

Closed: the specification, interface and review table; the reference model
and generated cases; the RTL at BEAM_WIDTH 24 with the two-stage insertion;
the testbench, whose twelve runs pass with coverage and mutants in CI, and the
score pipeline bench; the four-state reset run through a first query; the
constraints by mode; the flow from synthesis to GDS on the frozen outline,
with scan and its planned scan_en tree, clock tree, power grid, routing, fill
and the routed-database ECO stage; the own checks on the placed and the final
database (fanout, SLVT, stage balance, floorplan, supply, scan shift through
all 17 chains, IR feed points); the hand-off views (`make views`) with the
LEF and Liberty committed in views/ and held equal by sign-off; the
integration notes.

Open, and known weaknesses:

- Hold at FF is +4.0 ps on one register-to-register path in the hop unit.
  Routing took 8.0 ps there after repair, so the 6 ps that the
  specification's section 11 aims at for flat timing at a top are not left.
- The routed-database ECO stage had nothing to repair in run 12. A trial with
  a lowered slew limit on run 12's database (run 14) rebuilt five nets and
  started the full re-route, but was stopped for memory beside the release
  run, so that the stage routes clean after a repair is not yet shown.
- The block has one level, so flat timing across a hierarchy does not apply.
- Timing, power and IR drop that involve the SRAMs rest on their typical-only
  Liberty views (timing with a 10% derate), and are estimates. The power check
  takes 46.6 mW for the seven SRAMs from those views, while the power grid and
  the IR check assume the specification's 2 mW per macro (integration notes,
  section 11).
- The timing views drop the block's derates and the earliest output paths
  (integration notes, section 5.3).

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
| scripts/ | the project's own checks (fanout, SLVT share, stage balance, floorplan, supply, reset, scan shift, IR feed points) and reports (hold buffers, known risks) |
| views/ | the committed LEF and SS and FF Liberty views, written by `make views` |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| runs/ | table of runs, a record of each run that decided something, signoff.csv |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the block off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus
Verilog, KLayout, Python 3.11, GNU make and ImageMagick (for the layout
picture only), as installed on the chip machine,
and the ASAP7 platform of OpenROAD-flow-scripts.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model unit tests, cases against their generator, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset run, the flow through detailed placement, `signoff run --early` on the placed database, and the own checks (fanout, SLVT, stage balance, floorplan, supply, scan shift) against signoff/pending |
| `make synth`, `make place`, `make route` | the flow stages, each from the one before |
| `make final` | the flow to GDS, ending with the routed-database ECO stage, which repairs pins over a limit or passes the stock files through |
| `make views` | the hand-off views of the final database into build/views (GDS, LEF, SS and FF Liberty, netlists, SPEF, SDC by mode) |
| `make signoff` | `make final`, `make views`, a whole `signoff run`, and every own check on the placed and final databases |
| `make cases` | regenerate tests/cases from the model |

A full `make signoff` from a clean checkout took 150 minutes at eight threads
in run 13 (detailed routing 105 of them) and up to 23 GB of memory.
