.. ============================================================================
.. 03_placement.rst: placement of the committed RTL at BEAM_WIDTH 24
.. ============================================================================

==================================================
Run 03: placement at BEAM_WIDTH 24
==================================================

The RTL of commit dc2ab9b (BEAM_WIDTH 24, fanout fixes, S4 split across S3
and S4) was taken from a clean clone through synthesis and detailed placement
by `make test`, as CI runs it, on the 207.36 x 103.68 um outline. Timing is at
SS with the flow SDC, ideal clocks, scan flops and chains, clock gates, 5% OCV
and 30 ps setup uncertainty.

The flow's report after detailed placement, and the review script's summary,
read::

    tns max 0.00
    wns max 0.00
    worst slack max 18.42
    worst slack min -5.59
    RUDY: peak 109%, 54 of 65703 tiles above 100%

Global placement ended with 216 of its tiles (0.33%) overflowed. The hold
figure is with ideal clocks before the tree and is repaired at the clock tree
stage. The placed database holds 50,046 standard cells without taps and macros
(31,120 logic, 6,213 inverters, 3,062 buffers, 9,651 flops and clock gates),
52,982 instances with taps and macros, and 10,897 um2 of cells at 52.3%
utilization.

The project's checks on this database gave the lines below.

====================== ======== ====================================================
Check                  Result   Figure
====================== ======== ====================================================
fanout, synthesized    PASS     0 datapath flops above 32 loads of 9,519
fanout, placed         PASS     0 datapath flops above 32 loads
SLVT share             PASS     21.1% of 50,046 cells, limit 35%
floorplan              PASS     utilization, keep-outs, pins, macros, fences, chains
supply                 PASS     105,964 supply pins on their nets
stage balance          FAIL     spread 235.2 ps, limit 140 ps (pending)
====================== ======== ====================================================

The score stages measured as below. S5, the beam insertion, stays the longest
because the insert decision of each entry fans out to its 56-bit entry mux and
the shift from its neighbor. S3 is the shortest. Closing the spread needs the
insertion to be split or S1 to S3 to be regrouped, which is left for the next
change of the RTL.

====== ========== ==========================================================
Stage  Delay (ps) Worst path
====== ========== ==========================================================
S1     656.9      partial-product pair sum
S2     631.6      compressor tree to five rows
S3     533.9      accumulator and block carries
S4     645.6      block carry resolution, saturation, replicated score
S5     769.0      beam compare and insertion
====== ========== ==========================================================

======================= ============ ============ ============
Figure                  Run 02       Run 03       Target
======================= ============ ============ ============
BEAM_WIDTH              32           24           24..48
Placed cells            55,552       50,046       about 50,000
Setup WNS at SS (ps)    +20.4        +18.4        > -47
Stage spread (ps)       289.9        235.2        140
Flops over 32 loads     79           0            0
======================= ============ ============ ============
