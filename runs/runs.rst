.. ============================================================================
.. runs.rst: table of flow runs
.. ============================================================================

=========
Runs
=========

Each run that decided something has its own record in this folder. Timing is at
SS with the flow SDC (scan_en free), 5% OCV and 30 ps setup uncertainty, and
comes from the flow's placement or routing estimates, not from extraction.
Hold is at FF after the clock tree. The DRC count is the detailed router's own
count, except in signoff rows, where timing, hold and DRC come from signoff's
extraction and deck at the worst corner, and cells are its placed count. The
global-route setup misses of runs 06 and 08 lie on scan_en paths, which only
the flow SDC times.

=== ============================ =========== ========== ========== ========== =============== ===== ========== ========
Run RTL                          Stage       WNS (ps)   TNS (ps)   Hold (ps)  Overflow        DRC   Area (um2) Cells
=== ============================ =========== ========== ========== ========== =============== ===== ========== ========
01  491056a, BEAM_WIDTH 32       placement   -105.4     -1602.1    n/a        2.12% GP tiles  n/a   10,830     58,656
02  491056a, BEAM_WIDTH 32       placement   +20.4      0          n/a        0.31% GP tiles  n/a   11,420     55,552
02  491056a, BEAM_WIDTH 32       global rt.  n/a        n/a        n/a        353 edges       n/a   n/a        n/a
03  dc2ab9b, BEAM_WIDTH 24       placement   +18.4      0          n/a        0.33% GP tiles  n/a   10,897     50,046
04  dc2ab9b, setup margin 290    placement   +44.8      0          n/a        n/a             n/a   n/a        49,977
05  7d089a7, BEAM_WIDTH 24       placement   +12.5      0          n/a        0.37% GP tiles  n/a   10,898     50,023
06  dc2ab9b, BEAM_WIDTH 24       global rt.  -0.01      -0.01      +9.3       0               n/a   11,467     58,150
06  dc2ab9b, BEAM_WIDTH 24       det. route  n/a        n/a        n/a        n/a             0     n/a        n/a
07  dc2ab9b, BEAM_WIDTH 24       signoff     +11.8      0          +5.5       0               0     n/a        55,214
08  9b21e91, frozen outline      placement   +28.0      0          n/a        n/a             n/a   10,894     52,899
08  9b21e91, frozen outline      global rt.  -39.1      -3,448.1   +9.7       0               n/a   11,457     57,975
08  9b21e91, frozen outline      det. route  n/a        n/a        n/a        n/a             0     n/a        n/a
08  9b21e91, frozen outline      signoff     +2.1       0          +5.1       0               0     n/a        55,094
09  run 08 + slew ECO            det. route  n/a        n/a        n/a        n/a             stop  n/a        n/a
10  run 08 + ECO, full re-route  signoff     +3.8       0          +5.1       0               13604 n/a        55,095
11  trial D (RTL of 745e3b7)     clock tree  +17.4 (1)  n/a        n/a        n/a             n/a   n/a        n/a
12  f096322, two-stage insertion placement   +59.8      0          n/a        n/a             n/a   10,939     52,255
12  f096322, two-stage insertion clock tree  +11.7      0          +12.0      n/a             n/a   11,250     53,970
12  f096322, two-stage insertion global rt.  +13.1      0          +12.0      0               n/a   11,536     57,882
12  f096322, two-stage insertion det. route  n/a        n/a        n/a        n/a             0     n/a        n/a
12  f096322, two-stage insertion signoff     +14.0      0          +4.0       0               0     n/a        54,994
=== ============================ =========== ========== ========== ========== =============== ===== ========== ========

(1) Run 11's figure is the functional SDC's after the tree. Its trials are
compared by stage balance in their record. From run 12 on, the flow SDC times
scan_en against 100 MHz shift clocks after the tree, so the flow's figures
hold no scan_en misses.

Between runs 02 and 03 the flow moved the pass-through port and hold buffers
into the fences and the table SRAM 12 um east, which took a global route of
the RTL of commit 1786767, with the stage-balance edits then in progress, from
353 overflowed edges to none, with a setup WNS of
-5.8 ps (scan_en paths of the flow SDC alone) and a hold WNS of +8.7 ps at FF.
That route has no record of its own because its RTL was superseded before it
was written up.
