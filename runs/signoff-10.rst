signoff-10: mapper_port SIGNOFF PASS on route-7
==============================================

`signoff run signoff/mapper_port.toml --record -j 4` ran whole at commit 32d49cb on route-7's final database, the
partition rebuilt from an empty build folder. It ended in SIGNOFF PASS in 2 h 45 min with a peak of 18.6 GB,
beside the spacing ECO's detailed route and final stage and the top's route, with 28 checks passed and the rest
not applicable (frozen, antenna, rebuilt, levels, faults, record)::

    PASS  slack        36 of 36 items passed, 5524 s
    PASS  clocks       16 of 16 items passed, 6259 s
    PASS  drc          3 of 3 items passed, 9079 s
            note: 67665 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed, 9315 s
    PASS  mutants      2 of 2 items passed, 9890 s
    SIGNOFF PASS mapper_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-8 (route-6, 12 swaps)
     - signoff-10 (route-7, 15 swaps)
   * - setup slack, SS func
     - +39.1 ps
     - +37.6 ps
   * - hold slack, FF
     - +1.1 ps
     - +1.3 ps
   * - port skew
     - 28.0 ps
     - 28.3 ps
   * - clock slew at TT
     - 41.5 ps
     - 40.9 ps
   * - IR drop (worst rail)
     - 0.484% (3.39 mV)
     - 0.482% (3.37 mV)
   * - drc, routing
     - pass, 0 router violations
     - pass, 0 router violations
   * - mutants, all and control
     - \-
     - 28 of 30 and 18 of 20

The slack agrees with the flow's final stage of route-7 to 0.1 ps (+37.6 and +1.3 ps). The mutants' survivors are
the four of earlier runs: the write enable of interpreter lane 1's bank, the B2 bank's read enable, the ring
segment's reply valid in the reply-register load, and interpreter lane 4's J1 flag on stuff bytes. The bench's
eight runs took 66 s against the 40 s that sign-off advises, on a machine shared with three other jobs.
