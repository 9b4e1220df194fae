signoff-3: whole sign-off run of the top on run route-top-2
===========================================================

Sign-off ran whole on the top with `--record` (`signoff run signoff/mapper_top.toml --record -j 12`), alone on the
machine, on the final database, netlist, SPEF and GDS of run route-top-2 and the partition's views of run route-4,
with the configuration and pending list of commit 7499567. It took 1 h 54 min with a peak of 36.6 GB. The run
ended SIGNOFF FAIL with 22 checks passed, and wrote the top's 16 figures to runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, size, design, equiv, structure, rtl, bench, coverage, gatesim, grid, placement, crossings, mutants,
       macros, parasitics, corners, power, constrained, exceptions, sdc, routing, goals
     - pass
     - crossings 9 of 9; power 713.5 mW with each partition at the 163 mW of its own run
   * - lvs
     - FAIL
     - the check itself passes (the GDS's metal and vias traced to every pin, the partition traced to its pins);
       it fails only on its stale pending row
   * - ir
     - FAIL
     - the check itself passes, VDD 1.450% and VSS 1.381% against the 1.5% share (10.2 mV at wire6903, over port
       1 and port 2), fed at the 506 and 540 bump points; it fails only on its stale pending row
   * - record
     - FAIL
     - 16 figures written; fails only on its stale pending row
   * - slack
     - open
     - setup at SS -132.4 ps on 9 of 12,558 endpoints (u_line_stage0.data_stage[0][22] to line0_data[22]); hold
       at FF -24.5 ps on 9 endpoints (u_port2/line_data[10] into u_line_stage2.data_stage[0][10]), at SS -2.4 ps
       on one scan input
   * - clocks
     - open
     - port skew at SS 95.0 ps against 50 ps on 68 of 554 port registers (line0_data[3] at 731 ps, mean 636
       ps); clock slew at TT 197.5 ps against 60 ps on 3 of 5,758 pins (u_line_stage2.data_stage[0][2]/CLK)
   * - electrical
     - open
     - slew over 0.32 ns on 116 pins at SS, 57 at TT and 56 at FF, worst 0.464 ns on wire2654/A
   * - drc
     - open
     - 5,172 M6.W.2 and 102 M7.W.3 markers on 775 of 3,871 windows; 445,137 markers in 17 rules that stock blocks
       break too
   * - levels
     - open
     - the partition's whole run (signoff-2) ends in SIGNOFF FAIL

DRC markers
-----------

Every M6.W.2 marker ("Max. vertical width of M6 : 640nm") is 0.054 um wide and up to 1.974 um tall, and they
stand both over the partitions (2,694) and in the strip (2,478). They are the M6 landing pads of the power grid's
M5 to M8 via stacks. An M8 strap is 2 um wide, so the stack under it has 13 rows of cuts and its M6 pad, on a
horizontal layer, is as tall as the strap. The final DEF's via definitions show it::

    - VIA56_13_1_160_160 + RECT M5 ( -60 -987 ) ( 60 987 ) + RECT M6 ( -23 -987 ) ( 23 987 ) ...

The stacks of four rows (M6 pad 0.534 um) raise no marker, and those of five (0.694 um) do. The 102 M7.W.3
markers (0.192 um wide M7 pads) lie at the counter banks' stacks at x = 337 and 710 um. Limiting the stacks to four
rows would cut their cuts by two thirds, and the IR drop already stands at 1.450% against 1.5%, so that alone is no
fix. The grid needs M8 straps no wider than 0.64 um over each stack, or a stack split into several arrays of at
most four rows. Neither has been tried.

What the run did not judge
--------------------------

The top was built on the partition's clock-tree views (TOP_PORT_STAGE = cts), not on the routed partition, and
the slack check times the partition by its Liberty views, not flat. The IR and power figures rest on the
fakeram_256x64 powers of the specification, so they are estimates.
