.. ============================================================================
.. 17_release_1_1_rebuild.rst: clean rebuild of release 1.1
.. ============================================================================

===========================================
Run 17: release 1.1 rebuilt from its commit
===========================================

Run 17 is `make signoff NUM_CORES=8` in a clean clone of commit f659548,
release 1.1, with an empty build folder, start to end and without any pull
while it ran. Run 16 took its ECO stage, views and checks from a newer
commit, so this is the first build of release 1.1 from its own commit. It is
the start database of release 1.2 and the record of the frozen layout.

It took 2 h 57 min at eight threads and up to 22.7 GB. Every stage matched
run 16. The routed-database ECO stage placed the same three hold buffers at
the same places, and the sign-off figures equal run 16's to the last digit::

    ECO: before, setup at SS +11.0 ps (u_beam_unit/result_data[2]$_SDFFE_PP0P_/D), hold at FF +5.7 ps (u_multiply_array/g_weight[15].slot_weight[2][9]$_DFF_P_/SI)
    ECO: new hold9313 BUFx2_ASAP7_75t_R at (90.666, 58.860)
    ECO: round 1 done, every hold endpoint at FF at 6 ps or more
    SIGNOFF PASS isiro_vse: 29 passed; not applicable: lock, frozen, antenna, levels, faults

A later `signoff run --release` on the same build gave the same line. The
record check passed against runs/signoff.csv of run 16, the rebuilt
views equalled the committed ones, and every own check on the placed and
final databases passed. The lock check does not apply in a clone that has no
locked limits beside it.

================================ ================= =================
Figure                           Run 16            Run 17
================================ ================= =================
setup at SS (func)               +12.758 ps        +12.758 ps
hold at FF                       +9.093 ps         +9.093 ps
shift setup at SS                +5,362.6 ps       +5,362.6 ps
IR drop                          12.769 mV         12.769 mV
placed cells (sign-off count)    56,231            56,231
================================ ================= =================

Layout record
=============

`make -f eco/eco.mk base-record` wrote eco/release_1_1_layout.txt from this
run's final DEF and GDS: the sha256 of the DEF (1af03db6...) and a digest of
each of the 39 GDS layers, which leaves out the date records that the GDS
writer changes on every build. The base check of a later build compares its
frozen layout with this record. Whether run 16's DEF had the same checksum
was not measured, since its build folder was not kept.
