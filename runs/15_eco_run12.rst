.. ============================================================================
.. 15_eco_run12.rst: incremental ECO stage on run 12's routed database
.. ============================================================================

==================================================
Run 15: incremental ECO on run 12's database
==================================================

Run 15 ran the routed-database ECO stage of commit 7f9d2e6 on a copy of run
12's flow folder, with the trial slew limit of run 14 so that the stage had
both kinds of repair to make::

    ECO_SLEW_LIMIT=290 make -f flow/flow.mk FLOW_WORK=<copy> NUM_CORES=6 eco

Run 12's hold at FF was +4.0 ps on two hop-unit endpoints, under the 6 ps that
the specification's section 11 aims at, and 40 pins lay over the trial limit.

Cause of the re-route in runs 09, 10 and 14
===========================================

A detailed route on a routed database routes in its first three passes only
the nets that have no wires, and treats every other wire as fixed. It still
checks the whole die in each pass, and its markers then start the repair
passes, which rip up whatever wires lie near a marker. A first trial that
destroyed only the 25 changed nets ended its first pass with 791 markers
(280 M1 and 496 M2 spacing). The router's check of run 12's stock routed
database alone gave 452 markers, all on the stock wires. Every marker of the
first pass named a net with a clock-tree non-default rule (double spacing,
``clknet_0_*`` and the gated clock roots) against VDD, VSS or a clock gate:
read back from the database, the router applies the rule's spacing to wires
that it laid without it. With the rules taken off the 274 clock nets for the
route and put back after it, the first pass ended with 13 markers, all beside
the new wires, and the second with none.

Result
======

The stage made the edits below, legalized only the new cells with every other
cell locked, took the wires off the changed nets alone and routed them.

=============================== =============================================
Item                            Run 15
=============================== =============================================
slew repair                     5 nets, 14 buffers (2 repeaters, 3 trees)
hold repair                     13 ``BUFx2_ASAP7_75t_R`` before 14 endpoints
                                under 9 ps at FF
nets changed (wires removed)    25, and 27 new
router passes (violations)      160, 11, 11, 0
detailed route                  13 min 26 s at six threads, peak 21.0 GB
whole stage                     23 min 55 s, peak 21.5 GB (one round)
=============================== =============================================

Compared net by net with run 12's final DEF (``make -f flow/flow.mk
eco-report``), 55,131 of 55,441 nets kept their wires exactly. 274 clock
nets keep the same path but are now marked TAPER, which draws them at the
default rule's width. The non-default rules of this kit only double the
spacing, so their shapes are unchanged. 19 nets that the stage did not edit
got new wires, where the repair passes cleared the markers beside the new
ones.

The limits and timing on the extracted parasitics after the route were::

    ECO: before, worst slew 312.5 ps, 40 pins over a limit, 74 over the targets (slew 261 ps)
    ECO: before, setup at SS +10.5 ps (...beat_values[18]...), hold at FF +4.0 ps (...g_slot[27].slot_id[17]...)
    ECO: after, worst slew 269.7 ps, 0 pins over a limit, 8 over the targets (slew 261 ps)
    ECO: after, setup at SS +10.6 ps (...beat_values[18]...), hold at FF +8.8 ps (...g_entry[11].stored_score[7]...SI)
    ECO: round 1 done, every hold endpoint at FF at 6 ps or more

Each repaired endpoint paid in setup as listed below (worst setup through the
endpoint at SS, before and after), so no edit came near a critical path.

=============================================================== ========== ========== ============
Endpoint                                                        Hold (ps)  Hold (ps)  Setup (ps)
=============================================================== ========== ========== ============
``u_hop_unit/g_slot[27].slot_id[17]/D``                         +4.0       +14.8      704.5, 676.5
``u_hop_unit/g_slot[27].slot_id[23]/D``                         +4.0       +14.5      706.2, 678.6
``u_hop_unit/g_slot[27].slot_id[22]/D``                         +6.4       +16.4      698.6, 672.2
``u_query_loader/...multiplier_copy[0]/SI``                     +6.8       +26.5      751.1, 708.3
``u_multiply_array/g_pair[2].one[2]/SI``                        +7.1       +30.8      745.7, 695.2
``u_hop_unit/g_slot[13].slot_id[5]/D``                          +7.3       +19.0      727.1, 698.4
``u_hop_unit/g_slot[27].slot_id[19]/D``                         +7.5       +18.4      695.5, 667.1
``u_query_loader/...query_copy[9]/SI``                          +8.0       +27.4      750.2, 708.6
``u_query_loader/...multiplier_copy[4]/SI``                     +8.3       +27.1      748.3, 707.4
``u_vector_buffer/g_bank[3].u_vector/u_macro/wdata_in[40]``     +8.4       +19.5      661.5, 634.1
``u_hop_unit/g_slot[14].slot_id[5]/D``                          +8.7       +20.1      725.7, 697.5
``u_vector_buffer/g_bank[1].u_vector/u_macro/wdata_in[62]``     +8.7       +19.2      659.5, 633.1
``u_vector_buffer/g_bank[3].u_vector/u_macro/wdata_in[61]``     +8.7       +19.4      654.1, 626.0
``u_hop_unit/g_slot[5].slot_id[5]/D``                           +9.0       +20.4      726.5, 698.2
=============================================================== ========== ========== ============

The result was signed off under its own output folder with the layout,
routing, electrical and slack checks::

    signoff run signoff/isiro_vse.toml -D flow_work=<copy> --only drc,lvs,routing,electrical,slack --out <folder>

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      6 of 6 items passed
    figures: wire_length_um=3.7497e+05 period_ns=0.9375 setup_slack_ns=0.016149 hold_slack_ns=0.00876
    SIGNOFF PARTIAL isiro_vse (not signed off): 5 passed; not run: ...

Sign-off's own extraction gives +16.1 ps of setup at SS and +8.8 ps of hold
at FF, against +14.0 and +4.0 ps for run 12. The GDS holds every wire and via
of the database (drc item gds/wires), which run 10's ECO had broken.

Not checked
===========

The 19 untouched nets with new wires show that the repair passes can still
move a neighbour's wire. The TAPER marks are a change of the database that a
later router of the clock nets would read as default-rule wires. Run 15
signed off only the layout, routing, electrical and slack checks, not the
whole configuration, because its database is a trial outside the release.
