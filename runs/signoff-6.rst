signoff-6: mapper_port on route-6 with the threshold swaps, stopped for memory
==============================================================================

`signoff run signoff/mapper_port.toml --record -j 8` ran at commit c451561 on route-6's final database as the
final stage made it again with the hold repair by threshold swaps (12 launching flops from LVT to RVT, run
route-6). It passed every check that it reached, and the slack check passed all of its 37 items. The check still
failed, because the pending row `mapper_port:slack` had been left in place::

    PASS  rtl          7 of 7 items passed, 3231 s
    PASS  mutants      2 of 2 items passed, 3307 s
    PASS  parasitics   3 of 3 items passed, 3335 s
    PASS  electrical   13 of 13 items passed, 3335 s
    FAIL  slack        36 of 37 items passed, 3344 s
            fail pending/*: nothing fails under the pending row mapper_port:slack: remove the row
    PASS  corners      11 of 11 items passed, 3351 s

About 58 minutes in, while its drc windows ran, the machine ran out of memory beside the ECO's detailed route
(run eco-route-1), and the kernel stopped the run's own process at 15.1 GB. The run therefore gave no verdict,
and its report folder was emptied by the next run. The row was removed and the whole run made again
(signoff-7). Not reached here: clocks, routing, macros, power, ir, drc, lvs, levels, goals and record.
