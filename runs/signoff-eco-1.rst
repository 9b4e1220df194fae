signoff-eco-1: the spacing ECO's partition revision, first sign-off run
=======================================================================

`signoff run signoff/mapper_port_eco.toml --record -j 6` ran on eco-route-2's final database (commit 545a21a). A
first start at 18:05 was killed by the kernel's out-of-memory handler after 9 minutes, when the machine also held
the partition's sign-off (signoff-10), the top's route ECO and the ECO's views. It was started again at 19:38 beside
the own checks, and the session ended before its verdict. The checks that had ended::

    PASS  size         2 of 2 items passed, 101 s
    PASS  structure    7 of 7 items passed, 134 s
    PASS  placement    4 of 4 items passed, 207 s
    PASS  design       14 of 14 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 332 s
            note: compared only with scan_en = 0, test_mode = 0
    PASS  bench        12 of 12 items passed, 541 s
            note: the runs took 260 s in all; over 40 s makes gatesim and mutants slow
    FAIL  frozen       5 of 6 items passed, 559 s
            fail placement: 2 changes: u_ring.u_spacing_capture._08_ (was 80.352 63.72 R0, is 80.352 64.53 MX), u_ring.u_spacing_capture._09_ (was 80.514 63.72 R0, is 80.46 63.72 R0)
    PASS  coverage     3 of 3 items passed, 586 s
    PASS  grid         7 of 7 items passed, 1095 s
    PASS  lvs          7 of 7 items passed, 1180 s

The revision is equivalent to the patched RTL (equiv, with scan held off), and its bench passes the four spacing
runs and the slip run beside the base's runs.

The frozen check failed on the two cells that the ECO's legalization moved to make room, which the specification
allows (up to 2% of placed cells) and `make eco-figures` counts, but which the `[frozen]` table did not list. The
table now names them (commit cd81130), and sign-off's frozen check alone then passes
(`signoff run signoff/mapper_port_eco.toml --only frozen`)::

    PASS  frozen       6 of 6 items passed, 234 s
            note: placement: frozen.except allows 47 changes

Later in the run these passed too::

    PASS  crossings    8 of 8 items passed, 2505 s
    PASS  electrical   13 of 13 items passed, 2744 s
    PASS  parasitics   3 of 3 items passed, 2753 s
    PASS  slack        36 of 36 items passed, 2765 s
    PASS  corners      11 of 11 items passed, 2765 s

Not judged before the session's end: clocks, drc, ir, power, gatesim, mutants and the rest. The
bench's spacing runs take 260 s, so the revision's mutants will take several times the base's. A whole run of the
revision, and the top revision (`signoff/mapper_top_eco.toml`), are still to come.
