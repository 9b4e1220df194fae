route-top-8: mapper_top on route-7, with a timing ECO after the detailed route
==============================================================================

The top was rebuilt from synthesis on the views of route-7's final database (`make views-top final-top`,
commits 7e6346b and 32d49cb), with two changes over route-top-7:

* A timing ECO after the detailed route (flow/top_route_eco.tcl, `make route-eco-top`). It extracts the routed
  database, repairs setup and then hold at SS and FF with margins of 10 ps, legalizes only the new and resized
  cells, and routes again. The final stage reads its database.
* Both detailed routes run on 8 threads (they had THREADS, 4, in route-top-7).

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-7
     - route-top-8
   * - placement, SS setup / hold
     - +9.3 / +11.7 ps
     - +9.3 / +11.7 ps
   * - clock trees and repair, SS setup / FF hold
     - -0.6 / +4.8 ps
     - -1.3 / +4.8 ps
   * - global route and repair, setup (TNS) / hold, by the flow
     - -30.0 ps (-0.04 ns) / -3.8 ps; overflow 0
     - -30.0 ps (-0.04 ns) / -2.6 ps; overflow 0
   * - detailed route
     - 1 h 28 min on 4 threads, peak 10.1 GB, 0 violations
     - 1 h 14 min on 8 threads, peak 10.9 GB, 0 violations
   * - routed and extracted, SS setup / FF hold, by the route ECO
     - -17.8 / -9.1 ps (final stage)
     - +2.9 / -9.9 ps
   * - route ECO repair
     - \-
     - setup: 6 threshold swaps, WNS +2.9 to +11.3 ps; hold: 9 BUFx2 hold buffers, 18 nets rerouted
   * - route ECO's detailed route from the guides
     - \-
     - 1 h 6 min for the whole stage on 8 threads, peak 14.7 GB, 0 violations
   * - final, extracted, SS setup (TNS) / SS hold / FF hold
     - -17.8 ps (-0.019 ns) / -3.2 ps / -9.1 ps
     - +8.4 ps (0) / +26.4 ps / +9.4 ps; FF setup +179.8 ps; no slew, capacitance or fanout violator

The flow's estimate of static IR drop on the placed database, fed at the bump pads, reads 0.62% on VDD and 0.56%
on VSS against the top's share of 1.5% (`make ir-top`, with the partition's logic power of 81.6 mW from its own
IR run), on the grid with one cut per M6 and M7 pad.

Route ECO
---------

The extraction of the routed database leaves one hold miss beyond the margin, the same scan hop as in
route-top-7, and setup within 10 ps on six scan outputs::

    SS  setup_wns_ps    2.9
    FF  hold_wns_ps     -9.9
    Startpoint: scan_in[228] (input port clocked by core_clk)
    Endpoint: u_pm_counters.g_port[1].u_banks/stale[483]$_SDFFE_PP1P_
             -9.9   slack (VIOLATED)

    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
        final |       0 |       2 |            0 |    +0.0% |  10.198 |   0.000 | odu_mfas[25]$_DFF_P_/D
    route ECO: 9 cells new or resized, 0 moved, 18 nets on their pins
    route ECO: 43061 nets lose their wires

The swaps keep their footprints and pins, so only the nine hold buffers count as changed. Every signal and
clock net then loses its wires and the router starts from the guides, because with the wires kept the router
took up every net again and its first pass had not ended after 35 minutes at 14.7 GB (a first attempt on
route-top-7's database, stopped there).

The final stage reads the route ECO's database and extracts it again with the new wires. Every path now meets
its constraints by the flow's extraction at SS and FF, the worst hold at FF being a bank flop's own update path
and a request copy into `odu_mfas`::

    SS  setup_wns_ps    8.4
    FF  hold_wns_ps     9.4
    Startpoint: u_pm_counters.g_port[3].u_banks/update_word[51]$_SDFF_PP0_
    Endpoint: u_pm_counters.g_port[3].u_banks/stale[38]$_SDFFE_PP1P_
              9.4   slack (MET)

The build from the partition's views to the top's final database took 3 h 40 min, with the partition's sign-off
and the ECO's route beside it. GDS and picture followed (`make gds-top image-top`).

.. image:: route-top-8-mapper_top.png

Not run on this database in this record: sign-off's whole run, its drc on the via stacks with one cut per pad,
and sign-off's IR.

Flat timing
-----------

`make check-flat` on route-7's final database and route-top-8 (both netlists, each level's extracted SPEF, one
corner and mode a session)::

    corner SS  mode func   setup_wns_ps -18.6  hold_wns_ps 19.5  skew_from_mean_ps 42.0  (at most 50.0)
    FLAT FAIL SS func: 1 misses setup
    FLAT PASS SS shift: 0 misses
    corner FF  mode func   setup_wns_ps 170.0  hold_wns_ps 0.7   skew_from_mean_ps 40.7  (at most 50.0)
    FLAT PASS FF func: 0 misses
    FLAT PASS FF shift: 0 misses

Port 3's scan outputs, the SS func misses of route-top-7, now pass. The five misses that are left (-18.6 ps worst,
-101.9 ps in all) are scan inputs into the first flop of a partition's chain in the func mode, timed with the half
period that the SDC gives the scan ports::

    Startpoint: scan_in[143] (input port clocked by core_clk)
    Endpoint: u_port2/u_generator/g_lane[0].u_lane/fill[2][1]$_DFFE_PP_
                          626.5  626.5   clock network delay (propagated)
                          500.0 1126.5 v input external delay
         1    0.6   15.3   88.6 1353.2 v u_port2/hold36249/Y (BUFx2_ASAP7_75t_R)
         1    0.9   12.3   29.4 1524.9 v u_port2/hold7546/Y (BUFx2_ASAP7_75t_R)
                          551.4 1551.4   clock network delay (propagated)
                                 -18.6   slack (VIOLATED)

The path crosses 136 ps of top wire and seven of the partition's hold buffers, and its flop is clocked 75 ps
before the mean. The top's own timing, with the partition as its Liberty view, reads the same inputs as met, and
the 27 ps between the two was not traced in this run. The views are written without the SDC's driving cells, so
the cause found for hold in earlier runs does not explain it.
