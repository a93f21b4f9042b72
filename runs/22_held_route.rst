.. ============================================================================
.. 22_held_route.rst: release 1.2's ECO with every other net held, run 22
.. ============================================================================

==========================================================
Run 22: the changed nets routed with every other net held
==========================================================

Run 22 is the metal-only ECO stage of release 1.2 with its second route
(`make -f eco/eco.mk metal-eco ECO_ROUTE=held`, four threads) on a copy of
run 20's flow folder, whose frozen database is run 17's final database and
whose patched synthesis is run 20's. It is a trial: release 1.2 as signed off
uses the first route (ECO_ROUTE = rules_off). The trial held the clock
rule's spacing and every other wire, but its sign-off failed on five M3
corner-spacing misses against held nets, which the scratch router did not
see.

Why
===

The first route takes the clock tree's rules off while it routes the changed
nets, and leaves 11 wire pieces of ``scan_enable_net_398`` and
``u_beam_unit/net4111`` at the layers' own spacing beside clock wires (run
20). Giving the changed nets the rule kept the spacing, but the router's
repair passes then moved 72 nets that the ECO had not changed (run 19). The
second route holds every other wire fixed, so the router can only move the
changed nets, and keeps the rule's spacing from the clock wires by
obstructions.

The stage
=========

The edits and the incremental global route are those of the first route
(the same six spares of cluster ``r8c7``, the same 16 changed nets). Then:

1. eco/metal_eco.tcl writes the edited database and its DEF.
2. eco/held_nets.py reads the DEF with the kit's LEFs and makes every other
   routed net special, its wire shapes and the router's patch rectangles
   special wires; beside each shape of a net with a non-default rule it puts
   obstruction strips as wide as the rule's spacing less the layer's own
   (0.018 um on M1 to M3, 0.024 um on M4 and M5, 0.032 um on M6 and M7)::

       HELD_NETS: 55703 nets held as 1131951 special shapes, 48992 rule strips, 16 changed nets free

3. eco/held_route.tcl reads that DEF with the Liberty and the stage's SDC
   (so that the global router keeps clock nets on the clock layers), routes
   the changed nets globally and in detail with release 1.1's router
   settings, and writes the routed scratch database. The router's passes
   left 46, 4, 3 and 0 violations; the route took 1 min 38 s at a peak of
   3.9 GB, with 270 um of new wire.
4. eco/splice_wires.py encodes each changed net's wire into the edited
   database item by item, decodes it again and compares, and checks that
   every other net's wire is as read and that no cell moved::

       SPLICE: 15 changed nets wired, 55704 other nets as they were, placement unchanged

   (``eco_retired_tie`` has one terminal and no wire, as in run 20). Given a
   changed-net list with a net that does not exist, or an input database
   whose placement differs, the script stops with an error and writes
   nothing.

The whole stage with its final report and GDS took 14 min 44 s at a peak of
4.0 GB, against 20.5 min and 22.1 GB for run 20's route.

Wires and spacing
=================

The wires of the final DEF against run 17's::

    NETS: 55714 before, 55720 after
      wires unchanged        55704
      wires changed          10
        same path, TAPER     0
        not edited, new path 0
      new                    6

The spacing check, which failed on runs 18 and 20, passed::

    layer  kind   spacing  closest  changed net                  clock net
    M1     taper    0.036    0.145  u_beam_unit/_08183_          u_beam_unit/g_entry\[4\].entry_clk
    M2     taper    0.036    0.080  scan_enable_net_398          u_beam_unit/g_entry\[0\].entry_clk
    M3     taper    0.036    0.054  scan_enable_net_398          u_beam_unit/g_entry\[0\].entry_clk
    M4     taper    0.048    0.072  beam_clear                   clknet_0_u_beam_unit\/g_entry\[6\].entry_clk
    M5     taper    0.048    0.072  beam_clear                   clknet_0_u_beam_unit\/g_entry\[15\].entry_clk
    M6     taper    0.064    0.928  beam_clear                   clknet_0_u_beam_unit\/g_entry\[6\].entry_clk
    Clock wires compared: 274, 0 changed
    NDR_SPACING PASS: no approach under the spacing, clock wires equal

Its run-check wrapper then reports the check as passing but still listed in
signoff/pending, which fails it, since the row stays for release 1.2's own
route.

Before the scratch design held the other nets' wires correctly, one attempt
gave the changed nets the tree's rule in the scratch route instead of the
strips. The router did not hold the rule's spacing against the special wires
(three approaches of 0.018 um on M2 remained), and with all wires held it
stopped converging (47 violations after five passes), so it was stopped.

Timing
======

The slack through each changed net before (run 17) and after, flat on the
extracted parasitics (eco/metal_eco_timing.tcl), against run 20:

=========================== ================== ================== ============== ==============
Net                         Setup at SS run 20 Setup at SS run 22 Hold FF run 20 Hold FF run 22
=========================== ================== ================== ============== ==============
(block's worst path)        +12.7              +13.0              +6.1           +6.1
beam_clear                  +506.8             +485.3             +61.3          +68.5
result_start                +336.3             +330.7             +81.5          +82.7
u_beam_unit/net4111         +53.6              +49.9              +194.4         +193.7
u_beam_unit/_00859_         +238.4             +236.1             +52.7          +53.4
eco_rejected_d (new)        +317.8             +315.3             +37.1          +37.1
eco_rejected_flag (new)     +267.2             +266.9             +22.1          +21.8
result_data[27]             +267.2             +266.9             +49.5          +49.7
=========================== ================== ================== ============== ==============

In the shift mode the new paths keep at least 20.3 ps of hold at FF.

Sign-off
========

Sign-off of the trial (`signoff run signoff/isiro_vse_eco.toml -j 4 -D
flow_work=build/eco22/flow -D views_eco=build/views_eco22`) failed::

    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    FAIL  routing      5 of 6 items passed
        fail rules/Corner_Spacing/M3: 5 in violations.txt: scan_enable_net_395 and scan_enable_net_398 at 152.847 95.370 um,
             u_beam_unit/_01112_ and u_beam_unit/net4111 at 141.147 90.619 um, u_beam_unit/_02789_ and u_beam_unit/_08183_
             at 162.999 95.789 um and 2 more
    FAIL  drc          3 of 4 items passed
        fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (162.46, 89.47)
    FAIL  rebuilt      1 of 5 items passed   (views/eco are run 20's: pass_out[186] reads 1.3521 pF against 1.3733)
    SIGNOFF FAIL isiro_vse_eco (not signed off): 28 passed; failed: routing, drc, rebuilt

All five corner-spacing misses on M3 lie between a changed net and a held
net, and the router reported none of them in the scratch design: there it
does not hold the layers' corner-to-corner rule (0.020 um on M3, above the
0.018 um spacing) against special wires. The held route therefore cannot
replace release 1.2's route as it is; the scratch design would need the
neighbours of the changed nets as routed nets, or the corner rule kept by
further obstructions, and a check of the spliced result by the router
before the splice is accepted. Setup at SS read +11.8 ps (run 20: +13.1)
and hold at FF +9.1 ps. The one differing view entry is the capacitance
of an output whose wire runs beside a re-routed net.

Own checks
==========

Scan shift (chain 11 with 598 flops), scan capture, the GDS layer comparison,
fanout, SLVT share and stage balance passed; the floorplan check found the
spare reach of run 20 again, the same figures as the stage places the same cells (up to 22.4 um, for NOR2).
