cts-top-3: leaf buffers of their own for the top's registers at the partition edges (trials)
============================================================================================

Flat timing on route-9 and route-top-12 fails its bar on the clock arrival at the registers beside the partitions'
data pins (74.9 ps from their mean at SS, at most 50, run route-top-13). This run tried a fix in the tree stage,
three times, each time flow/top_cts.tcl on route-top-12's placement with route-9's views, into a scratch folder,
on four threads (11 to 19 minutes, 2.3 GB). Nothing was routed. The figures are placement estimates.

Estimates against the routed result
-----------------------------------

First a scratch session read route-top-12's tree database (cts.odb) on placement estimates, as the tree stage does,
and again on its global-route database with the guides made again, and set the arrival of each set of top edge
registers beside the routed arrival of route-top-12's final SPEF. Offsets are from the mean of those 620
registers, at SS:

.. list-table::
   :header-rows: 1

   * - Registers
     - Placement estimate
     - Global-route estimate
     - Routed
   * - last client stage of port 0
     - +55.2 ps
     - +60.8 ps
     - +61.3 ps
   * - last client stage of port 1
     - -26.2 ps
     - -26.7 ps
     - -2.6 ps
   * - last client stage of port 3
     - -21.2 ps
     - -25.5 ps
     - -16.1 ps
   * - first line stage of port 3
     - +38.2 ps
     - +36.7 ps
     - +2.9 ps
   * - first line stage of port 2
     - +13.8 ps
     - +10.9 ps
     - -13.4 ps

So port 0's late client stage was late already on the tree stage's own estimates: the tree builder's leaves there
were never balanced. The global-route estimate follows the placement estimate within 12 ps, and both differ from
the routed arrival by up to 35 ps on some sets, in both directions.

Trials
------

Trial 1 gave each partition's client, line, request and event registers (the first registers that a partition
data pin reaches through buffers and gates, on the top's side) a leaf buffer of their own, with the tap choice that
the top's port registers already had. Port 0's client stage came out at +69.9 ps at SS. It sits in the die's west
margin (x 1.9 to 3.3 um, y 278 to 292 um), and every tree net within 150 um of it arrives late: the nearest,
`clknet_6_21_0`, is driven at 624.6 ps against the registers' mean of 632.4 ps, and its branch and the leaf buffer
come on top. Port 3's line stage at the east edge came out at +41.9 ps for the same reason.

Trial 2 let a tap lie up to 200 um away and ranked the taps with 0.15 ps a micron of wire to the nearest pin of the
tap's net. Port 0's client stage took `clknet_4_4_0` (567.2 ps at its driver, 162 um away) and came out at +10.5
ps. Port 3's line stage stayed at +41.9 ps, because the nearest pin of its candidate nets was its own leaf buffer,
so the wire term was near zero for every one of them.

Trial 3 counts the wire from the tap net's driver, takes a net whose driver lies within 200 um or any of whose pins
lies within 150 um, and tries six taps in place of four. This is the committed version.

.. list-table::
   :header-rows: 1

   * - Registers, offset from the top's mean (SS / FF)
     - route-top-12 (the tree builder's leaves)
     - trial 1
     - trial 3
   * - port 0 client stage
     - +55.2 (estimate), +61.3 (routed)
     - +69.9 / +55.9
     - +10.5 / +13.2
   * - port 3 line stage
     - +38.2 (estimate), +2.9 (routed)
     - +41.9 / +36.3
     - +31.2 / +29.9
   * - port 2 event registers
     - +4.6 (estimate)
     - +21.7 / +10.0
     - +22.0 / +16.1
   * - worst of the other 13 edge sets
     - \-
     - +33.0 / +33.1 (port 3 ODU)
     - +19.3 / +6.9 (port 1 ODU)
   * - worst of the 12 port sets
     - +32.9 / +23.1 (line_req0)
     - +32.9 / +23.1
     - +27.0 / +19.3 (line_req1)

The route-top-12 column's edge sets come from the scratch session above (against the mean of the 620 edge
registers), every other figure from the tree stage's report (against the mean of all the top's core-clock
registers). The tree stage's report (cts_timing) of trial 3, for the sets with the largest offsets::

    core_clk mean_arrival_ps 635.2
    port group u_port0_client  66 registers  tap clknet_4_4_0_core_clk_regs         offsets SS 10.5 FF 13.2
    port group u_port3_line  66 registers  tap clknet_5_20_0_core_clk_regs        offsets SS 31.2 FF 29.9
    port group u_port2_event  13 registers  tap clknet_6_48_0_core_clk_regs        offsets SS 22.0 FF 16.1
    port group line_req1  10 registers  tap clknet_6_44_0_core_clk_regs        offsets SS 27.0 FF 19.3

Setup after the stage's repair was -7.2 ps at SS (route-top-12: -0.4 ps at the same stage), which the global-route
stage repairs, and hold +2.2 ps at FF.

Not done
--------

Trial 3 was not routed, so flat timing has not been measured on it. Because the estimates differ from the routed
arrival by up to 35 ps on some sets, every set within 31 ps on the estimates does not yet mean every set within 50
ps of the flat mean once routed. The top is to be rebuilt from its trees on the next partition layout, and flat
timing then decides.
