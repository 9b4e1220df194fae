signoff-13: whole sign-off run of mapper_top on route-top-9
===========================================================

`signoff run signoff/mapper_top.toml --record -j 12 --out build/signoff/mapper_top`, alone on the machine, at commit
6ea50a5 on route-top-9's final database, netlist and GDS, with the partition's derated views and the GDS of route-7.
It took 2 h 38 min and ended SIGNOFF FAIL with 28 checks passed; its one failure is drc, on its pending row alone:
the check itself passes on the grid with one cut per M6 and M7 pad of the via stacks, so the row mapper_top:drc is
stale and is removed from `signoff/pending`. The run wrote the top's 16 figures to runs/signoff.csv::

    PASS  lock, size, design, equiv, structure, rtl, bench, coverage, gatesim, placement, crossings, mutants
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 2620 s
    FAIL  drc          3 of 4 items passed, 5002 s
            fail pending/*: nothing fails under the pending row mapper_top:drc: remove the row
            note: the deck ran on 775 of the die's 3871 windows; --seed draws others
            note: 479774 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 5047 s
    PASS  parasitics   3 of 3 items passed, 6174 s
    PASS  electrical   13 of 13 items passed, 6174 s
    PASS  corners      11 of 11 items passed, 6174 s
    PASS  slack        36 of 36 items passed, 6174 s
            note: timed by the project's Liberty views as given, not flat: mapper_port
    PASS  grid         7 of 7 items passed, 6442 s
    PASS  clocks       16 of 16 items passed, 7490 s
    PASS  exceptions   3 of 3 items passed, 7490 s
    PASS  constrained  19 of 19 items passed, 7490 s
    PASS  sdc          21 of 21 items passed, 7491 s
    PASS  macros       11 of 11 items passed, 7730 s
    PASS  ir           2 of 2 items passed, 8366 s
    PASS  routing      6 of 6 items passed, 9480 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL mapper_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup slack +9.9 ps at SS and hold slack +9.3 ps at FF (func mode; the flow's final stage read +9.9 ps
and +9.1 ps), power 707.7 mW with each partition at the 161.8 mW of its own run, 797,630 um of wire. Port skew at
SS 32.3 ps from the mean of 583 core port registers (at most 50 ps), clock slew 52.7 ps at TT (at most 60 ps).
IR drop 1.300% on VDD (9.1 mV at clkbuf_port_line3) and 1.056% on VSS (7.39 mV), against 1.5%.

Worst slack of each mode and corner in the run's timing reports (timing/MODE/CORNER/setup.rpt and hold.rpt)::

    func   SS setup +9.9 ps   SS hold +25.9 ps   FF setup +194.4 ps   FF hold +9.3 ps   TT setup +121.4 ps
    shift  SS setup +713.3 ps                    FF hold +9.3 ps

No whole run has been made since the drc row's removal, so `mapper_top` has no SIGNOFF PASS yet.
