route-4: mapper_port rebuilt with register names, routability-driven placement and repair on route parasitics
===============================================================================================================

The partition was rebuilt from an empty build folder through `make synth-port cts-port route-port` and then
`make final-port views-port`, at commits 3afe522 to a3167f8, on 8 threads beside the top's stages. Three changes
against route-3:

* Synthesis names every flop after the register bit that it drives (`splitnets` and `rename -wire` before flop
  mapping), so that sign-off's crossing entries, equivalence and path reports can name registers. The netlist
  moved slightly: 171,724 cells (170,976 at freeze), 33,144 flops, 21,744 um2 of cell area, SLVT 25.5% of cells.
  The floorplan follows it: core 179.712 x 287.550 um, die 184.032 x 291.870 um, 52.0% utilization.
* Global placement is routability-driven. Run route-3 lost 535 ps between placement estimates and global-route
  parasitics on the event reporter's select nets, which detoured around the crowded west third.
* The global-route stage repairs setup, slew and hold on global-route parasitics after routing, and reroutes what
  it changed incrementally. Hold before routing uses a margin of 15 ps.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis
     - 4 min 26 s
     - 171,724 cells, 33,144 flops
   * - global placement
     - about 14 min
     - routability mode ended at a weighted congestion of 1.22 (GPL-1005), 3.3% inflation
   * - placement and repair
     - about 4 min
     - setup +52.6 ps at SS on placement estimates with ideal clocks (place-3: +17.7 ps)
   * - clock trees
     - 5 min 55 s, 3.6 GB
     - setup +8.4 ps at SS, hold +21.7 ps at SS and +3.6 ps at FF; core mean arrival 377.0 ps at SS
   * - global route with repair
     - 30 min 18 s, 6.3 GB
     - overflow 0; see below
   * - detailed route
     - 1 h 10 min on 8 threads, peak 29.6 GB
     - 0 violations after 12 passes (64,020 after the first); 1,196,321 um of wire (M2 247,389, M3 517,457,
       M4 245,075, M5 186,399) and 2,060,059 vias; no antenna violation
   * - final
     - 9 min, 7.0 GB
     - fill, extraction, GDS (26 s), picture and views; timing below

.. image:: route-4-mapper_port.png
   :width: 300

Global route
------------

The first try of the stage asked for 30 ps of hold margin on placement estimates. 48,879 endpoints fell short,
nearly all of them scan hops, and the repair stopped at its buffer limit after 38,893 buffers (RSZ-0060). With 15
ps it inserted 7,003. After routing, the routability-driven placement left far less to repair than route-3 did::

                                   route-3 (no repair)     route-4 before repair    route-4 after repair
    ss   setup wns_ps               -580.6                  -262.8                   -24.6
    ss   setup tns_ps          -151,921.3               -33,597.2                  -174.6
    ff   hold  wns_ps                -20.7                   -16.8                    +5.0

The worst path before repair still ran from the generator's event index into the event reporter's flags
(reports/route_before_repair_paths.txt), but its select buffers now drive 16 to 41 fF where route-3 saw 67 fF.
On global-route parasitics the repair inserted 305 repeaters in 166 nets for slew, resized 129 cells (106 of
them threshold swaps) and inserted 5 buffers for setup, and 94 hold buffers for 86 endpoints. The hold misses at
FF were scan hops into the B2 hold register, whose leaves the routed clock estimate puts about 70 ps after the
flops that feed them. Overflow was 0 on every layer (37.9% of the derated resource in all) with 1,547,134 um of global wire.

Final database
--------------

Extracted timing at the end of the final stage (reports/final_timing.txt), against route-3::

                         route-3     route-4
    ss   setup wns_ps     -676.5       -99.6
    ss   setup tns_ps  -230374.7     -8347.1
    ss   hold  wns_ps      -12.2       +20.9
    ff   hold  wns_ps      -21.8        -4.0

232 endpoints miss setup at SS. The 20 worst that reports/final_paths.txt lists all end in the event reporter's
flags: its flag-update paths run 14 cells deep from the write-back and sweep indices through two select levels of
ten loads each, and the worst is u_events/writeback_index[4] to u_events/flags[62] (-99.6 ps). 154 pins are over the slew limit, the worst
386.7 ps on u_events/_21375_/B, against 2,508 in route-3. Thirteen scan hops in interpreter lane 3 miss hold at
FF by up to 4.0 ps. Clock arrival at the registers is 377.2 ps at SS (340.0 to 441.9) and 239.6 ps at FF. The
routed design has 29,633 um2 of cells, 57% of the core with the macros.

The port-register columns of reports/final_clock_arrival.txt count only 6 core registers: the report matched
registers by name, and the sta names of bus bits carry escapes that the database names lack. The report now
matches database instances, and on this run's clock-tree database it finds 263 core and 99 ring port registers,
the farthest 47.6 ps from the mean at SS (placement parasitics). Sign-off's clocks check measures the skew at
port registers on its own and passes on the routed partition (runs/signoff-2.rst).

What is left is a repair on extracted parasitics after detailed routing, which the flow still lacks (the route
ECO of run route-3 crashed), or a shorter path in the event reporter.
