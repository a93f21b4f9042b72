.. ============================================================================
.. 24_release_1_2_1.rst: the clean make signoff of release 1.2.1, run 24
.. ============================================================================

====================================================
Run 24: the clean make signoff of release 1.2.1
====================================================

Run 24 is one `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` of commit
09902e1 (release 1.2.1) from a fresh clone with an empty build/ folder and an
empty HOME, with nothing pulled while it ran. It rebuilt and signed off
release 1.1, checked the rebuilt layout against eco/release_1_1_layout.txt,
applied eco/rejected_flag.patch to a copy of the sources, synthesized it, ran
the metal-only ECO stage with the strip route on the frozen final database,
wrote and read back the ECO's views, and signed the ECO off with its own
configuration and own checks. `signoff run ... --release` then ran on the
same build for each configuration, each in a run of its own.

The make run took 5 h 33 min 3 s at eight threads and up to 23.2 GB (the
detailed routers). It ended with exit 0. It took longer than run 21's
4 h 16 min because two CI runs from clean clones, the base configuration's
`--release` run and the router checks below shared the machine for parts of
it; every stage's result matched runs 21 and 23.

Release 1.1 in this build
=========================

::

    SIGNOFF PASS isiro_vse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    LAYERS PASS: 39 of 39 equal
    BASE PASS   (final DEF sha256 1af03db6..., equal to runs 17 and 21)
    CHECK frozen_base PASS

The detailed router's passes left 17,967, 2,372, 1,662, 142, 80, 18, 18 and
0 violations, as in runs 16, 17 and 21, and the routed-database ECO stage
added the same three hold buffers (hold at FF +5.7 to +9.1 ps). Every own
check on the placed and final databases passed (fanout, SLVT share, stage
balance, floorplan, supply, scan shift, scan capture). The records that the
run wrote to runs/signoff.csv equal the committed file, and the rebuilt views
equal the committed views/.

The ECO stage
=============

The stage is run 23's, and so are its figures: its final DEF has run 23's
sha256 (8d4fa98e...), so every figure of the layout equals run 23's::

    RULE_STRIPS: 274 clock nets with a rule, 487 of their shapes near the changed nets, 1379 strips
      (M1 15, M2 225, M3 389, M4 489, M5 260, M6 1), 362.780 um of strip cut back
    RULE_STRIPS: 892 markers, 833 with a strip, 500 strips taken out, 879 kept
    RULE_STRIPS: 32 markers, 0 with a strip, 0 strips taken out, 879 kept
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    METAL_ROUTE: 879 obstruction strips removed, rules put back on 274 nets
    METAL_ROUTE: routed with 0 violations

The detailed route took 16 min 9 s at eight threads with a peak of 20.8 GB
(run 23: 11 min 58 s, alone on the machine; here the base configuration's
`--release` run shared it). Of 55,714 nets, 55,704 kept their wires; the 10
changed nets and the 6 new ones have new wires, and no unedited net has a new
path::

    NETS: 55714 before, 55720 after
      wires unchanged        55704
      wires changed          10
        not edited, new path 0
      new                    6
      removed                0

The spacing check's table:

.. code-block:: text

   layer  kind   spacing  closest  changed net                  clock net                    at
   M1     taper    0.036    0.145  u_beam_unit/_08183_          u_beam_unit/g_entry\[4\].entry_clk (155.538, 92.446)
   M2     taper    0.036    0.080  scan_enable_net_398          u_beam_unit/g_entry\[0\].entry_clk (150.223, 97.686)
   M3     taper    0.036    0.054  scan_enable_net_398          u_beam_unit/g_entry\[0\].entry_clk (150.228, 96.876)
   M4     taper    0.048    0.104  u_beam_unit/_08183_          u_beam_unit/g_entry\[4\].entry_clk (155.509, 92.352)
   M5     taper    0.048    0.170  beam_clear                   clknet_0_u_beam_unit\/g_entry\[6\].entry_clk (145.056, 84.533)
   M6     taper    0.064    0.948  beam_clear                   clknet_0_u_beam_unit\/g_entry\[6\].entry_clk (145.045, 84.416)
   Clock wires compared: 274, 0 changed
   NDR_SPACING PASS: no approach under the spacing, clock wires equal

No piece of a changed net lies under the rule's spacing (release 1.2: 11
pieces, closest 0.018 um on M3), and the 274 clock wires and their rule marks
equal release 1.1's.

The slack through each changed net at SS (setup) and FF (hold) in functional
mode, against run 21 (release 1.2's route), in ps:

=========================== ============ ============ ============ ============
Net                         Setup run 21 Setup run 24 Hold run 21  Hold run 24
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

These are run 23's figures. The frozen database's slack through the same
nets (before the ECO) is in the stage's report, build/flow/reports/asap7/
isiro_vse/metal_eco/timing.txt: the worst setup of the design at SS went from
+14.0 to +12.7 ps and the worst hold at FF stayed +6.1 ps in this flat
timing of the flow's parasitics. In shift mode only ``u_beam_unit/net4111``
moved against run 21 (setup +9116.1 to +9116.0 ps). The changed nets without
a timed path (ties, spare inputs, ``scan_enable_net_398``, the clock leaf)
have no figure.

Sign-off
========

::

    PASS  frozen       6 of 6 items passed   (base layers, placement, ports, pins, pin order, outline: 0 changes)
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed   (20,074 stock markers in 15 rules, as in run 21)
    PASS  goals        9 of 9 items passed   (cells added, removed, moved and resized 0)
    SIGNOFF PASS isiro_vse_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

Setup at SS is +13.094 ps and hold at FF +9.093 ps. The run's records in
runs/signoff.csv equal the committed ones except the ECO's setup slack,
+13.128 ps with release 1.2's route and +13.094 ps with the strip route; the
new record is committed. The lock check does not apply in a clone, which has
no locked limits beside it, and the record check does not apply in a run
that writes the record.

Own checks of the ECO, all passed: scan shift and capture, floorplan (the
reach over the 1,125 unused spares, reported with cluster r8c7 used: 22.4 um
for NOR2 at (157.6, 99.6), beyond 15.0 um for the buffer, NOR2, AOI22, OAI22
and flop), spacing (table above), GDS layers (M1 to M6 and V1 to V5 differ,
the other 28 layers equal, so the masks that change against release 1.1 are
those eleven), fanout, SLVT share and stage balance. The ECO's views rebuilt
in build/views_eco equal the committed views/eco, which sign-off's rebuilt
check holds.

With `--release` on the same build, each configuration in a run of its own::

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS isiro_vse_eco: 30 passed; not applicable: lock, antenna, levels, faults

They took 24 min 19 s and 23 min 10 s at six cores and up to 8.4 GB. The
record check passed in both against the runs/signoff.csv that run 24 wrote.
Release 1.2.1 is signed off: SIGNOFF PASS in both configurations with
`--record` and `--release`, every own check passing, signoff/pending empty.

The layout picture runs/eco_layout.png is drawn from this run's ECO
database, with the changed nets highlighted.

The router's own check over the whole die
=========================================

The route is accepted only when the router's own check on the whole final
database gives no violation of the ECO. The check (eco/router_check.tcl,
commit after 09902e1) was run on this build's two final databases, the
frozen one and the ECO's, with the clock tree's rules on as the databases
hold them, and scripts/compare_markers.py compared the two reports
(`make -f eco/eco.mk router-check-eco` runs the same steps). One check of the
whole die at once grew past 30 GB and was stopped; in 8 x 4 tiles, each 1 um
wider on every side, it took 10 min 52 s and 11 min 38 s at four threads and
5.3 GB::

    type                           start     ECO
    Corner Spacing                    27      27
    Lef58EolKeepOut                  356     356
    Lef58SpacingEndOfLine             20      20
    Metal Spacing                     88      88
    Min Width                         15      15
    all                              506     506
    markers gone with the ECO: 0
    ROUTER_MARKERS PASS: the ECO adds no marker to the start database's

The 506 markers are release 1.1's own, among them the stock clock wires under
their own rule beside the rails (integration notes section 4.4), which
sign-off's DRC does not count as faults. The ECO's database has the same
506, marker for marker, and no other.

Not done
========

The router's whole-die check is not part of commit 09902e1's `make signoff`;
it was added after it and ran on this build's databases as a step of its
own. The `--release` runs and the router checks ran while the make run was
still going, on databases that it had finished writing. Nothing of the run
was pulled or changed while it ran.
