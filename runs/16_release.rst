.. ============================================================================
.. 16_release.rst: spare cells, incremental ECO and release 1.1
.. ============================================================================

==================================================
Run 16: release 1.1 from a clean checkout
==================================================

Run 16 is `make signoff NUM_CORES=8` in a clean clone of commit 137e7cd with
an empty build folder. Against run 12 it adds the spare-cell clusters of the
specification's section 9.5, which change placement, and it ends with the
incremental ECO stage, the max and min timing views and the scan capture
simulation. Those later steps, and the RTL with the four-cycle assertion,
came into the clone by `git pull` while it routed, before `make final`
reached the ECO stage (commit 7f9d2e6). The RTL change is an assertion only,
and a synthesis of it at commit ab1b21c gave a byte-identical 1_2_yosys.v
(sha1 3f16aca9, the same as runs 12 and 16).

Stages
======

The stages converged as below, with run 12's figures beside them. Placement
is read with ideal clocks, the later stages with propagated clocks, all from
the flow's own reports.

=============== ========================================= =========================================
Stage           Run 12                                    Run 16
=============== ========================================= =========================================
placement       setup +59.8 ps, 10,939 um2, 52,255 cells  setup +58.8 ps, 11,074 um2, 53,386 cells
clock tree      setup +11.7 ps, hold +12.0 ps             setup +20.7 ps, hold +12.0 ps
global route    0 overflow, setup +13.1 ps, hold +12.0 ps 0 overflow, setup +12.8 ps, hold +11.8 ps
detailed route  17,910 / 2,373 / 1,634 / 111 / 33 / 2 /   17,967 / 2,372 / 1,662 / 142 / 80 / 18 /
                2 / 0, 99 min                             18 / 0, 90 min, 22.1 GB
=============== ========================================= =========================================

The placer legalized the 87 clusters (1,131 cells, 134.5 um2) with the other
cells::

    [INFO FLW-0931] Spare cells: 87 clusters (20 moved off keep-outs, 0 dropped, 1 added in gaps), 1131 cells, 134.5 um2.

ECO stage
=========

The stock route left one hold endpoint at FF under 6 ps, a scan input. The
stage repaired the three endpoints under 9 ps in one round::

    ECO: before, worst slew 307.6 ps, 0 pins over a limit, 29 over the targets (slew 288 ps)
    ECO: before, setup at SS +11.0 ps (u_beam_unit/result_data[2]/D), hold at FF +5.7 ps (u_multiply_array/g_weight[15].slot_weight[2][9]/SI)
    ECO: after, setup at SS +11.0 ps (u_beam_unit/result_data[2]/D), hold at FF +9.1 ps (u_hop_unit/g_slot[2].slot_id[22]/D)
    ECO: round 1 done, every hold endpoint at FF at 6 ps or more

========================================================== ========== ========== ============
Endpoint                                                   Hold (ps)  Hold (ps)  Setup (ps)
========================================================== ========== ========== ============
``u_multiply_array/g_weight[15].slot_weight[2][9]/SI``     +5.7       +21.8      762.7, 731.0
``u_beam_unit/g_entry[10].stored_id[1]/SI``                +7.8       +18.9      761.9, 735.6
``u_hop_unit/g_slot[6].slot_id[21]/SI``                    +9.0       +20.7      749.8, 723.9
========================================================== ========== ========== ============

It placed three ``BUFx2_ASAP7_75t_R`` with every other cell locked and took
the wires off six nets. The router's passes left 4 and then 0 violations in
10 min 21 s at eight threads (21.6 GB peak). Compared net by net with the stock
final DEF, 55,435 of 55,711 nets kept their wires exactly, 273 clock nets kept
their paths with the TAPER mark of run 15, no net that the stage did not
edit got a new wire, and 3 nets are new. Every functional hold endpoint at FF
already had 9.1 ps or more before the stage, so the real case of the stage
is run 15 (run 12's database with its +4.0 ps).

Sign-off
========

The sign-off inside `make signoff` failed only the rebuilt check, because the
max and min views were new files that could only be committed after `make
views` had written them::

    ERROR rebuilt      1 of 2 items passed
            error run: rebuilt.committed: there is no file views/isiro_vse_SS_max.lib
    SIGNOFF FAIL isiro_vse (not signed off): 28 passed; failed: rebuilt; not applicable: lock, frozen, antenna, levels, faults

Commit f659548 then took the LEF and the four views from run 16's build
folder, the clone pulled it, and two more sign-off runs on the same layout
passed::

    signoff run signoff/isiro_vse.toml --record
    SIGNOFF PASS isiro_vse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

    signoff run signoff/isiro_vse.toml --release
    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable because the clone has no locked limits
beside it.

The main figures against run 12 follow.

============================ ========================== ==========================
Figure                       Run 12                     Run 16
============================ ========================== ==========================
Setup slack, func            SS +14.0 ps                SS +12.8 ps
Hold slack, func             FF +4.0 ps                 FF +9.1 ps
Setup slack, func, TT and FF +116.5 ps, +169.2 ps       +111.0 ps, +159.9 ps
Hold slack, func, TT and SS  +15.1 ps, +23.9 ps         +17.7 ps, +22.5 ps
Setup slack, shift, SS       +5,353 ps                  +5,363 ps
Worst slew                   312.5 ps at SS (0 over)    307.6 ps at SS (0 over)
Score stage spread, SS       74.8 ps                    71.4 ps (79.3 ps placed)
SLVT share                   14.8% placed, 13.9% final  14.5% placed, 13.6% final
Static IR drop               1.82% (12.8 mV)            1.82% (12.8 mV)
Power on the workload        66.5 mW                    66.6 mW
Clock slew, skew, port skew  44.5, 76.2, 33.2 ps        42.0, 73.1, 29.4 ps
Placed cells, utilization    54,994, 57.8%              56,231, 58.5%
Wire length                  374,873 um                 375,987 um
DRC stock markers            19,731                     20,069
============================ ========================== ==========================

The worst paths at SS (setup) and FF (hold) of the functional mode were::

    setup SS +12.8 ps  result_ready -> u_beam_unit/result_data[2]
    setup SS +13.7 ps  query_valid -> u_query_loader/beat_values[16]
    hold  FF +9.1 ps   u_hop_unit/g_new_id[0].id_copy[22] -> u_hop_unit/g_slot[2].slot_id[22]
    hold  FF +9.5 ps   u_vector_buffer/beat_id[19] -> u_multiply_array/vector_id[19]

The own checks on the placed and final databases all passed: fanout, SLVT
share (14.5% and 13.6%), stage balance (79.3 and 71.4 ps), floorplan with the
spares (87 clusters, 1.57% of the standard-cell area, every type within
12.8 to 14.5 um of each free point on the final database), supply, scan
shift on all 17 chains, scan capture (8 states, no mismatch), and the IR
feed points, which equal the committed ones. The whole `make signoff` took
2 h 49 min at eight threads and at most 22.7 GB.

The view read-back (`make -f flow/views.mk views-readback`, run by hand in
the clone, since its Makefile predates that step) found no port optimistic by
more than 4.9 ps with the sign-off derates (integration notes, section 5.2).
