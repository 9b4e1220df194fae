route-top-11: mapper_top with its trees built on the partition's final views
============================================================================

The top of route-top-10 kept its floorplan and placement, and its clock trees and every later stage were built
again on the timing models of route-8's final database (`make cts-top groute-top route-top route-eco-top
final-top gds-top image-top`, commit 3869320, 8 threads for the detailed routes). The tree builder takes each
partition as a sink with the insertion delay of its model, so the trees now balance the top's flops against the
routed partition's latency.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-10 (partition clock-tree views)
     - route-top-11 (partition final views)
   * - clock trees and repair, SS setup (TNS) / FF hold
     - -15.9 ps (-125.3 ps) / +1.5 ps
     - -3.3 ps (-99.0 ps) / +1.5 ps
   * - mean clock arrival at the top's registers, at the partitions' clock pins (SS)
     - 645.3 ps, 285.7 to 289.3 ps
     - 630.6 ps, 279.3 to 283.3 ps

The later stages were still running when this record was written.
