# isiro-vse

isiro-vse is the SQ8 graph-search scoring engine of a near-memory vector search
accelerator. It runs a greedy beam search for one query at a time over a
neighbor graph in LPDDR5X, scores 32 bytes a cycle in a 32-lane multiply array,
keeps a sorted beam of 24 entries and reads memory through a 256-bit AXI4 read
master. It is one flat ASAP7 hard macro with seven SRAMs, clocked at 1.067 GHz.

![Placed layout](runs/layout.png)

The documents are in doc/: the specification (doc/specification.rst), the
interface (doc/interface.rst), the integration notes (doc/integration.rst) and
the design review (doc/design_review.rst).

## Status

The figures below come from commit 7d089a7 (run 05 in runs/, which is
`make test` from a clean clone, and `signoff run --only
lock,design,bench,coverage,mutants` on the same RTL). The
block is **not signed off**: the first whole `signoff run` (run 07, RTL of
commit dc2ab9b, before the DR-13 fix) ended SIGNOFF FAIL on electrical (scan
slews and unbuffered scan_out ports), rtl (layout older than the RTL) and
record, with the other 26 checks passing, DRC and LVS among them.

The picture shows the placed design of run 03, whose RTL differs from run 05
only by the ENABLE mask of DR-13: query loader (green), hop unit
(yellow), vector buffer (cyan), multiply array (magenta), beam unit (orange)
and the pass-through stages fenced at the west and east edges.

The measured results are listed against the specification's targets below.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Clock | 937.5 ps (1.067 GHz) | setup WNS +12.5 ps at SS after placement (flow SDC, ideal clocks, 5% OCV, 30 ps uncertainty) | run 05 |
| Setup at SS, hold at SS and FF, with extraction | no negative slack | not measured | |
| Vector throughput (`bench_vector_cycles`) | at most 4.0 cycles | 3.556 | bench run test=workload |
| Pass-through latency (`bench_passthrough_latency`) | exactly 2 | 2 | bench run test=workload |
| Score latency | at most 9 cycles | 6 | tb/score_pipeline_tb.sv, RTL assertion |
| Score stage balance at SS | within 140 ps | 301.9 ps at placement (S3 528.3, S5 830.2) | run 05, open |
| Fanout of datapath flops | at most 32 loads | 0 flops over 32, synthesized and placed | run 05 |
| SLVT share | at most 35% | 21.2% | run 05 |
| Static IR drop | at most 3% per rail | not measured | |
| Placed cells | about 50,000 | 50,023 at BEAM_WIDTH 24 | run 05 |
| Outline | 2:1 from 54% at RTL freeze | 207.36 x 103.68 um (52.3% after placement), before RTL freeze | run 05 |
| Mutants caught | 85% of all, 70% of control | 93.3% and 90.0% | signoff mutants |
| Coverage | 90% of lines and branches | 99.1% and 98.5% | signoff coverage |

Closed: the specification, interface and review table; the reference model and
generated cases; the full RTL at BEAM_WIDTH 24; the testbench, whose twelve
runs pass `signoff run --only lock,design,bench` with coverage and mutants;
the four-state reset run through a first query; the constraints by mode; the
flow through placement on the designed floorplan within the placement goal,
with all 17 scan chains shifting in simulation; the fanout, SLVT, floorplan
and supply checks. signoff's crossings and structure checks pass on the placed
netlist of run 03, outside CI.

Open:

- The score stage balance misses its limit (listed in signoff/pending). S5,
  the beam insertion, is the longest stage.
- The layout has to be rebuilt from the current RTL, with a buffer at each
  scan_out and a slew margin for scan_en, and signed off again (run 07).
- The block has one level, so flat timing across a hierarchy does not apply.
- The RTL is not frozen, and the outline is not fixed.

Timing that involves the SRAMs rests on their typical-only Liberty views with a
10% derate, and is an estimate.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `isiro_vse` |
| sim/macros/ | behavioural models of the three SRAM macros |
| tb/ | self-checking testbench, ring chain bench, score pipeline bench |
| model/ | bit-exact Python reference model and the case generator |
| tests/cases/ | generated test cases (graphs, vectors, tables, queries, expected results) |
| constraints/ | SDC for the modes `func` and `shift`, and the flow SDC |
| flow/ | OpenROAD-flow-scripts configuration and Tcl hooks |
| scripts/ | the project's own checks (fanout, SLVT share, stage balance, floorplan) |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is the project's
sign-off: only its SIGNOFF PASS signs the block off. It also uses
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, KLayout,
Python 3.11 and GNU make, as installed on the chip machine, and the ASAP7
platform of OpenROAD-flow-scripts.

## Commands

| Command | What it does |
|---|---|
| `make test` | the test command that CI runs: model unit tests, cases against their generator, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset run, the flow through detailed placement, `signoff run --early` on the placed database, and the own checks (fanout, SLVT, stage balance, floorplan, supply, scan shift) against signoff/pending |
| `make synth`, `make place`, `make route`, `make final` | the flow stages, each from the one before |
| `make signoff` | the flow to GDS and a whole `signoff run` |
| `make cases` | regenerate tests/cases from the model |
