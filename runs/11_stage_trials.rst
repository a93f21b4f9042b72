.. ============================================================================
.. 11_stage_trials.rst: score stage trials to the clock tree
.. ============================================================================

==============================================
Run 11: score stage trials to the clock tree
==============================================

Run 08 missed the score stage balance on its extracted parasitics (spread
350.1 ps against 140 ps). The insertion stage S5 held 913.5 ps from a score
copy through the 56-bit compare to an entry's clock-gate enable::

    S3    563.4 ps  u_multiply_array/reduce_row[0][113]$_DFF_P_ -> u_multiply_array/accumulate_carry_out[3]$_DFF_P_/D
    S5    913.5 ps  u_multiply_array/g_score[0].copy_value[15]$_DFF_P_ -> u_beam_unit/g_entry[1].u_entry_gate/u_icg/ENA

The path report of that stage showed 610 ps from the launching clock edge to
the enable, behind a score copy clocked 300 ps into the tree, against a gate
clocked at 158 ps with 67 ps of setup. The skew and the gate's setup alone
cost about 210 ps.

Four RTL trials split the insertion into a compare stage (S5) and a write
stage (S6), each synthesized, placed and taken through the clock tree at
4 threads from the RTL of the work tree with the committed flow. The flow SDC
of trials C and D was the committed one. The stage-balance script ran on each
placed database (ideal clocks) and on each database after the tree, with the
functional SDC and propagated clocks.

===== ================================================================
Trial RTL
===== ================================================================
A     compare in seven 8-bit parts, saturation in S4
B     compare in four 16-bit parts, saturation moved to S5
C     A's S4, the last S2 compressor level and the block-carry prefix
      moved to S3, compare in two 28-bit parts
D     as C, with four 16-bit parts
===== ================================================================

The stage delays after the clock tree are listed below, in ps.

===== ===== ===== ===== ===== ===== ===== ======== ===================
Trial S1    S2    S3    S4    S5    S6    Spread   Spread at placement
===== ===== ===== ===== ===== ===== ===== ======== ===================
A     697.5 685.6 570.9 662.6 527.5 734.5 207.0    171.8
B     654.9 708.7 509.4 549.1 702.9 664.1 199.3    128.6
C     710.4 684.1 589.6 583.8 626.6 747.5 163.7    137.5
D     707.0 657.4 618.6 630.9 622.8 725.6 107.0    92.2
===== ===== ===== ===== ===== ===== ===== ======== ===================

Trial A left S5 short, and S3 stayed the low end in A and B. Moving
saturation to S5 (B) lowered S4 to the low end as well. Moving the S2 level
and the prefix into S3 (C and D) raised S3 by about 50 ps. The untouched
stages S1 and S2 moved by up to 42 ps between trials, from placement and tree
alone, so a spread near 140 ps after the tree is not safe.

The longest S6 path of trial D runs into the clock gate::

    u_beam_unit/g_entry[0].part_equal[1]$_DFF_P_/QN   82.0  365.6
    ... rank decision (3 cells)                      144.6  510.2
    u_beam_unit/place3872/Y (BUFx6f, 32 loads)         52.0  562.3
    u_beam_unit/place3871/Y (BUFx2, 19 loads)          85.2  647.5
    u_beam_unit/_14948_/Y (AO21x1)                    104.5  752.0
    g_entry[0].u_entry_gate/u_icg/ENA, clock at 139.8 ps, setup 79.4 ps, slack 211.9

The rank decision that drives the gate also drives the 56 shift selects of the
next entry, so the gate enable waits behind their buffer tree. The committed
RTL (745e3b7) is trial D with the part bits registered twice, one copy
for the gate enable alone.

The trials' cell counts after synthesis were 51,852 (A), 50,104 (B), 49,532
(C) and 49,685 (D), against 50,348 for the RTL of run 08. Trials C and D
reported setup misses of up to -111.6 ps after the tree on scan_en paths
into the ring node, which the flow SDC times at the functional period. With
the functional SDC, trial D's worst setup slack after the tree was +17.4 ps
(u_hop_unit/select_node[18]), so no functional path missed there. The other
trials were not timed with the functional SDC.
