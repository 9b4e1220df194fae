signoff-17: whole sign-off run of mapper_port on route-9, stopped for memory
=============================================================================

`signoff run signoff/mapper_port.toml --record -j 6 --out build/signoff/mapper_port17` was started at commit
c57a901, whose bench no longer judges the stopped port's decided-event follow in a short workload run (see
signoff-16), on route-9's final database. After 1 h 12 min, with 21 checks passed, its main process was killed
by the kernel's out-of-memory killer::

    PASS  gatesim      8 of 8 items passed, 3749 s
    PASS  exceptions   3 of 3 items passed, 4186 s
    PASS  constrained  19 of 19 items passed, 4188 s
    PASS  clocks       16 of 16 items passed, 4188 s
    PASS  sdc          21 of 21 items passed, 4188 s

    Out of memory: Killed process 19129 (python3) total-vm:18935660kB, anon-rss:14635336kB

The run itself held 14.6 GB at that point. Beside it ran the project's flat timing check on route-top-12
(`make -j2 -k check-flat`), whose netlist step held an OpenROAD session of 11.2 GB while two `sta` sessions of
about 4 GB each timed the flat design, and that took the machine past its 47 GB. The checks that passed are lock,
size, placement, design, structure, grid, equiv, bench, coverage, lvs, crossings, macros, electrical,
parasitics, slack, corners, gatesim, exceptions, constrained, clocks and sdc, with the same figures as
signoff-16 (+54.6 ps setup, +1.3 ps hold, port skew 30.0 ps). rtl, power, ir, drc, routing and mutants had not
reported, so no verdict was given and `mapper_port` has no SIGNOFF PASS on the mended RTL. The next whole run
must have the machine to itself, or only runs of known size beside it.
