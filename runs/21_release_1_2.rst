.. ============================================================================
.. 21_release_1_2.rst: one clean build of release 1.2
.. ============================================================================

==============================================
Run 21: release 1.2 from one clean checkout
==============================================

Run 21 is `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record` in a clean clone
of commit beb44b6, with an empty build folder and an empty HOME, start to end
and without any pull while it ran. It rebuilt release 1.1, checked its layout
against eco/release_1_1_layout.txt, signed it off, and then applied the patch,
synthesized the patched RTL, ran the metal-only ECO stage (the default route,
ECO_ROUTE = rules_off), wrote and read back its views, and signed release 1.2
off with its own configuration. `signoff run ... --release` then ran on the
same build for each configuration.

It took 4 h 15 min 49 s at eight threads and up to 22.9 GB (the detailed
routers of the frozen flow and of the ECO stage). The frozen part took longer
than run 17's 2 h 57 min because a trial (run 22) and a CI run shared the
machine for part of the time; every stage's result matched run 17's.

Release 1.1 in this build
=========================

::

    SIGNOFF PASS isiro_vse: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
    BASE PASS   (final DEF sha256 1af03db6..., equal to run 17's)
    LAYERS PASS: 39 of 39 equal
    CHECK frozen_base PASS

The record check does not apply in a run that writes the record
(`--record`), and the lock check does not apply in a clone, which has no
locked limits beside it. The records written equal the committed
runs/signoff.csv to the last digit. Every own check on the placed and final
databases passed (fanout, SLVT share, stage balance, floorplan, supply, scan
shift, scan capture). The figures equal run 17's: setup at SS +12.758 ps
(``result_ready`` to ``u_beam_unit/result_data[2]``), hold at FF +9.093 ps
(``u_hop_unit/g_new_id[0].id_copy[22]`` to ``u_hop_unit/g_slot[2].slot_id[22]``),
shift setup at SS +5,362.6 ps, 56,231 placed cells. The rebuilt views equal
the committed views/.

The ECO stage
=============

The stage connected the six spares of cluster ``r8c7`` that runs 18 to 20
used (runs/18_metal_eco.rst gives their places and what each now does), and
changed the same 16 nets (6 new). Before routing it reported, on the global
routes::

    METAL_ECO: global route, slow clock at the flag 202.7 ps, result_data registers 194.1 to 203.2, mean 198.1, offset +4.6
    METAL_ECO: global route, fast clock at the flag 120.8 ps, result_data registers 115.8 to 121.4, mean 118.1, offset +2.7
    METAL_ECO: global route, flag port    setup at SS +238.3 (result_data[27]), hold at FF +67.1 (result_data[27])
    METAL_ECO: global route, flag fanout  setup at SS +238.3 (result_data[27]), hold at FF +22.2 (u_beam_unit/result_data[25]$_SDFFE_PP0P_/SI)

The detailed router's passes left 40, 4, 2 and 0 violations, in 11 min 30 s
at a peak of 22.4 GB; the stage with its final report and GDS took 21 min.
Its final DEF has the sha256 of run 20's (b044e1f9...), so every figure of
the layout equals run 20's. Of 55,714 nets, 55,704 kept their wires; the 10
changed nets and the 6 new ones have new wires::

    NETS: 55714 before, 55720 after
      wires unchanged        55704
      wires changed          10
      new                    6

Sign-off
========

::

    PASS  frozen       6 of 6 items passed   (base layers, placement, ports, pins, pin order, outline: 0 changes)
    PASS  goals        9 of 9 items passed   (cells added, removed, moved and resized 0)
    PASS  rebuilt      5 of 5 items passed   (views/eco equal the rebuilt views)
    PASS  clocks       16 of 16 items passed (port skew at SS 29.4 ps, at most 46.9)
    SIGNOFF PASS isiro_vse_eco: 29 passed; not applicable: lock, antenna, levels, faults, record

The worst paths in the ECO's sign-off, functional mode:

====== ========= ========================================================================================================
Corner Slack     Path
====== ========= ========================================================================================================
SS     +13.1 ps  setup, ``result_ready`` to ``u_beam_unit/result_data[2]``
FF     +159.5 ps setup, ``result_ready`` to ``u_beam_unit/result_data[2]``
SS     +22.5 ps  hold, ``u_vector_buffer/list_beat_data[103]`` to ``u_multiply_array/g_weight[8].slot_weight[1][3]`` (SI)
FF     +9.1 ps   hold, ``u_hop_unit/g_new_id[0].id_copy[22]`` to ``u_hop_unit/g_slot[2].slot_id[22]``
FF     +43.5 ps  output hold, ``u_pass_through/pass_out[76]`` to ``pass_out[76]``
====== ========= ========================================================================================================

In the shift mode setup is +5,362.6 ps at SS and hold +9.1 ps at FF. The
slack through each changed net before and after the stage equals run 20's
(runs/18_metal_eco.rst): the new paths have at least 22.1 ps of hold at FF
in the functional mode and 20.0 ps in the shift mode, and the port
``result_data[27]`` +49.5 ps. DRC gave 20,074 stock markers (run 17: 20,069)
and no other. The views read back at most 4.9 ps optimistic.

Own checks of the ECO: scan shift (chain 11 with 598 flops), scan capture, the
GDS layer comparison (M1 to M6 and V1 to V5 differ, the other 28 layers
equal), fanout, SLVT share and stage balance passed. Two stay open, as in run
20 (signoff/pending): the spacing check found the same 11 approaches
(``scan_enable_net_398`` on M3 at 0.018 um, ``u_beam_unit/net4111`` on M4 at
0.024 um, beside TAPER clock wires), and the floorplan check the same spare
reach (up to 22.4 um, for NOR2, near (157.6, 99.6)).

With `--release` on the same build, each configuration in a run of its own::

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS isiro_vse_eco: 30 passed; not applicable: lock, antenna, levels, faults

The record check passed in both against the runs/signoff.csv that run 21
wrote, which equals the committed one.

The layout picture runs/eco_layout.png is drawn from this run's database, with
the changed nets highlighted.
