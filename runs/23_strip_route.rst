.. ============================================================================
.. 23_strip_route.rst: release 1.2.1's ECO route with rule strips, run 23
.. ============================================================================

=====================================================
Run 23: the changed nets routed beside rule strips
=====================================================

Run 23 is the metal-only ECO stage with its strip route
(`make -f eco/eco.mk metal-eco NUM_CORES=8`) on a copy of run 21's flow
folder, whose frozen database is run 21's rebuild of release 1.1 (base check
passed, DEF equal to release 1.1's) and whose patched synthesis is run 21's.
The route kept the clock rule's spacing, changed no other wire, and the
whole sign-off of the ECO passed on it with every own check. It is the route
of release 1.2.1. It is not yet a clean `make signoff` of one commit, which
is still to run.

Why
===

Three routes had failed the rule's spacing or the wires around it. With the
rules off (release 1.2, runs 20 and 21), 11 wire pieces of
``scan_enable_net_398`` (M3) and ``u_beam_unit/net4111`` (M4) lay at the
layers' own spacing beside clock wires. With the rule on the changed nets
(run 19), 72 unedited nets moved. With every other net held as special
wires in a scratch design (run 22), the router did not check the corner rule
against the held wires, and sign-off found five M3 corner-spacing misses.
The route must therefore run in the edited database itself, where every
neighbour is a routed net that the router checks by every layer rule.

The stage
=========

The edits and the incremental global route are those of release 1.2. Then:

1. eco/rule_strips.py draws, beside every shape of a clock net with the
   rule that lies within 2 um of a changed net's route guide, a ring of
   routing obstructions 0.004 um wide at the layer's spacing plus 0.008 um
   from the shape. A wire kept at the layer's own spacing from a strip keeps
   the rule's spacing from the clock wire, and no wire fits between. A strip
   is cut back where it comes within 0.040 um (M1 to M3) or 0.080 um (M4 to
   M7) of any other shape, or within its gap of another shape of its own net.
2. eco/strip_check.tcl runs the router's own check over the strips' box,
   with the clock rules off as for the route. eco/rule_strips.py then takes
   out every strip named in a marker, since the router would otherwise
   repair the clock wire beside it, and the check repeats until no marker
   names a strip.
3. eco/metal_route.tcl routes with the clock rules off, as release 1.1's
   stage does, removes every strip and puts the rules back.

.. code-block:: text

   RULE_STRIPS: 274 clock nets with a rule, 487 of their shapes near the changed nets, 1379 strips
     (M1 15, M2 225, M3 389, M4 489, M5 260, M6 1), 362.780 um of strip cut back
   RULE_STRIPS: 892 markers, 833 with a strip, 500 strips taken out, 879 kept
   RULE_STRIPS: 32 markers, 0 with a strip, 0 strips taken out, 879 kept
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   METAL_ROUTE: 879 obstruction strips removed, rules put back on 274 nets

The 32 markers left in the box name no strip. They lie between nets of
release 1.1 and are the stock markers that sign-off's DRC allows. The first
check's markers were end-of-line keep-out (616), corner spacing (207),
end-of-line spacing (59) and spacing (10) between strips and their own clock
wire's line ends and via pads.

Results
=======

The route took 11 min 58 s at eight threads with a peak of 20.7 GB, and the
whole stage 26 min 49 s at 21.2 GB. The results below were read on the final
database.

======================================== ===================== =====================
Item                                     Release 1.2 (run 21)  Strip route (run 23)
======================================== ===================== =====================
Router passes, violations                40, 4, 2, 0           40, 4, 2, 0
Closest approach to a ruled clock wire   0.018 um (M3)         0.054 um (M3)
Pieces under the rule's spacing          11                    0
Clock wires equal to release 1.1's       274 of 274            274 of 274
Unedited nets with a new wire            0                     0
Nets changed, of which new               16, 6                 16, 6
GDS layers differing                     M1 to M6, V1 to V5    M1 to M6, V1 to V5
Setup at SS (sign-off)                   +13.1 ps              +13.1 ps
Hold at FF (sign-off)                    +9.1 ps               +9.1 ps
======================================== ===================== =====================

The spacing check's table (scripts/check_ndr_spacing.py) gives the closest
approach of a changed net to a clock wire by layer:

.. code-block:: text

   layer  kind   spacing  closest  changed net                  clock net
   M1     taper    0.036    0.145  u_beam_unit/_08183_          u_beam_unit/g_entry\[4\].entry_clk
   M2     taper    0.036    0.080  scan_enable_net_398          u_beam_unit/g_entry\[0\].entry_clk
   M3     taper    0.036    0.054  scan_enable_net_398          u_beam_unit/g_entry\[0\].entry_clk
   M4     taper    0.048    0.104  u_beam_unit/_08183_          u_beam_unit/g_entry\[4\].entry_clk
   M5     taper    0.048    0.170  beam_clear                   clknet_0_u_beam_unit\/g_entry\[6\].entry_clk
   M6     taper    0.064    0.948  beam_clear                   clknet_0_u_beam_unit\/g_entry\[6\].entry_clk
   Clock wires compared: 274, 0 changed
   NDR_SPACING PASS: no approach under the spacing, clock wires equal

The wire comparison against the frozen database (scripts/compare_wires.py)
gives 55,704 nets with unchanged wires, 10 changed and 6 new, and none of
the unchanged nets has a new path. The slack through each changed net at SS
(setup) and FF (hold) in functional mode, against run 21, moved by 0.1 ps at
most:

=========================== ============ ============ ============ ============
Net                         Setup run 21 Setup run 23 Hold run 21  Hold run 23
=========================== ============ ============ ============ ============
``beam_clear``              +506.8       +506.8       +61.3        +61.3
``eco_rejected_d``          +317.8       +317.7       +37.1        +37.1
``eco_rejected_flag``       +267.2       +267.2       +22.1        +22.1
``eco_rejected_hold``       +502.8       +502.8       +37.1        +37.1
``eco_rejected_next``       +317.8       +317.7       +37.1        +37.1
``result_data[27]``         +267.2       +267.2       +49.5        +49.5
``result_start``            +336.3       +336.3       +81.5        +81.5
``u_beam_unit/_00859_``     +238.4       +238.4       +52.7        +52.7
``u_beam_unit/_08183_``     +336.3       +336.3       +112.8       +112.8
``u_beam_unit/net4111``     +53.6        +53.5        +194.4       +194.4
=========================== ============ ============ ============ ============

In shift mode only ``u_beam_unit/net4111`` moved (setup +9116.1 to
+9116.0 ps).

Sign-off
========

The views were written from the run's final database into build/views_eco23
and committed to views/eco (the four Liberty files changed, through the new
wires' coupling). The ECO's sign-off on the run's folder
(`signoff run signoff/isiro_vse_eco.toml -D flow_work=build/eco23/flow
-D views_eco=build/views_eco23`) passed:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  frozen       6 of 6 items passed, 188 s
   PASS  drc          3 of 3 items passed, 548 s
   PASS  routing      6 of 6 items passed, 569 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS isiro_vse_eco: 31 passed; not applicable: antenna, levels, faults

The own checks of the ECO (`make -k -f eco/eco.mk checks-eco`) passed:
scan_shift_eco, scan_capture_eco, floorplan_eco (which now reports the reach
after the ECO, 22.4 um for NOR2 near (157.6, 99.6) with cluster r8c7 used),
layers_eco, fanout, SLVT share and stage balance. ndr_spacing_eco passed too,
and failed in that run only because signoff/pending still listed it, so its
row was removed.

Not done
========

This run is on a copy of run 21's folder, not a clean `make signoff` of one
commit. The clean run of release 1.2.1's commit, with `--record` and
`--release`, has not been made. The router's own check was run on the strips'
box before the route, and the router reported no violation after it with the
strips in place. It was not run again on the whole final database after the
strips were removed. Sign-off's routing and DRC checks, which were run on
that database, passed.
