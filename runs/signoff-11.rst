signoff-11: sign-off's timing of mapper_top on route-top-8
==========================================================

`signoff run signoff/mapper_top.toml --only parasitics,corners,slack,clocks,electrical -j 3 --out
build/signoff/top_r8_timing` ran on route-top-8's final database (commit 2c1d83c's configuration) beside the ECO
revision's sign-off. Slack and electrical pass every item of their own, and fail only because the pending list
still held rows for them::

    FAIL  electrical   13 of 14 items passed, 1651 s
            fail pending/*: nothing fails under the pending row mapper_top:electrical: remove the row
    PASS  parasitics   3 of 3 items passed, 1652 s
    FAIL  slack        36 of 37 items passed, 1652 s
            fail pending/*: nothing fails under the pending row mapper_top:slack: remove the row
    PASS  corners      11 of 11 items passed, 1653 s

The worst setup slack in the func mode at SS is +8.4 ps and the worst hold at FF +9.4 ps (a counter bank's own
update path), the same as the flow's final stage, so the route ECO's repair holds in sign-off's extraction. Both
rows are now gone from the pending list. The clocks check passed every item of its own too, with port skew 32.7 ps
from the mean (at most 50 ps) and a clock slew of 49.8 ps at TT (at most 60 ps), against 95.0
ps and 197.5 ps on route-top-2 (signoff-3), so its row goes as well::

    FAIL  clocks       16 of 17 items passed, 2184 s
            fail pending/*: nothing fails under the pending row mapper_top:clocks: remove the row

The whole run (drc on the via stacks with one cut per pad, ir, levels and the function checks) was not run on
this database.
