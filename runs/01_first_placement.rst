.. ============================================================================
.. 01_first_placement.rst: first placement and the choice of BEAM_WIDTH
.. ============================================================================

======================================================
Run 01: first placement and the choice of BEAM_WIDTH
======================================================

The whole RTL at BEAM_WIDTH 32 (commit 491056a) was taken through synthesis
and detailed placement on the trial outline of 196 x 98 um, with the first
version of the floorplan scripts, to count cells and read the first timing.

The flow's report after detailed placement, at the slow corner with the flow
SDC, read::

    detailed place report_tns
    tns max -1602.11
    detailed place report_wns
    wns max -105.37
    core_clk period_min = 1042.87 fmax = 958.89

The placed database held 58,656 standard cells without taps and macros
(39,373 logic, 7,134 inverters, 5,201 buffers, 6,948 flops and clock gates),
against the plan's 45,000 placed cells at 32 entries and the specification's
50,000. Global placement ended with 2.12% of its routing tiles overflowed.

The beam grows by about 365 cells an entry at synthesis, so BEAM_WIDTH 24
removes about 2,900 synthesized cells and roughly 3,200 placed ones. That is
still above 50,000, but it is the accepted width nearest to it, and BEAM_WIDTH
was set to 24. The 50,000-cell plan is not reachable within 24 to 48 entries:
the units came out larger than their estimates (multiply array 20,500 against
17,000 at synthesis, beam 12,800 against 9,300, hop unit, vector buffer and
loader 15,100 against 8,700).

======================= ============ ============
Figure                  Run 01       Plan
======================= ============ ============
BEAM_WIDTH              32           32 (24..48)
Placed cells            58,656       45,000
Cell area (um2)         10,830
Setup WNS at SS (ps)    -105.4       > -47
======================= ============ ============

The timing of this run was not analysed further, because the floorplan and the
SDC changed before the next run.
