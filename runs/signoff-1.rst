signoff-1: first sign-off runs on the routed levels
===================================================

Sign-off ran on the final databases of runs route-3 (`mapper_port`) and route-top-1 (`mapper_top`, routed on the
partition's clock-tree views) at commit e8c5a2a with the configurations of that commit. The partition ran whole
(`signoff run signoff/mapper_port.toml --record`). The top ran in groups, each with an `--out` of its own:
`--only timing`, `--only logic`, and `--only function,layout,decks,project`. The machine was shared with CI and with
each other's runs, so the times below are long.

Verdicts that had come in when this record was written:

.. list-table::
   :header-rows: 1

   * - Check
     - mapper_port
     - mapper_top
   * - lock, design
     - pass
     - pass
   * - bench
     - pass, 8 of 8 (the runs took 73 s in all)
     - \-
   * - coverage
     - pass
     - \-
   * - size
     - open (on the pending list)
     - pass (cells inside the partition not counted)
   * - structure
     - FAIL: client_sof is not read
     - pass
   * - equiv
     - pass, 6 of 6, scan held at 0
     - pass, 6 of 6, scan held at 0 (it failed on all 5,758 registers before scan was listed under [[inserted]])
   * - crossings
     - FAIL: 90 crossings between core_clk and ring_clk in the ring segment have no [[crossing]] entry
     - FAIL: 146 crossings of the top's own logic have no entry, and core_rst_n reaches the partitions' reset pins,
       which are no flip-flops to sign-off
   * - grid
     - pass, 7 of 7
     - \-
   * - antenna
     - not applicable (the kit has no antenna rules)
     - \-

The crossings misses need entries that name each
handshake's scheme (the ring segment's four-phase request and acknowledge with qualified data capture, and the
status request and acknowledge), which have not been written. client_sof is a port of the partition that the
aligner does not use, since it finds the frame on A1 and A2 itself; it either needs an [[allow]] entry with that
reason or a use.

Later verdicts
--------------

The partition's whole run stopped after crossings without a final verdict, so its timing, layout, decks,
gatesim, mutants, power and IR have no verdict in this record. The top's group runs ended:

.. list-table::
   :header-rows: 1

   * - Check (mapper_top)
     - Verdict
     - Figure
   * - slack
     - FAIL
     - setup at SS -0.1235 ns on 16 of 12,558 endpoints (_8287_ to _8351_); hold -0.026 ns at SS and -0.0104 ns at
       FF, scan_in[229] into the first flop of its chain
   * - clocks
     - FAIL
     - clock slew at TT 161.6 ps against 60 on 3 of 5,758 pins (_8574_/CLK)
   * - electrical
     - FAIL
     - slew on 117 pins at SS, worst _8362_/D 0.820 ns
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - \-
   * - bench, coverage, gatesim, mutants, placement, macros, grid, power, goals
     - pass
     - power from the bench's workload of five frames
   * - routing
     - open
     - the 4 M4 spacing markers of run route-top-1
   * - drc
     - FAIL
     - the partition cell differs from its library; M4.S.1 on 2,710 places, M4.W.3 on 14,922, M4.AUX.3 on 73,
       M6.W.2 on 5,195, M7.W.3 on 44
   * - lvs
     - FAIL
     - the partition cell in the GDS is not drawn as in its library, so connections were not traced
   * - ir
     - ERROR
     - the bump feed point M9 (78.3, 481.0) lies on no VDD wire of the routed top
   * - levels, record
     - FAIL, ERROR
     - the partition has no whole run of its own on this GDS; runs/signoff.csv has no row yet

The project's own checks on the routed databases: `make check-scan` passes both levels (every chain shifts,
longest 600 flops in the partition and 607 at the top), the four-state run passes, `make check-targets` passes the
top and misses the partition's utilization (56.1%), and `make check-flat` fails at SS in func (setup -676.5 ps
inside the partitions, -104.4 ps across their edges, hold -46.1 ps, skew from the mean 141.0 ps against 50) and in
shift (hold); its FF runs had not ended.
