route-7: mapper_port rebuilt from a clean build folder
=====================================================

The machine that held route-6's databases was replaced, so the partition was rebuilt from synthesis to its views
with an empty build folder (`make final-port views-port`, commit 7e6346b, 8 threads for placement and routing).
No partition input has changed since route-6's final stage with the threshold swaps (commit a18b716), so the run
shows how far a rebuild from committed files repeats it.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-6 (with the final stage of a18b716)
     - route-7
   * - synthesis: cells, flops
     - 164,735, 33,293
     - 164,735, 33,293
   * - floorplan utilization
     - 51.0%
     - 51.0%
   * - placement, SS setup / hold
     - +50.7 / -8.6 ps
     - +50.7 / -8.6 ps
   * - clock trees and repair, SS setup / FF hold
     - +20.8 / +7.2 ps, 8,110 hold buffers
     - +20.8 / +7.2 ps, 8,114 hold buffers
   * - global route before repair, SS setup / FF hold
     - -62.2 / +6.4 ps
     - -62.2 / +8.6 ps
   * - global route after repair, SS setup / FF hold
     - +20.6 / +12.1 ps; 32 hold buffers
     - +20.4 / +12.1 ps; 21 hold buffers; 27 min, 6.1 GB
   * - detailed route
     - 1 h 6 min, 29.1 GB, 0 violations
     - 1 h 9 min, 29.1 GB, 0 violations
   * - final, extracted: SS setup / FF hold
     - +39.1 / +1.1 ps, 12 flops swapped to RVT
     - +37.6 / +1.3 ps, 15 flops swapped to RVT; no slew, capacitance or fanout violator

Placement and the clock trees give the same slack. The tree stage's log counts 8,114 hold buffers where route-6's
record has 8,110, and from the global route on the figures differ a little (FF hold before repair +8.6 against
+6.4 ps, 21 hold buffers against 32), so a rebuild at the same thread count did not repeat route-6 bit for bit.
Which step parted first was not traced. The final stage ends within 1.5 ps of route-6, and since route-7 is not
the database that signoff-8 judged, sign-off runs on it again (run signoff-10).
