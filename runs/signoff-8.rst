signoff-8: mapper_port SIGNOFF PASS on route-6
=============================================

`signoff run signoff/mapper_port.toml --record -j 8` ran whole at commit ff348e4 on route-6's final database as
flow/port_final_write.tcl now writes it: the routed database with the final stage's 12 threshold swaps, written
without the extraction's re-encoded wires (run signoff-7). It ended in SIGNOFF PASS in 1 h 10 min, with 28
checks passed and the rest not applicable (frozen, antenna, rebuilt, levels, faults, record)::

    PASS  slack        36 of 36 items passed, 1934 s
    PASS  drc          3 of 3 items passed, 2726 s
            note: 67576 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed, 3817 s
    PASS  routing      6 of 6 items passed, 4192 s
    SIGNOFF PASS mapper_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-5 (route-6, no swaps)
     - signoff-8 (route-6, 12 swaps)
   * - setup slack, SS func
     - +39.1 ps
     - +39.1 ps
   * - hold slack, FF
     - -1.4 ps (9 scan hops)
     - +1.1 ps
   * - port skew
     - \-
     - 28.0 ps
   * - clock slew at TT
     - \-
     - 41.5 ps
   * - IR drop (worst rail)
     - VSS 0.48%
     - 0.484% (3.39 mV)
   * - drc, routing
     - pass
     - pass, 0 router violations
   * - mutants (all / control)
     - pass
     - 93.3% / 90.0%
   * - power (TT, workload activity)
     - 161.8 mW
     - 161.8 mW

The hold figure rests on 1.1 ps, the gain of the LVT-to-RVT swaps, which leaves no margin for the 4 to 6 ps
that flat timing can read worse inside a block than alone. Flat timing on this database and route-top-7 passes
hold in every mode and corner (+0.5 ps at FF func, run route-top-7's flat check), so that margin was not needed
here. The mutant survivors are those of signoff-7: a bank's write enable and the B2 bank's read enable held at
1, the ring segment's reply-valid term, and interpreter lane 4's J1 flag on stuff bytes.
