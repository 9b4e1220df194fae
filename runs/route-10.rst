route-10: mapper_port on the mended J1 check
============================================

The partition was rebuilt from synthesis with `make final-port views-port` on the RTL of commit 037746f, whose J1
check also compares a channel whose NDF waits for its pointer (see the plan's RTL freeze section). The change
takes one term out of a condition in each generator lane and adds no flop. The flow, the frozen outline and the
thread counts (8 for placement and routing) are those of route-9. The detailed route ran beside the top's tree
stage trials (run cts-top-3) and the bench work, and the final stage beside CI's run.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-9
     - route-10
   * - synthesis: cells, flops, cell area
     - 169,943, 33,839, 21,804 um2
     - 169,643, 33,839, 21,735 um2
   * - floorplan utilization in the frozen outline
     - 52.2%
     - 52.1%
   * - placement, SS setup / hold (ideal clocks)
     - -7.9 / -8.2 ps
     - +30.7 / -7.8 ps
   * - clock trees and repair, SS setup / FF hold
     - +25.7 / +5.8 ps
     - +9.3 / +5.9 ps, 10,398 repair buffers
   * - global route before repair, SS setup / FF hold
     - +6.8 / +4.7 ps
     - -33.7 / +7.6 ps
   * - global route after repair, SS setup / FF hold
     - +24.0 / +12.2 ps; 35 hold buffers; overflow 0; 23 min 29 s, 6.3 GB
     - +20.9 / +12.1 ps; 25 hold buffers; overflow 0; 20 min 8 s, 6.3 GB
   * - detailed route
     - 1 h 4 min, 29.6 GB, 0 violations
     - 1 h 1 min, 29.6 GB, 0 violations
   * - final, extracted: SS setup / FF hold
     - +54.6 / +1.3 ps, no flop swapped
     - +8.3 / +4.2 ps, no flop swapped

The detailed route ended clean after 59,980 violations in pass 0::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 06:12:29, elapsed time = 00:52:21, memory = 27639.15 (MB), peak = 28934.40 (MB)

The final stage (8 min 36 s, 7.0 GB) extracts the routed database and repairs hold at FF by threshold swaps
alone, and found nothing to swap. Its worst setup path at SS runs from the generator's `read_early_index[1]`
through the 32-to-1 pointer select into lane 6's `s1_pointer[0]` (+8.3 ps), and its worst hold at FF from the
generator's `b2_head[28]` to `s4_word[28]` (+4.2 ps). Setup is 46 ps below route-9's, on a select that the change
does not touch. Its margin after the trees was already 16 ps lower, from a placement that differs in detail, and
the flow was not run again to recover it. The antenna check finds no violation. Cell area is 28,317 um2 without
the macros (60% of the core with them), 427,925 instances with 209,364 filler and decap cells (report
final_cells)::

    ss   setup wns_ps      8.3  tns_ps        0.0
    ss   hold  wns_ps     33.0  tns_ps        0.0
    ff   setup wns_ps    309.1  tns_ps        0.0
    ff   hold  wns_ps      4.2  tns_ps        0.0

The clock arrival report gives a mean of 367.3 ps at SS over 33,644 core-clock registers, and its 263 port
registers lie within 26.6 ps of it (15.4 ps at FF). The three views were written one corner a session.

The macro columns stand east of their lanes' logic, whose area the floorplan script takes from the netlist, so the
banks moved by 0.16 to 0.49 um against route-9, and the logic straps with them. `make sources-port` therefore wrote
the IR feed points of both revisions again from this grid (commit 2f1a339) before the sign-off run.

The picture shows the final database without filler and decap cells: the channel-state banks in the west
column, the elastic-store banks and the B2 bank in the east, placement blockages in red.

.. image:: route-10-mapper_port.png
