.. ============================================================================
.. 09_slew_eco.rst: slew ECO attempts on the routed database of run 08
.. ============================================================================

==================================================
Runs 09 and 10: slew ECO on the routed database
==================================================

Run 08 missed the slew limit on one scan_en net (net5506, a BUFx12f driving
87 scan-enable pins, 320.4 ps at SS and 330.5 ps at FF against 320 ps).
`make -f flow/flow.mk eco` runs flow/eco.tcl on a copy of run 08's final
database in the flow variant eco. It reads the extracted SPEF, selects every
net with a load over 288 ps and moves the loads beyond the median distance to
a new buffer at their centroid::

    ECO: 2 nets with a load above 288.0 ps
    ECO: net net5506, 87 loads, 44 moved to eco_slew_buffer_09432 at (97.7, 78.3)
    ECO: net net2659 has no driver or a single load, left as it is

Run 09 routed only the two changed nets again. The router started from 837
violations and stopped in its second iteration, once without and once with
pin_access run first::

    [ERROR DRT-1231] Pin u_multiply_array/g_weight\[25\].slot_weight\[2\]\[2\]$_DFF_P_/SE does not have access point

That flop lies at (159.5, 28.9) um, far from the new buffer, on a net the ECO
did not touch. The cause was not found.

Run 10 destroyed every signal wire (55,555) and routed the whole block again
from the global routes. The router converged to 0 violations in 62 minutes,
the slews came down, and `signoff run` passed electrical (13 of 13 items),
slack (setup +3.8 ps at SS, hold +5.1 ps at FF) and the rest, but failed the
layout checks::

    FAIL  lvs   fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS
    FAIL  drc   fail rule/V1.M2.EN.2: 12504 of 'enclosure of V1 by M2 on one side : 5nm' ... stock blocks have none
                fail rule/M3.S.6: 955 ...  fail rule/M2.S.6: 131 ...  fail rule/V1.S.3: 12 ...  fail rule/M4.S.2: 2
    router_violations 21,579 (signoff's count), against 0 in the router's own last iteration

The stock route of run 08 had none of these, with the same detailed_route
arguments, so the difference lies in routing inside the ECO session, which
has not been diagnosed. The ECO is therefore not part of `make final`, the
sign-off configuration reads run 08's layout, and the slew miss stands in
signoff/pending. A next attempt should apply the split to run 08's global
route database (5_1_grt.odb) and let the stock detailed route step run.
