route-top-14: mapper_top on route-10's views, with leaf buffers for the partition edge registers
===============================================================================================

The top was built again from its floorplan at commit f07fea4 on the views of route-10 (`make -o
build/mapper_top/synth.v final-top gds-top image-top`, 4 threads, 8 for the detailed routes). The top's own netlist
was kept: its synthesis on the RTL of 037746f, run into a scratch folder, wrote a file equal byte for byte to the
one in the build folder, so make was told to take it as it stood. The abstract changed, because the partition's
supply pins are its M5 straps and route-10's straps stand up to 0.5 um off route-9's, so the floorplan, power grid
and placement were made again. The tree stage is the one of run cts-top-3: the top's registers at each partition's
client, line, request and event pins have leaf buffers of their own. The detailed routes ran beside CI's run and
the partition's next global route, and the final stage beside the partition's detailed route.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-12 (route-9's views)
     - route-top-14 (route-10's views)
   * - placement, SS setup / hold
     - +29.5 / +11.7 ps
     - +29.5 / +11.7 ps
   * - clock trees and repair, SS setup / FF hold
     - -0.4 / +1.8 ps
     - +3.2 / +4.0 ps; 4,052 hold buffers
   * - mean clock arrival at the top's registers, at the partitions' clock pins (SS)
     - 630.8 ps, 284.8 to 285.8 ps
     - 635.3 ps, 282.0 to 284.1 ps
   * - global route and repair, worst setup / hold over SS and FF, by the flow
     - +8.7 / +3.1 ps; overflow 0
     - -10.8 / -14.8 ps; 738 hold buffers; overflow 0
   * - detailed route
     - 50 min, 10.7 GB, 0 violations
     - 49 min 45 s, 11.3 GB, 0 violations
   * - route ECO, SS setup / FF hold before its repair; its second detailed route
     - -5.9 / -12.6 ps; 39 threshold swaps, 6 hold buffers; 53 min, 15.0 GB
     - +0.8 / -33.5 ps; 33 threshold swaps, 27 hold buffers; 1 h 7 min, 14.8 GB, 0 violations
   * - final, extracted: SS setup / FF hold
     - +8.0 / +7.3 ps
     - +8.0 / +9.5 ps

The tree stage's report for the edge sets, against the mean of the top's core-clock registers (635.3 ps at SS),
placement estimates::

    port group u_port0_client  66 registers  tap clknet_4_4_0_core_clk_regs         offsets SS 10.4 FF 13.0
    port group u_port1_odu  10 registers  tap clknet_leaf_274_core_clk_regs      offsets SS 27.9 FF 11.7
    port group u_port2_event  13 registers  tap clknet_6_48_0_core_clk_regs        offsets SS 21.3 FF 15.7
    port group u_port3_line  66 registers  tap clknet_5_20_0_core_clk_regs        offsets SS 31.1 FF 29.8

The route ECO's worst hold misses before its repair were into port 0's counter banks (`g_bank[1].u_bank.enable`
to the bank macro, -33.5 ps at FF), whose clock comes from a tap one buffer ahead of the flops around it; its
repair closed them with 27 hold buffers. The final stage's worst setup path runs in the ring controller (+8.0 ps,
`status_shadow[13]` to `second_copy[13]`), its worst hold path in port 2's counter banks (+9.5 ps at FF), and it
finds no slew, capacitance or fanout violator.

Flat timing
-----------

`make check-flat PORT_OUT=/var/cache/sentosa-map/route-10` timed both levels flat, on a copy of route-10's build
folder taken before the partition was rebuilt (the same databases and SPEF from which the top's views were
written):

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - setup / hold
     - edge-register skew from the mean (at most 50)
     - verdict
   * - SS func
     - +8.3 / +20.4 ps
     - 29.7 ps (mean 592.8 ps; route-top-12: 74.9 ps)
     - FLAT PASS
   * - FF func
     - +210.2 / +3.7 ps
     - 27.2 ps (mean 388.6 ps; route-top-12: 54.7 ps)
     - FLAT PASS
   * - SS shift
     - +656.0 / +26.2 ps
     - \-
     - FLAT PASS
   * - FF shift
     - +835.1 / +9.5 ps
     - \-
     - FLAT PASS

The earliest edge register at SS is port 3's last client stage (`port3_client_data[23]`, 566.6 ps) and the latest
an event queue register of port 1's counter banks (622.5 ps). All 1,232 edge registers are counted, 620 of the
top and 612 port registers of the partitions. So the leaf buffers of run cts-top-3 bring the skew within the bar
at both corners once routed, and the pending row check-flat is removed.

Not done
--------

The top's whole sign-off run has not been made on this layout, and the partition it was built on (route-10) fails
its own ir item, so the top is to be built again on the partition with the mended grid. The project's own checks
that were run on this layout pass. The layout targets (`flow/check_floorplan.py mapper_top` on the final database)
give SLVT 10.7%, 234 chains traced, and no wire or via below M6 among 786,617 signal shapes in the keep-out. The
scan shift (`make check-scan PORT_OUT=/var/cache/sentosa-map/route-10`) moves every one of 234 chains, 141,174
flops, the longest 613.

.. image:: route-top-14-mapper_top.png
