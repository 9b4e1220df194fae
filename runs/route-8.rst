route-8: mapper_port on the mended RTL
======================================

The partition was rebuilt from an empty build folder on commit 27fafda, whose RTL mends seven faults seen at the
ports (see the plan's RTL freeze section), with `make final-port views-port` and the flow unchanged since route-7
(8 threads for placement and routing). The mends add 274 flops: the word buffer grows from 8 to 12 words (256 bits
and its pointers), and the read side's lock and the interpreter's wait count add a few more. The outline is the
frozen one.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-7 (RTL before 27fafda)
     - route-8
   * - synthesis: cells, flops, cell area
     - 164,735, 33,293, area not in its record
     - 165,435, 33,567, 21,291 um2
   * - floorplan utilization in the frozen outline
     - 51.0%
     - 51.2%
   * - placement, SS setup / hold (ideal clocks)
     - +50.7 / -8.6 ps
     - +71.6 / -8.5 ps
   * - clock trees and repair, SS setup / FF hold
     - +20.8 / +7.2 ps, 8,114 hold buffers
     - +18.7 / +7.7 ps, 7,771 hold buffers
   * - global route before repair, SS setup / FF hold
     - -62.2 / +8.6 ps
     - -22.3 / +3.2 ps
   * - global route after repair, SS setup / FF hold
     - +20.4 / +12.1 ps; 21 hold buffers; 27 min, 6.1 GB
     - +20.4 / +12.1 ps; 34 hold buffers; overflow 0; 34 min 30 s, 6.2 GB
   * - detailed route
     - 1 h 9 min, 29.1 GB, 0 violations
     - 1 h 15 min, 29.4 GB, 0 violations (third attempt, beside the top's detailed route)
   * - final, extracted: SS setup / FF hold
     - +37.6 / +1.3 ps, 15 flops swapped to RVT
     - +31.6 / +2.9 ps, 1 flop swapped to RVT; no slew, capacitance or fanout violator

The route stage first repairs hold on placement estimates with a margin of 20 ps (26,658 hold buffers, +6.8% of
cell area; the margin is the one set in route-6), and then once more on global-route parasitics with 12 ps. At
placement the paths inside the pointer generator, where the new read-side lock compare sits, have at least
219.8 ps to spare, and those inside the AMP mapper 208.1 ps (report place_paths_by_unit).

The first detailed route was killed by the kernel's out-of-memory killer, not by the router: beside it the top's
global route (4 GB) and two sign-off mutation runs of the bench change were running, and one mutation run's
Yosys session took 9.3 GB::

    [INFO DRT-0195] Start 3rd optimization iteration.
        Completing 10% with 7208 violations.
        elapsed time = 00:00:25, memory = 27723.84 (MB).
    make: *** [flow/port.mk:129: build/mapper_port/routed.odb] Error 137
    Out of memory: Killed process 32075 (openroad.bin) total-vm:29123876kB, anon-rss:28503572kB

The second attempt ended its last pass with 0 violations, but every job on the machine was stopped while it wrote its
database, so no routed database was left. The third attempt (`make route-port final-port views-port`, with
nothing else above 11 GB beside it) repeated the passes of the first two (57,720 violations after pass 0, 7,208
after pass 2) and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:58:52, elapsed time = 01:02:06, memory = 27156.91 (MB), peak = 28681.44 (MB)

The final stage (9 min 38 s, 6.9 GB) extracts the routed database and repairs hold at FF by threshold swaps
alone. Its worst setup path at SS runs from the generator's read_early_index[0] to lane 7's s1_pointer[3]
(+31.6 ps), and its worst hold at FF from interpreter lane 6's head[6] to its writeback_counters[6] (+2.9 ps).
Cell area is 30,553 um2 (59% of the core with the macros), 423,076 instances with 208,587 filler and decap
cells (report final_cells)::

    ss   setup wns_ps     31.6  tns_ps        0.0
    ss   hold  wns_ps     24.7  tns_ps        0.0
    ff   setup wns_ps    319.3  tns_ps        0.0
    ff   hold  wns_ps      2.9  tns_ps        0.0

The picture shows the final database without filler and decap cells: the channel-state banks in the west
column, the elastic-store banks and the B2 bank in the east, placement blockages in red.

.. image:: route-8-mapper_port.png
