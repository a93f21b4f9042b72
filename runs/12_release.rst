.. ============================================================================
.. 12_release.rst: two-stage insertion, scan_en tree and whole signoff
.. ============================================================================

==================================================
Run 12: two-stage insertion to SIGNOFF PASS
==================================================

Run 08 left two misses: the score stage balance (350.1 ps spread, S5 at
913.5 ps) and 24 scan-enable pins at 330.5 ps slew at FF. Run 12 is the first
layout with the fixes for both, built by `make -f flow/flow.mk final` at eight
threads in an empty build folder, with the flow files of commit 40cad2f. Its
RTL differs from the built one only in how the latency check is armed, and a
separate synthesis of it gave the same database (sha1 0e6ffebd of
1_synth.odb in both). It was followed
by `make views` and `signoff run signoff/isiro_vse.toml --record` at commit
b46ccb9, which holds run 12's views.

The changes against run 08 were:

- RTL (commits 745e3b7 to f096322): the insertion in two stages, S5 comparing
  four 16-bit parts of the score against every entry and S6 deciding the rank
  and writing; the last compressor level of S2 and the block-carry prefix
  moved into S3 (run 11's trial D). Score latency 7.
- Scan stage: scan_en rebuilt as a planned tree of BUFx6f under written load
  and span limits (flow/scan_enable.tcl)::

      [INFO FLW-0912] scan_en tree: 203 placement buffers removed, 10025 loads
      of net965 under 320 leaf buffers (at most 32 loads, 36.7 um) and 137
      branch buffers (at most 8 loads, 88.4 um)

- Flow SDC: shift clocks at 100 MHz on both clock ports once the tree is
  built, physically exclusive with the functional clocks, and scan_en timed
  against them. The global-route repair no longer chases scan_en paths at the
  functional period.
- Repair margins of the specification's section 11: setup 10 ps, hold 12 ps.
- `make final` ends with the routed-database ECO stage. It found no pin over
  a limit and passed the stock files through::

      ECO: before, worst slew 312.5 ps, 0 pins over a limit, 40 over the targets (slew 288 ps)
      ECO: nothing to repair, the final database passes through unchanged

The stages converged as below. The tree step's own report shows the slack from
before the timing repair of the tree hook, so the figures after the tree come
from that hook's log::

    placement      setup +59.8 ps (ideal clocks), 52,255 cells, 54.8%
    clock tree     after repair: setup +11.7 ps, hold +12.0 ps, 3,624 hold buffers
    global route   0 overflow, setup +13.1 ps, hold +12.0 ps, 279 more hold buffers
    detailed route 17,910 / 2,373 / 1,634 / 111 / 33 / 2 / 2 / 0 violations

Detailed routing took 99 of the run's 124 minutes (22.7 GB peak), while a CI
run shared the machine.

Sign-off
========

The whole sign-off passed::

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: frozen, antenna, levels, faults, record

The record check was not applicable because that run wrote runs/signoff.csv.
The first sign-off run on the same layout, before the views and the empty
pending list were committed, failed only where it had to: rebuilt (no views
yet), electrical (the slew row of the pending list no longer failed) and
record (timed endpoints 41,654 against 40,166 recorded, wire length 374,870 um
against 365,900 um). The main figures against run 08 follow.

============================ ======================== ========================
Figure                       Run 08                   Run 12
============================ ======================== ========================
Setup slack, func            SS +2.1 ps               SS +14.0 ps
Hold slack, func             FF +5.1 ps               FF +4.0 ps
Setup slack, shift, SS       +5,413 ps                +5,353 ps
Worst slew                   330.5 ps at FF (24 over) 312.5 ps at SS (0 over)
Score stage spread, SS       350.1 ps                 74.8 ps
Static IR drop               1.82% (12.7 mV)          1.82% (12.8 mV)
Power on the workload        65.8 mW                  66.5 mW
Clock slew, skew, port skew  37, 60, 26 ps            44.5, 76.2, 33.2 ps
Placed cells, utilization    55,094, 57.4%            54,994, 57.8%
Router violations, DRC       0, 0                     0, 0
============================ ======================== ========================

The worst setup path at SS runs from the ``query_valid`` budget through a
69-load buffer to the query loader's beat registers::

    Startpoint: query_valid (input port clocked by core_clk)
    Endpoint: u_query_loader/beat_values[18]$_DFFE_PP_
       0.5150    0.8048 ^ input external delay
       0.0578    0.9216 v u_query_loader/place3685/Y (BUFx5_ASAP7_75t_L)   fanout 69
       0.1464    1.0680 v u_query_loader/_6341_/Y (OA211x2_ASAP7_75t_R)
                 1.1371   data arrival time
                 1.1511   data required time
                 0.0140   slack (MET)

The worst hold path at FF is inside the hop unit. Its capture register sits
behind a slot clock gate, and the routed leaf wire to it adds 12.6 ps::

    Startpoint: u_hop_unit/g_new_id[1].id_copy[17]$_SDFFE_PP0P_
    Endpoint: u_hop_unit/g_slot[27].slot_id[17]$_DFF_P_
       0.0330    0.2096 v u_hop_unit/_5251_/Y (INVx1_ASAP7_75t_R)   fanout 17
                 0.2133   data arrival time
       0.0126    0.1960 ^ u_hop_unit/g_slot[27].slot_id[17]$_DFF_P_/CLK
                 0.2092   data required time
                 0.0040   slack (MET)

The flow repaired hold to 12 ps at global route, and detailed routing took
8.0 ps from this path, more than the 4.6 ps of runs 06 to 08. The hold limit
is met, but the 6 ps that the specification's section 11 aims at for flat
timing at a top is not.

Own checks
==========

`make -f flow/flow.mk checks-final` passed every check on the final database:
fanout (0 datapath flops over 32 loads), SLVT share, the scan shift through
all 17 chains (16 of 596 or 597 flops on ``clk``, one of 345 on ``ring_clk``),
and the committed IR feed points. The stage balance on the extracted
parasitics at SS, with the functional SDC, reads::

    S1    691.4 ps  u_multiply_array/g_pair[3].code[0][6] -> g_pair[3].pair_sum[8]
    S2    694.4 ps  u_multiply_array/g_pair[6].pair_sum[6] -> reduce_row[2][7]
    S3    619.6 ps  u_multiply_array/reduce_row[0][11] -> accumulate_carry_in[7]
    S4    626.2 ps  u_multiply_array/accumulate_carry[28] -> g_score[0].copy_value[9]
    S5    628.8 ps  u_multiply_array/g_score[3].copy_id[3] -> u_beam_unit/g_entry[19].part_greater[0]
    S6    624.9 ps  u_beam_unit/g_entry[2].part_equal[1] -> g_entry[3].stored_id[1]
    spread 74.8 ps, limit 140 ps

The hold buffers of the final database, by the class of the worst hold path
through each (`make -f flow/flow.mk report-hold-buffers`, FF, flow SDC), are
listed below. Two thirds sit on port paths, 1,322 behind ``pass_in`` and 920
behind ``axi_rdata``, because every input budget has a minimum delay of 0 from
the mean clock arrival. The specification keeps those budgets, so these
buffers stay.

=============== ======= ========== =========
Class           Buffers Area (um2) Endpoints
=============== ======= ========== =========
ports           2,523   183.9      637
scan links      761     55.5       687
SRAM inputs     331     24.1       201
short datapath  288     21.0       229
total           3,903   284.5
=============== ======= ========== =========

Not run here: the views' read-back against flat timing, whose figures are in
the integration notes.

Run 13: the clean rebuild
=========================

`make signoff` at eight threads in a clean clone of commit b46ccb9, with an
empty build folder, rebuilt every stage with the same database (the sha1 of
each stage's .odb equal to run 12's, from 1_synth to 6_1_fill), found nothing
to repair in the ECO stage, wrote the views, which sign-off's rebuilt check
held equal to the committed ones, and ended::

    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock check was not applicable there because the clone stands alone,
without the folder of locked limits beside it. It passed in run 12's
sign-off in the project's own checkout. Every own check passed as in run 12.
The run took 150 minutes, of which detailed routing took 105.
`signoff run --release` on run 12's layout passed too (30 checks, record
among them).
