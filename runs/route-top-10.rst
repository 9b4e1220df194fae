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
about 40 ps above a routed block's, so these figures are expected to move on the final views. The detailed route,
the route ECO on the partition's final views, the final stage and the top's sign-off were not run.
