signoff-12: whole sign-off run of mapper_top on route-top-8, stopped for memory
===============================================================================

`signoff run signoff/mapper_top.toml --record -j 12 --out build/signoff/mapper_top` started at commit 6407362 on
route-top-8's final database, with the partition's views of route-7. After 1 h 23 min the kernel stopped it for
memory (the run's process held 37.2 GB) when two scratch `sta` sessions of flat timing (11.5 GB) and of the top on
the partition's models were started beside it. Those sessions traced the difference between flat and view-based
timing (route-top-9). The run gave no verdict and wrote no figures. Its checks that had ended all passed::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  design       14 of 14 items passed, 125 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  structure    6 of 6 items passed, 140 s
    PASS  rtl          6 of 6 items passed, 201 s
    PASS  bench        8 of 8 items passed, 218 s
    PASS  coverage     3 of 3 items passed, 252 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      8 of 8 items passed, 565 s
    PASS  grid         7 of 7 items passed, 1088 s
    PASS  crossings    9 of 9 items passed, 1369 s
    PASS  mutants      2 of 2 items passed, 1404 s

The whole top run needs the machine to itself: its own process alone reached 37.2 GB of the 47 GB.
