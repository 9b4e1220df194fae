route-top-10: mapper_top on the mended RTL, on the partition's clock-tree views
==============================================================================

The top was rebuilt from synthesis on commit 27fafda with `make TOP_PORT_STAGE=cts route-top`, on views of
route-8's clock-tree database, so that it could go ahead while the partition routes. The views rule of the flow
stopped at first, because a clock-tree database gives no SPEF; it now removes a stale SPEF instead (commit
92a301e). The top was stopped before its detailed route, which would have run beside the partition's detailed
route (29 GB) on a machine of 47 GB.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-8 (RTL before 27fafda, partition final views)
     - route-top-10 (partition clock-tree views)
   * - placement, SS setup / hold
     - +9.3 / +11.7 ps
     - -9.4 / +11.7 ps
   * - clock trees and repair, SS setup / FF hold
     - -1.3 / +4.8 ps
     - -15.9 / +1.5 ps; 3,912 hold buffers
   * - global route and repair, setup (TNS) / hold, by the flow
     - -30.0 ps (-0.04 ns) / -2.6 ps; overflow 0
     - -43.9 ps (-0.10 ns) / -15.8 ps; overflow 0; 3,133 hold buffers

The worst setup endpoints at global route are scan outputs in the func mode (`scan_out[232]`, -23.1 ps after
the setup repair), whose paths start at the partitions' last chain flops, timed on the clock-tree views. Those
views carry the partition's clock latency before routing, which the closing notes of `signoff help closing` put
about 40 ps above a routed block's, so these figures were expected to move on the final views.

Detailed route, and the route ECO on the final views
----------------------------------------------------

The detailed route (`make TOP_PORT_STAGE=cts route-top`) ran beside route-8's third detailed route and ended
clean in 1 h 11 min on 8 threads, with a peak of 11.2 GB::

    [INFO DRT-0267] cpu time = 07:11:59, elapsed time = 01:08:14, memory = 8726.42 (MB), peak = 10926.79 (MB)

Once route-8's final database existed, `make views-top route-eco-top` wrote the views again from it (the
abstract came out the same, so placement, trees and routes stood) and started the route ECO. On the final views
and the extracted top, 244 endpoints missed setup at SS, all of them scan inputs of the partitions in the func
mode (report route_eco_before)::

    SS  setup_wns_ps    -38.9
    SS  setup_tns_ps    -1598.2
    SS  hold_wns_ps     20.0
    FF  hold_wns_ps     5.5

The repair resized 619 cells and left 31 endpoints at -9.5 ps (`u_port3/scan_in[32]`, TNS -18.8 ps). The paths
go from the top's scan ports into the partitions' chain heads, which the final views clock earlier than the
clock-tree views did, and the top's tree had been balanced against the clock-tree views' latency. The route
ECO was stopped in its detailed route, and the top's flow was changed so that new timing models redo the trees
and every later stage (flow/top.mk, commit 3869320). The top is built again from this placement in run
route-top-11.
