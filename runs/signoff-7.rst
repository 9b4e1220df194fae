signoff-7: mapper_port on route-6 with the threshold swaps, SIGNOFF FAIL on the final database's wires
======================================================================================================

`signoff run signoff/mapper_port.toml --record -j 8` ran whole at commit 0ce755f (the slack row of
signoff/pending removed) on route-6's final database with the 12 threshold swaps. It ended in SIGNOFF FAIL in
1 h 51 min, with 25 checks passed and routing, drc and lvs failed::

    PASS  slack        36 of 36 items passed, 3877 s
    PASS  clocks       16 of 16 items passed, 5014 s
    PASS  ir           2 of 2 items passed, 5674 s
    FAIL  drc          2 of 8 items passed, 3124 s
            fail gds/wires: 38 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 3.663 um, ...
            fail rule/V1.M2.EN.2: 34062 of 'enclosure of V1 by M2 on one side : 5nm' ...; stock blocks have none
    FAIL  lvs          6 of 7 items passed, 3632 s
    FAIL  routing      5 of 18 items passed, 6643 s
            fail rules/Corner_Spacing/M3: 12524 in .../routing/violations.txt: VDD and clknet_leaf_134_core_clk_regs ...
    SIGNOFF FAIL mapper_port (not signed off): 25 passed; failed: routing, drc, lvs

Timing now passes: hold at FF, which signoff-5 had missed by 1.4 ps on 9 scan hops, holds after the swaps, and
setup, clocks, electrical, ir and the rest pass as in signoff-5.

Cause
-----

The swaps need extracted timing, so the final stage (flow/port_final.tcl, commit a18b716) had moved its
`write_db` and `write_def` from before the extraction to after it. Extraction re-encodes every wire of the
database it runs on: the DEF's net section came out at 992,982 lines against 4,073,898 written from the routed
database, with zero-length ends and vias in mid-path, and the GDS stream joined 41 of those paths
("Joining path ... because of short-edged begin or end segments", none in route-5's stream). The swapped flops
themselves stand at x = 153 to 162 um, away from every marker.

Fix
---

The final stage keeps the extraction, the timing and the choice of swaps, and writes the swaps out
(reports/final_hold_swaps.txt, database name and new master). A second session (flow/port_final_write.tcl)
reads the routed database, applies those swaps with `swapMaster`, and writes the final database and DEF. On
route-6 its DEF's net section equals the routed database's line for line, and the GDS stream joined no path.
The next whole run (signoff-8) judges it.
