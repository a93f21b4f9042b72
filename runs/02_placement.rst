.. ============================================================================
.. 02_placement.rst: placement on the designed floorplan, fanout and balance
.. ============================================================================

=========================================================
Run 02: placement on the designed floorplan
=========================================================

The same RTL (commit 491056a, BEAM_WIDTH 32) was placed on the designed
floorplan with the outline recomputed from the synthesized cell area at 54%
starting utilization: 207.36 x 103.68 um. Macros, pins, fences, power grid and
scan swap were as the flow scripts give them, and the chains were stitched
after global placement. Timing is at SS with the flow SDC, ideal clocks, scan
flops, clock gates, 5% OCV and 30 ps uncertainty.

The flow's report after detailed placement read::

    tns max 0.00
    wns max 0.00
    worst slack max 20.39
    worst slack min -8.86

The worst setup path was the result_ready input to the beam's result register
against the 515 ps port budget. The worst register-to-register slack was
+92.5 ps. Global placement ended with 0.31% of its tiles overflowed, and the
RUDY map peaked at 128% in 267 of 65,703 tiles.

Two of the project's checks failed on this database. scripts/check_fanout.tcl
found 79 flops over 32 loads, the worst being binary 32-way selects in the hop
unit and vector buffer (up to 803 loads a bit). scripts/check_stage_balance.tcl
measured the score stages as below, a spread of 290 ps against 140 ps.

====== ========== ==========================================================
Stage  Delay (ps) Worst path
====== ========== ==========================================================
S1     620.4      partial-product pair sum
S2     612.0      compressor tree to five rows
S3     482.3      accumulator
S4     741.5      carry-propagate add, saturation, replicated score
S5     772.2      beam compare and insertion
====== ========== ==========================================================

The fanout was fixed in the RTL by one-hot selects into AND-OR trees and kept
register copies (commit 1786767), which took the synthesized design from 52,551
to 50,265 cells at BEAM_WIDTH 24. The stage balance is taken up in the next run.
The clock tree and a first global route were also tried on this database: the
route overflowed on 353 edges (214 of them on M6, where the pass-through bus
runs) and was not pursued.
