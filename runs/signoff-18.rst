signoff-18: whole sign-off run of mapper_port on route-9, ir fed at stale points
==================================================================================

`signoff run signoff/mapper_port.toml --record -j 6 --out build/signoff/mapper_port18` ran at commit c91ae10 on
route-9's final database, with only small jobs beside it (the spacing ECO's synthesis and global route, and the
top's route ECO, 15 GB). It took 1 h 55 min and ended SIGNOFF FAIL with 27 checks passed and one error, ir::

    PASS  equiv        6 of 6 items passed, 274 s
    PASS  bench        8 of 8 items passed, 365 s
    PASS  lvs          7 of 7 items passed, 2044 s
    PASS  gatesim      8 of 8 items passed, 3129 s
    PASS  slack        36 of 36 items passed, 3243 s
    PASS  clocks       16 of 16 items passed, 3957 s
    PASS  rtl          7 of 7 items passed, 4638 s
    PASS  drc          3 of 3 items passed, 4851 s
    PASS  routing      6 of 6 items passed, 5216 s
    PASS  mutants      2 of 2 items passed, 5698 s
    PASS  power        4 of 4 items passed, 6900 s
    ERROR ir           0 of 2 items passed, 6901 s
            error drop/VDD: power.sources: ['M5', 166.224, 9.0] lies on no wire of VDD
            error drop/VSS: power.sources: ['M5', 166.032, 5.4] lies on no wire of VSS
    SIGNOFF FAIL mapper_port (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is the same as in signoff-16: setup +54.6 ps at SS, hold +1.3 ps at FF, 162.6 mW, 39,814 Mb/s in and
40,172 Mb/s out. This is the first whole run on the mended RTL in which power passes, on the bench of c57a901.
The mutants check caught 28 of 30 and 18 of 20, and its four survivors are the same as in signoff-16.

The ir check was given feed points that `make sources-port` had written from route-8's power grid. The grid
spreads the logic straps evenly over each span between macro columns, and on route-9 the spans give another
pitch (4.944 um in the west span, where route-8's was 5.088 um), so the listed points no longer lie on the
straps. `make sources-port` on route-9's grid wrote them again for both revisions (commit 8f83e08, 3 min 34 s);
its own estimate at the power grid stage gives a worst drop of 2.39 mV (0.38%). The partition's next whole run
(signoff-19) uses them.
