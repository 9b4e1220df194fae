route-top-15: mapper_top on route-12's views, stopped after global route
========================================================================

The top was built again at commit 0f95d2c on route-12's views: its synthesis, floorplan and placement from the
partition's power grid (the abstract written from route-12's final database is byte-identical, so they stand),
then the views' timing models from route-12's final database, the trees and the global route. Its detailed route
was stopped after 9 minutes, because it could not end before this session's results were committed, and it was
taking processor time from the partition's sign-off run (signoff-21).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-14 (route-10's views)
     - route-top-15 (route-12's views)
   * - placement, SS setup / hold
     - +29.5 / +11.7 ps
     - +27.7 / +11.7 ps
   * - clock trees and repair, SS setup / FF hold
     - +3.2 / +4.0 ps; 4,052 hold buffers
     - -4.3 / +5.8 ps; 4,091 hold buffers
   * - mean clock arrival at the top's registers, at the partitions' clock pins (SS)
     - 635.3 ps, 282.0 to 284.1 ps
     - 634.1 ps, 281.6 to 283.9 ps
   * - global route and repair, worst setup / hold over SS and FF, by the flow
     - -10.8 / -14.8 ps; 738 hold buffers; overflow 0
     - -13.1 / -9.5 ps; 2,315 hold buffers; overflow 0

At global route the top stands where route-top-14 stood, whose route ECO and final stage then met +8.0 ps setup at
SS and +9.5 ps hold at FF. The top's floorplan check passes on its placement (782.4 x 488.4 um, channels 9.94 um,
SLVT 13.2%, 0 cells in the keep-out, 234 chains traced, the top's own of 301 to 613 flops).

Not done
--------

Detailed route, route ECO, final stage, flat timing with route-12, the top's scan shift on a routed netlist and
the top's sign-off run.
