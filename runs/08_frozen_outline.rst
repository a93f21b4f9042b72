.. ============================================================================
.. 08_frozen_outline.rst: rebuild at the frozen outline and whole signoff run
.. ============================================================================

==================================================
Run 08: rebuild at the frozen outline
==================================================

The RTL of commit 9b21e91 was frozen, and the outline was sized from it at 54%
starting utilization (specification section 9.1): 203.04 x 101.52 um in place
of 207.36 x 103.68 um. `make -f flow/flow.mk redo-floorplan final` at commit
d9d1508 built the layout from synthesis to GDS at eight threads in 89 minutes,
with a buffer at each scan_out, a slew margin of 10% and the renamed SRAM
clock leaf nets that run 07 asked for. The IR feed points were then
regenerated from the routed straps (commit 789e480), and
`signoff run signoff/isiro_vse.toml --record` ran on the GDS.

The smaller core shortened the wires, and placement met timing with more room
than run 05 did. Global route and detailed route converged as below::

    placement      setup WNS +28.0 ps (ideal clocks), 52,899 cells, 54.6%
    clock tree     after repair: setup +2.74 ps, hold +10.01 ps, 3,156 hold buffers
    global route   0 overflow, setup -39.1 ps (scan_en into the ring node, flow SDC only), hold +9.7 ps
    detailed route 17,022 / 2,318 / 1,513 / 41 / 11 / 2 / 2 / 0 violations

The sign-off verdict was::

    FAIL  electrical   9 of 13 items passed
          fail slew/func/FF: 24 pins over; worst u_hop_unit/g_slot[21].u_slot_gate/u_icg/SE 0.3305 ns (at most 0.32)
    SIGNOFF FAIL isiro_vse (not signed off): 27 passed; failed: electrical

Every other check passed, rtl and record among them, which failed in run 07.
The main figures follow.

============================ ==============================================
Figure                       Value
============================ ==============================================
Setup slack, func            SS +2.1 ps, TT +113.2 ps, FF +160.0 ps
Hold slack, func             FF +5.1 ps, TT +11.8 ps, SS +12.6 ps
Setup slack, shift           SS +5,413 ps, FF +5,643 ps
Static IR drop               1.82% (12.7 mV)
Power on the workload        65.8 mW, of which SRAMs 46.5 mW
Clock slew, skew, port skew  37 ps, 60 ps, 26 ps
Cells, utilization           55,094 placed, 57.4%
DRC, router markers          0, 0
============================ ==============================================

The slew miss is on one scan_en net. A BUFx12f placed by repair drives 87
scan-enable pins (94 fF) across 40 um, from the multiply array to the hop
unit's clock gates. The flow's repair held it under 288 ps at global route,
and the detailed routes raised it to 320 ps at SS and 330 ps at FF. The slew ECO of runs 09 and 10 on this routed database fixed
the slews but not cleanly (09_slew_eco.rst), so the miss stands in
signoff/pending and run 08's layout remains the signed-off candidate.

The own checks on the final database ran from `make -f flow/flow.mk
checks-final`: fanout passes (0 datapath flops over 32 loads), all 17 chains
shift in simulation, and the committed IR feed points equal the routed ones.
The score stage balance, measured on the extracted parasitics at SS with the
functional SDC, misses as before::

    S1    664.4 ps   S2    662.2 ps   S3    563.4 ps   S4    680.8 ps
    S5    913.5 ps  u_multiply_array/g_score[0].copy_value[15] -> u_beam_unit/g_entry[1].u_entry_gate/u_icg/ENA
    spread 350.1 ps, limit 140 ps
