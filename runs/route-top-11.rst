route-top-11: mapper_top with its trees built on the partition's final views
============================================================================

The top of route-top-10 kept its floorplan, and its clock trees and every later stage were built again on the
timing models of route-8's final database (`make cts-top groute-top route-top route-eco-top final-top gds-top
image-top`, commit 3869320, 8 threads for the detailed routes). The tree builder takes each partition as a sink
with the insertion delay of its model, so the trees now balance the top's flops against the routed partition's
latency. That first attempt reached global route, where it missed setup on the partitions' scan inputs, traced
below to the scan ports' budgets. With the top's func-mode scan budgets at a quarter period (commit b1148f0),
the second attempt started again from placement (`make place-top cts-top ... image-top`).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-10 (partition clock-tree views)
     - first attempt (final views)
     - second attempt (final views, quarter-period scan budgets in func)
   * - placement, SS setup / hold
     - -9.4 / +11.7 ps
     - (route-top-10's placement)
     - +29.6 / +11.7 ps
   * - clock trees and repair, SS setup (TNS) / FF hold
     - -15.9 ps (-125.3 ps) / +1.5 ps
     - -3.3 ps (-99.0 ps) / +1.5 ps
     - -0.2 ps (-0.2 ps) / +2.2 ps
   * - mean clock arrival at the top's registers, at the partitions' clock pins (SS)
     - 645.3 ps, 285.7 to 289.3 ps
     - 630.6 ps, 279.3 to 283.3 ps
     - 630.7 ps, 279.3 to 283.3 ps
   * - global route and repair, SS setup (TNS) / hold, by the flow
     - -43.9 ps (-103.4 ps) / -15.8 ps
     - -39.6 ps (-1,668.7 ps) / -17.0 ps; 2,775 hold buffers; overflow 0
     - -4.3 ps (-16.3 ps) / +4.9 ps; 1,596 hold buffers; overflow 0

The setup repair at global route took the worst slack from -68.0 to -24.6 ps (`scan_out[232]`), and the hold
repair that follows it (2,775 buffers, from -28.3 ps at `u_pm_counters.g_port[1].u_banks/record_channel[7]`)
left -39.6 ps. A session on groute.odb with global-route parasitics at SS (scratch, `report_checks -format
end`) finds 186 endpoints below zero, 180 of them scan inputs of the partitions (`u_port3/scan_in[45]` -40.6 ps)::

    Startpoint: scan_in[213] (input port clocked by core_clk)
    Endpoint: u_port3 (rising edge-triggered flip-flop clocked by core_clk)
                          715.3  715.3   clock network delay (propagated)
                          500.0 1215.3 v input external delay
         1   18.7   21.3   41.0 1335.4 v wire15182/Y (BUFx16f_ASAP7_75t_R)
                    57.0   17.3 1352.7 v u_port3/scan_in[45] (mapper_port)
                          262.9 1262.9   clock network delay (propagated)
                           79.2 1312.1   library setup time
                                 -40.6   slack (VIOLATED)

The same input in the partition alone (route-8's netlist and SS extraction, `sta`, the partition's constraints)
reaches the chain head u_generator/hold[69][49] through six BUFx2 hold buffers (222 ps), which the FF corner
needs, and meets setup by +172.0 ps. So the miss is in the budgets, not in either level's repair: the top gives
a scan input half a period after its own mean clock arrival, and the partition again half a period after its own,
so at the top a scan input must cross the top's wire (130 ps here) and the partition's hold buffers in the half
period that is left. The scan ports only carry data in the shift mode, where the chains run at 100 MHz. The top's
constraints now give the scan ports a quarter period in the func mode (the shift mode keeps half of its 10 ns),
which leaves the partition its half, and the second attempt runs with them.

With the new budgets the global route's setup repair found a single endpoint inside its margin (+1.3 ps at
`u_client_stage1.data_stage[0][16]`), and the hold repair, which inserted 1,596 buffers against 2,775 in the
first attempt, left -4.3 ps. The detailed route ended clean in 1 h 14 min on 8 threads (11.0 GB), beside the
partition's sign-off run::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 07:54:13, elapsed time = 01:10:39, memory = 8390.77 (MB), peak = 10706.99 (MB)

The route ECO extracted the routed top and timed it on the final views before its repair (report
route_eco_before)::

    SS  setup_wns_ps    -12.2
    SS  setup_tns_ps    -124.4
    SS  hold_wns_ps     18.7
    FF  hold_wns_ps     -1.1

The worst setup path is now a client input (`client3_data[40]` into `u_client_stage3.data_stage[0][40]`, 550 ps
after the mean arrival of 633.3 ps, captured at 532.4 ps with the early derate), and no scan input is among the
worst; the worst hold is a counter bank's input in port 1 (-1.1 ps at FF). Route-top-10's route ECO took
-38.9 ps to -9.5 ps by resizing alone.

The first route ECO on this database stopped after 2 min 53 s with signal 11 inside the resizer's setup repair,
in its buffer-removal move::

     6# rsz::UnbufferMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin
     7# rsz::RepairSetup::repairEndpoint(sta::Pin*, sta::Delay, float) in /usr/local/bin/openroad.bin

The setup repair now runs with `-skip_buffer_removal` (commit 3cdedf8), and the second attempt closed both
corners by threshold swaps and one hold buffer (report route_eco_changes: 29 cells new or resized, none moved
by legalization, 58 nets on their pins)::

           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -12.229 |     -124.4 | ...
        final |       0 |      72 |        0 |      0 |     0 |    +0.0% |   10.108 |        0.0 | ...
    [INFO RSZ-0051] Resized 72 instances: 0 up, 0 up match, 0 down, 72 VT
    [INFO RSZ-0032] Inserted 1 hold buffers.

Its detailed route from the guides ended with 0 violations in 1 h 20 min on 8 threads, and the stage took
1 h 26 min and 17.3 GB in all. The final stage, timed on the final views with extracted parasitics at each
corner (report final_timing)::

    SS  setup_wns_ps    8.8
    SS  setup_tns_ps    0.0
    SS  hold_wns_ps     16.8
    FF  setup_wns_ps    214.0
    FF  hold_wns_ps     9.3

The routed top is pictured in `route-top-11-mapper_top.png`. Its partition, route-8, is of the RTL before the
pointer generator's J1 check and the store's slip mark were mended, so this top was not signed off, and the
partition and the top are laid out again on the mended RTL (runs route-9 and route-top-12).
