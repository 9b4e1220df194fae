route-9: mapper_port on the mended pointer generator and store
===============================================================

The partition was rebuilt from synthesis with `make final-port views-port` on the RTL of commit 68c4fea, which mends
two faults of the pointer generator (see the plan's RTL freeze section): a J1 that left the store during a
decided adjustment cancelled it, and a store slip that an adjustment undid before the next write-back was never
recentred. The first mend changes one condition of the J1 check and adds no flop. The second adds a slip mark per
channel in each store lane, 272 flops per port, and grows the synthesized cell area by 2.4%. The flow, the
frozen outline and the thread counts (8 for placement and routing) are those of route-8.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-8
     - route-9
   * - synthesis: cells, flops, cell area
     - 165,435, 33,567, 21,291 um2
     - 169,943, 33,839, 21,804 um2
   * - floorplan utilization in the frozen outline
     - 51.2%
     - 52.2%
   * - placement, SS setup / hold (ideal clocks)
     - +71.6 / -8.5 ps
     - -7.9 / -8.2 ps
   * - clock trees and repair, SS setup / FF hold
     - +18.7 / +7.7 ps, 7,771 hold buffers
     - +25.7 / +5.8 ps, 7,487 hold buffers
   * - global route before repair, SS setup / FF hold
     - -22.3 / +3.2 ps
     - +6.8 / +4.7 ps
   * - global route after repair, SS setup / FF hold
     - +20.4 / +12.1 ps; 34 hold buffers; overflow 0; 34 min 30 s, 6.2 GB
     - +24.0 / +12.2 ps; 35 hold buffers; overflow 0; 23 min 29 s, 6.3 GB
   * - detailed route
     - 1 h 15 min, 29.4 GB, 0 violations
     - 1 h 4 min, 29.6 GB, 0 violations
   * - final, extracted: SS setup / FF hold
     - +31.6 / +2.9 ps, 1 flop swapped to RVT
     - +54.6 / +1.3 ps, no flop swapped; no slew, capacitance or fanout violator

The only path that missed at placement runs from the ring segment's `config_loaded` to the AMP mapper's
free-running demand (-7.9 ps over 19 stages with ideal clocks, report place_paths_by_unit). The trees met it
with +25.7 ps to spare. Inside the store lanes, where the slip check sits, the worst path at placement had
108.7 ps to spare, and from the store lanes into the generator lanes 253.8 ps. The route stage's hold repair on
placement estimates inserted 26,207 buffers (26,658 on route-8).

The first attempt was cut off in its detailed route, in the second pass (8,412 violations), when its machine was
shut down, and its build folder was lost. The second attempt (`make final-port views-port` into an empty build
folder, at commit 8c5a26e, whose RTL and flow are those of 68c4fea) repeated every figure of the first up to the detailed route: 169,943
cells at synthesis, 7,487 hold buffers in the tree stage, and the same slack at every stage. Its global route
took 23 min 29 s alone on the machine, against 40 min 56 s beside the top in the first attempt. The detailed route
ended clean after 60,870 violations in pass 0::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:10:04, elapsed time = 00:52:06, memory = 27423.42 (MB), peak = 28919.01 (MB)

The final stage (8 min 30 s, 7.0 GB) extracts the routed database and repairs hold at FF by threshold swaps
alone, and found nothing to swap. Its worst setup path at SS runs from the generator's query_select[3] through
four BUFx16f wire buffers into lane 7's query_pointer[6] (+54.6 ps), and its worst hold at FF from the
generator's b2_head[11] to s4_word[11] (+1.3 ps, behind two hold buffers). The antenna check finds no violation.
Cell area is 28,349 um2 without the macros (60% of the core with them), 428,803 instances with 210,459 filler and
decap cells (report final_cells)::

    ss   setup wns_ps     54.6  tns_ps        0.0
    ss   hold  wns_ps     28.0  tns_ps        0.0
    ff   setup wns_ps    314.4  tns_ps        0.0
    ff   hold  wns_ps      1.3  tns_ps        0.0

The clock arrival report gives a mean of 363.2 ps at SS over 33,644 core-clock registers, and its 263 port
registers lie within 30.0 ps of it. The three views were written in 8 to 9 minutes each, one corner a session.
Sign-off's rtl check passes on the final database with the configuration's `[[retimed]]` list as it stands
(7 of 7 items, 886 s, 6 of 104,078 compare points resting on 20,000 random cycles); the whole sign-off run
follows in its own record.

The picture shows the final database without filler and decap cells: the channel-state banks in the west
column, the elastic-store banks and the B2 bank in the east, placement blockages in red.

.. image:: route-9-mapper_port.png
