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

Checks without a verdict in this record had not finished. The crossings misses need entries that name each
handshake's scheme (the ring segment's four-phase request and acknowledge with qualified data capture, and the
status request and acknowledge), which have not been written. client_sof is a port of the partition that the
aligner does not use, since it finds the frame on A1 and A2 itself; it either needs an [[allow]] entry with that
reason or a use.
