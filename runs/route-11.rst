route-11: mapper_port on the mended power grid
==============================================

The partition was rebuilt from its power grid at commit 17b6316, whose grid script keeps the outer logic straps
of each span inside the shorter of the rows that end beside a store column (see signoff-20). Synthesis and the
floorplan are route-10's, since neither input changed. `make sources-port` wrote the feed points from the new grid
first, then `make build/mapper_port/global_route.odb` and, once the top's route ECO had ended, `make final-port
views-port`. The global route ran beside the top's detailed route, and the detailed route beside the top's final
stage and flat timing, under a watchdog that would have stopped it had memory run short. It was not needed.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-10
     - route-11
   * - longest rail run to a strap within its row, VDD / VSS (scratch measure on the grid)
     - 2.52 / 4.44 um
     - 2.52 / 2.52 um
   * - placement, SS setup / hold (ideal clocks)
     - +30.7 / -7.8 ps
     - +30.7 / -7.8 ps
   * - clock trees and repair, SS setup / FF hold
     - +9.3 / +5.9 ps
     - +9.3 / +5.9 ps
   * - global route after repair, SS setup / FF hold
     - +20.9 / +12.1 ps; 25 hold buffers; overflow 0; 20 min 8 s
     - +22.3 / +12.2 ps; 26 hold buffers; overflow 0; 29 min 1 s
   * - detailed route
     - 1 h 1 min, 29.6 GB, 0 violations
     - 1 h 5 min, 30.2 GB, 0 violations
   * - final, extracted: SS setup / FF hold
     - +8.3 / +4.2 ps, no flop swapped
     - +12.1 / +3.6 ps, no flop swapped
   * - core-clock mean arrival at SS, port registers from it
     - 367.3 ps, 26.6 ps
     - 368.1 ps, 26.1 ps

The placement and the trees are those of route-10 to the picosecond, because the M5 straps do not take part in
placement. The router then meets the straps in their new places::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:12:20, elapsed time = 00:52:31, memory = 28130.84 (MB), peak = 29480.53 (MB)

The final stage's worst hold path at FF is again the generator's `b2_head[28]` to `s4_word[28]` (+3.6 ps).
Cell area is that of route-10 (31,015 um2 with the macros, 60% of the core), with 209,353 filler and decap cells.

Not done
--------

The three views were written one corner a session (9 to 10 minutes each), but the top has not been built on them.
The partition's IR drop and power were started alone (`signoff run signoff/mapper_port.toml --only power,ir`) and
had not ended when this record was made. Its whole sign-off run has not been made.
