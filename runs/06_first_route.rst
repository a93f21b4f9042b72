.. ============================================================================
.. 06_first_route.rst: clock tree, global and detailed route of the block
.. ============================================================================

==================================================
Run 06: first detailed route
==================================================

The RTL of commit dc2ab9b (the RTL of run 03) was taken by the committed flow
through clock tree synthesis, global route and detailed route at six threads,
in build/route. The SRAM clock pins hang on leaf buffers of their own, and the
SDC is read again after the tree before setup and hold repair. The tree
step reported "Took 11 SRAM clock pins off the clock tree" and "Added 7 SRAM
clock leaf buffers". The leaf-name fix of flow/cts_post.tcl (commit 6120555)
was made while this run went on, and it was not checked whether the tree step
used it, so some core SRAM leaves may sit on the ring clock tree here and the
clock figures of this run are not final.

Global route finished without overflow, and its timing estimate at SS (setup)
and FF (hold) with the flow SDC read::

    globalroute__timing__setup__ws: -0.013 ps
    globalroute__timing__hold__ws:  +9.29 ps
    globalroute__design__instance__count: 58,150
    globalroute__design__instance__area:  11,466.8 um2

Detailed route converged in five iterations on M1 to M7 with nothing above
M7::

    0th optimization iteration   16,900 violations
    1st                           2,195
    2nd                           1,610
    3rd                              34
    final                             0
    Total wire length = 371939 um.
    Total number of vias = 576547.
    Found 0 net violations.  (antennas)
    Elapsed time: 1:27:22

Fill, GDS and a whole `signoff run` had not been run when this record was
written, so no extracted timing, IR drop, DRC or LVS figure exists yet. The
setup miss at global route is on scan_en paths, which only the flow SDC times.
