route-top-12: mapper_top on route-9's views
=============================================

The top was built again from synthesis into an empty build folder at commit 8c5a26e, whose RTL and flow are
those of 68c4fea. Its floorplan, power grid and placement (`make synth-top views-top place-top`) ran on views of
the partition's placed database while the partition routed (run route-9). The abstract blocks M1 to M5 over the
whole outline at every stage, so the abstract written from route-9's final database was the same file, and the
floorplan and placement stood. The new timing models then redid the trees and every later stage (`make
views-top cts-top groute-top route-top route-eco-top final-top gds-top image-top`, 4 threads, 8 for the detailed
routes), beside the partition's whole sign-off run signoff-16.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-11 (route-8's views)
     - route-top-12 (route-9's views)
   * - placement, SS setup / hold
     - +29.6 / +11.7 ps
     - +29.5 / +11.7 ps
   * - clock trees and repair, SS setup / FF hold
     - -0.2 / +2.2 ps
     - -0.4 / +1.8 ps
   * - mean clock arrival at the top's registers, at the partitions' clock pins (SS)
     - 630.7 ps, 279.3 to 283.3 ps
     - 630.8 ps, 284.8 to 285.8 ps
   * - global route and repair, SS setup / hold, by the flow
     - -4.3 / +4.9 ps; 1,596 hold buffers; overflow 0
     - +8.7 / +3.1 ps; 3,018 hold buffers; overflow 0
   * - detailed route
     - 1 h 14 min, 11.0 GB, 0 violations
     - 50 min, 10.7 GB, 0 violations

The tree stage's hold repair inserted 3,831 buffers (worst before it -123.8 ps at `u_client_stage2`), and its
setup repair ended with no violation.

The detailed route on 8 threads ended clean in 50 min, beside the partition's sign-off runs::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:34:25, elapsed time = 00:48:15, memory = 8381.06 (MB), peak = 10455.77 (MB)

The route ECO extracted the routed top and timed it on the final views before its repair (report
route_eco_before). Setup missed at SS on 29 endpoints and hold at both corners on 61::

    SS  setup_wns_ps    -5.9
    SS  setup_tns_ps    -23.3
    SS  hold_wns_ps     -7.5
    FF  setup_wns_ps    214.3
    FF  hold_wns_ps     -12.6

Its repair closed both by 39 threshold swaps and 6 hold buffers, with nothing moved by legalization (report
route_eco_changes)::

        final |       0 |      39 |        0 |      0 |     0 |    +0.0% |   10.025 |        0.0 | ...
    [INFO RSZ-0051] Resized 39 instances: 0 up, 0 up match, 0 down, 39 VT
    [INFO RSZ-0032] Inserted 6 hold buffers.

ECO_ROUTE
