.. ============================================================================
.. 05_ci_placement.rst: placement of commit 7d089a7 as CI runs it
.. ============================================================================

==================================================
Run 05: placement of commit 7d089a7 by make test
==================================================

Commit 7d089a7 adds the ENABLE mask of DR-13 (one synchronizer and one gate)
to the RTL of run 03. It was taken from a clean clone with an empty HOME
through `bash .ci/run`, which runs `make test`, in 19 min 30 s on this machine.
The run ended with::

    open items listed in signoff/pending: 1
    ci: 15 passed, 0 failed
    EXIT 0

The flow's report after detailed placement, at SS with the flow SDC, read::

    tns max 0.00
    worst slack max 12.49

The placed database holds 50,023 standard cells without taps and macros, with
10,898 um2 of cells at 52.3% utilization. Global placement ended with 242 of
its tiles (0.37%) overflowed. The own checks read as below.

====================== ======== ====================================================
Check                  Result   Figure
====================== ======== ====================================================
fanout, synthesized    PASS     0 datapath flops above 32 loads
fanout, placed         PASS     0 datapath flops above 32 loads
SLVT share             PASS     21.2% of 50,023 cells
floorplan              PASS
supply                 PASS
scan shift             PASS     17 chains, 573 to 574 flops on core_clk, 345 on ring_clk
reset, four-state      PASS
stage balance          FAIL     spread 301.9 ps (pending)
====================== ======== ====================================================

The stages read S1 633.2, S2 623.2, S3 528.3, S4 674.5 and S5 830.2 ps. S5 is
61 ps longer than in run 03 on a nearly equal netlist, which shows how much
the beam insertion moves with placement alone.
