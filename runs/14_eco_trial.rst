.. ============================================================================
.. 14_eco_trial.rst: routed-database ECO stage with a trial slew limit
.. ============================================================================

==================================================
Run 14: ECO stage trial on run 12's database
==================================================

The routed-database ECO stage (flow/eco.tcl, the last step of `make final`)
had nothing to repair in run 12. To exercise its repair and re-route, it ran
on a copy of run 12's flow folder with the slew limit lowered to 290 ps for
the trial (`ECO_SLEW_LIMIT=290 make -f flow/flow.mk FLOW_WORK=... eco`, at six
and then four threads).

Cause of the failures of runs 09 and 10
=======================================

The ECO session of runs 09 and 10 was compared with the stock detailed route
step of run 12 (5_2_route.log) and with the stock final steps.

===================== ============================= ============================= ==============================
Item                  Stock steps                   ECO of runs 09 and 10         ECO stage now
===================== ============================= ============================= ==============================
router arguments      -droute_end_iter 64 -verbose  the same, with the via-in-pin the stock step's own list
                      1 (the platform sets no       layers when set               (append_env_var), unchanged
                      other router variable)
pin access            inside detailed_route         a separate pin_access call    inside detailed_route
                                                    on the routed database first
wires destroyed       none (routes from guides)     run 09: the two changed       every signal wire, global
                                                    nets; run 10: every signal    routes kept
                                                    wire
database written      before extraction (6_report   after extract_parasitics      before extraction
                      reads it)
GDS                   do-6_report do-gds            do-6_report do-gds in the     the same, or the stock files
                                                    variant eco                   copied when nothing is over
===================== ============================= ============================= ==============================

The router arguments and the GDS merge were the same in both, so neither
explains run 10's layout faults. The one difference in the written result is
the order: the ECO session of run 10 wrote its database after
extract_parasitics. Sign-off then found 7 wires of the database missing from
the GDS and 12,504 V1.M2.EN.2 markers (enclosure of V1 by M2), which is what a
loss of the router's small patch shapes for via enclosure would give.
The ECO stage now writes 6_1_fill.odb before it extracts. Run 09's DRT-1231
came from routing only the changed nets after a separate pin_access call on
the routed database, and the stage now destroys every signal wire and lets
detailed_route find pin access itself, as run 10 did without that error.
That run 10's faults came from the write order is an inference from this
comparison, and the trial below was meant to confirm it.

Trial
=====

With the trial limit, the ECO found 40 pins over 290 ps and rebuilt five
nets::

    ECO: trial slew limit 290 ps
    ECO: before, worst slew 312.5 ps, 40 pins over a limit, 74 over the targets (slew 261 ps)
    ECO: slew u_ring_node/_3229_/A2 and 27 more: 72 loads of u_ring_node/net3700 under 3 leaf
         buffers (at most 24 loads, 15.8 um) and 1 branch buffers (at most 3 loads, 12.3 um)
    ECO: slew u_beam_unit/place4113/A and 0 more: 21 loads of net4113 under 4 leaf buffers ...
    [INFO DRT-0199]   Number of violations = 17938.

The re-route started as the stock route of run 12 did (17,910 violations
after the first iteration). The trial was stopped by hand twice, in its
second iteration and then in its first, because its router (18 to 21 GB)
beside the release run's router (22.7 GB) left too little memory on the
machine. The trial's re-route, GDS and sign-off were therefore not completed,
and that the ECO stage routes clean stays unshown. It is listed in the
README as open.

Follow-up
=========

Run 15 ran the same trial limit on the same database with the incremental ECO
stage, together with the hold repair, and routed it clean in one round
(runs/15_eco_run12.rst). The whole-block re-route of this trial is no longer
part of the flow.
