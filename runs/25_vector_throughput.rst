.. ============================================================================
.. 25_vector_throughput.rst: the throughput fit over return-bound hops, run 25
.. ============================================================================

=====================================================
Run 25: the throughput fit over return-bound hops
=====================================================

Cause
=====

The bench fitted ``bench_vector_cycles`` over every hop of the workload case,
whose surviving neighbors lie at random words of the 32-word list. A hop whose
last survivor comes late in the list waits on the 32-cycle scan, not on its
returns, so the fit mixed two regimes and gave 3.559 cycles, below the 4
cycles that a vector's four beats take.

Fix
===

Commit 41927d2 adds the case throughput, whose searches walk chains with n
fresh neighbors in the first n words of each list, for every n from 1 to 32,
and the workload run now loads it after the workload case. The bench marks a
hop as being in front layout when its k-th vector request names word k of its
list, and fits the slope over those hops alone (specification section 10).
It fails when a size from 1 to 32 has no such hop or when the figure lies
above 4.0. ``make vector-fit`` runs the same measurement on given hop times.
No RTL, constraint or layout file changed.

Bench runs
==========

The workload run, in ``make function`` on commit 8fc4d54 (Verilator, through
sign-off's bench check), printed::

    case workload: 1600 nodes, 8 queries, 0 error entries, graph base 00001000, vector base 40000000
    case throughput: 2218 nodes, 4 queries, 0 error entries, graph base 02000000, vector base 50000000
    all hops: 332, hop time minus 4n from 68 to 108 cycles
    front layout: 132 hops, hop time minus 4n from 80 to 80 cycles
    FIGURE vector_cycles 4.000
    FIGURE passthrough_latency 2

Every hop in front layout took exactly 4n + 80 cycles at the bench's read
latency of 24 cycles (4n + 2L + 32). The 132 hops are the 128 measured hops
of case throughput and four hops of case workload whose 32 words were all
requested. The figure before and after, for both configurations:

========================= ============ ============
Figure                    Before       Run 25
========================= ============ ============
``bench_vector_cycles``   3.559        4.000
hops fitted               332 (all)    132
========================= ============ ============

``signoff run ... --only lock,design,bench,coverage,mutants`` passed for
``isiro_vse`` (mutants 2 of 2 items, the same four survivors as before, which
formal/ proves unobservable), and ``--only lock,design,bench`` passed for
``isiro_vse_eco`` on the patched copy. ``signoff run ... --only bench
--record`` renewed the bench figures of both configurations in
runs/signoff.csv (``bench_vector_cycles`` 4, ``bench_passthrough_latency``
2).

``make vector-fit`` gave::

    hop times 4.0  n + 80 for n = 1 to 32: figure 4.000, BENCH PASS, ok
    hop times 4.25 n + 80 for n = 1 to 32: figure 4.250, BENCH FAIL 1 failures, ok
    hop times 4.0  n + 80 for n = 1 to 31: figure -, BENCH FAIL 1 failures, ok
    VECTOR_FIT PASS

With the bound check taken out of a copy of the bench, the script gave
``VECTOR_FIT FAIL`` (exit 1) on the 4.25n + 80 case.

The CI dry run of 8fc4d54 from a clean clone with an empty HOME gave
``ci: 22 passed, 0 failed`` in 37.6 min, while the make run below shared the
machine.

Not done
========

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` of commit 8fc4d54 was
started from a fresh clone with an empty build folder and an empty HOME. Its
detailed router repeated the passes of runs 16 to 24 (17,967, 2,372, 1,662,
142, 80, 18, 18 and 0 violations), but took 3 h 38 min (13,059 s, up to
22.7 GB) with about 28 min for each late pass, and the run was in the flow's
final report stage, short of the views and sign-off, when the records above
were committed. So
the whole sign-off with the changed bench has not run: the bench on the
synthesized and final netlists (``gatesim``), the power check on the new
workload, which also runs case throughput, and the record check of the other
figures. runs/signoff.csv keeps run 24's power figures (66.57 mW for
``isiro_vse`` and 66.57 mW for ``isiro_vse_eco``) beside run 25's bench
figures.
