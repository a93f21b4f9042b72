.. ============================================================================
.. 04_setup_margin.rst: placement repair with a setup margin for stage balance
.. ============================================================================

==================================================
Run 04: setup margin for the score stage balance
==================================================

Run 03 left the score stages 235 ps apart, with S5, the beam insertion, at
769 ps and S3 at 534 ps. This run tried whether placement repair alone can pull
the long stages in. The RTL of run 03 was placed again with SETUP_SLACK_MARGIN
set to 290 ps on the make command line, so that repair_timing after global
placement works on every path longer than about 647 ps. Nothing else changed.

The stage check on the placed database read::

    S1    644.7 ps
    S2    674.9 ps
    S3    526.5 ps
    S4    648.5 ps
    S5    795.1 ps  u_multiply_array/g_score[2].copy_value[13] -> u_beam_unit/g_entry[15].stored_score[18]
    spread 268.7 ps, limit 140 ps
    FAIL

Setup WNS was +44.8 ps and the cell count 49,977. The margin did not shorten
S5: its depth is the fanout of each entry's insert decision into the 56-bit
entry multiplexers, which sizing cannot remove, and the stages move by 20 to 30
ps from one placement to the next. The margin was not kept.

Three attempts have now missed the stage balance: the S4 split, which took S4
from 741.5 to 645.6 ps; replicated insert decisions in the beam, which
synthesis merged back; and this repair margin. The remaining way is a change of
the beam's insertion structure, with S1 to S4 regrouped around it.
