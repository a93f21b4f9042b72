.. ============================================================================
.. 07_first_signoff.rst: first whole signoff run on the routed block
.. ============================================================================

==================================================
Run 07: first whole signoff run
==================================================

The routed database of run 06 (RTL of commit 8c7550e, which equals dc2ab9b in
rtl/) was filled and streamed to GDS, and `signoff run signoff/isiro_vse.toml`
ran on it in both modes. The SRAM clock leaves were rebuilt after the
leaf-name fix, and seven clock leaf nets were renamed in the final database
before the run. Those flow edits are not committed yet. The verdict was::

    FAIL  electrical   6 of 13 items passed
    FAIL  rtl          3 of 6 items passed
    SIGNOFF FAIL isiro_vse (not signed off): 26 passed; failed: rtl, electrical, record

Every other check passed, among them slack, clocks, crossings, equiv, gatesim,
ir, drc and lvs. The main figures follow.

============================ ==============================================
Figure                       Value
============================ ==============================================
Setup slack, func            SS +11.8 ps, TT +119.0 ps, FF +176.4 ps
Hold slack, func             FF +5.5 ps, TT +12.5 ps, SS +18.7 ps
Setup slack, shift           SS +5,423 ps, FF +5,662 ps
Static IR drop               1.96% (13.7 mV)
Power on the workload        66.0 mW
Clock slew, skew, port skew  33 ps, 57 ps, 28 ps
Cells, utilization           55,214 placed, 55.0%
DRC, router markers          0, 0
============================ ==============================================

The misses have these causes. electrical: 12 scan-enable pins in the beam unit
reach 332 ps of slew against 320 ps, and 15 of the 17 scan_out ports are driven
by the chain's last flop with no buffer. rtl: the layout was built from RTL
older than the ENABLE mask of DR-13, so query_ready and 143 registers differ.
record: runs/signoff.csv has not been written yet. The fixes (a buffer at each
scan_out, a slew margin, a rebuild from the current RTL) were tried only
through placement and wait for the next full run.
