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

STATUS_TABLE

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
| `make test` | the test command that CI runs: model unit tests, cases against their generator, `signoff run --only lock,design,bench,mutants`, the flow through detailed placement, `signoff run --early` on the placed database, and the own checks |
| `make synth`, `make place`, `make route`, `make final` | the flow stages, each from the one before |
| `make signoff` | the flow to GDS and a whole `signoff run` |
| `make cases` | regenerate tests/cases from the model |
