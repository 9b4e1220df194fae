signoff-5: whole sign-off run of the partition on run route-6
==============================================================

Sign-off ran whole on the partition with `--record` (`signoff run signoff/mapper_port.toml --record -j 8`), on
the final database, netlist, SPEF, GDS and views of run route-6, with the configuration and pending list of commit
a18b716 (the pending list then held only the slack row for the partition). It took 1 h 33 min beside the top's
build to global route. The run ended SIGNOFF OPEN with 27 checks passed and one open item::

    OPEN  slack        34 of 36 items passed, 2834 s
            fail hold/func/FF: -0.001428 ns (at least 0), u_generator/hold[1][2]$_DFF_P_/QN to
            u_generator/s4_scramble$_DFF_P_/SI; 9 of 68073 endpoints miss, by 0.005033 ns in all
    SIGNOFF OPEN mapper_port (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The three items that signoff-4 left open now pass:

.. list-table::
   :header-rows: 1

   * - Check
     - signoff-4 (route-5)
     - signoff-5 (route-6)
   * - rtl
     - 10 of 33,709 registers unmatched (`u_generator.s3_unit`)
     - pass, 7 of 7 items
   * - ir
     - VDD 0.819%, VSS 0.860% against 0.5%, at the row ends beside the elastic banks
     - pass: VDD 0.35% (2.4 mV at u_events/_08511_, x = 47.0 um), VSS 0.48% (3.4 mV at x = 154.1 um, y = 166.3
       um, east of the elastic column)
   * - electrical
     - 5 input ports without a buffer
     - pass, 13 of 13 items
   * - slack
     - pass (setup +41.6 ps, hold +4.3 ps at FF)
     - setup +39.1 ps at SS; hold -1.4 ps at FF on 9 scan hops, equal to the flow's extraction to 0.1 ps

The other checks pass as before: lock, size, design, structure, placement, equiv, bench (43 s), coverage,
crossings, lvs, grid, gatesim, macros, electrical, parasitics, corners, drc, exceptions, constrained, clocks, sdc,
mutants, routing, power (161.8 mW) and goals. The hold miss is the one route-6 records, and its fix, the final
stage's threshold swaps (12 flops, +1.1 ps in a scratch run), was written after this run started, so the build's
final database, views and GDS still need to be made again with it before the next sign-off run. The IR and power
figures rest on the SRAM powers of the specification, so they are estimates.
