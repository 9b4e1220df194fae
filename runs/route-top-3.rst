route-top-3: mapper_top on the routed partition, middle bus stages at their path's midpoint
==========================================================================================

The top was rebuilt from synthesis to GDS on 6 threads (`make final-top gds-top image-top`, in a folder of its
own while signoff-3 judged route-top-2), with two changes against route-top-2:

* The partition's abstract and timing views come from its routed and extracted database of run route-4, one
  corner a session, as the top's default now does (route-top-2 used the clock-tree database). Without
  TOP_PORT_STAGE the make rule passed the view source with a leading space, which the shell ran as a command;
  the name is now stripped.
* The middle stage of each client and line bus (528 flops with their reset gates and QN inverters) is moved,
  after global placement, to the midpoint of its path along the strip and up the channel beside its partition.
  In route-top-2 the placer had pulled these stages to the partitions, so that port 0's line bus crossed the
  whole strip in one cycle (-132.4 ps).

.. image:: route-top-3-mapper_top.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-2
     - route-top-3
   * - placement, SS setup on estimates
     - -14.4 ps
     - +7.6 ps
   * - clock trees and repair, SS setup / FF hold
     - -11.4 / -13.8 ps
     - -7.8 / +6.5 ps; 2,935 hold buffers
   * - global route and repair, worst setup / hold
     - -223.8 / -31.0 ps
     - -72.1 / -23.6 ps; 713 hold buffers, overflow 0
   * - detailed route
     - 1 h 27 min, 0 violations
     - 58 min, 0 violations, peak 9.4 GB, 391,257 vias
   * - final, SS setup (TNS)
     - -132.4 ps (-0.34 ns)
     - -186.4 ps (-3.20 ns)
   * - final, FF hold
     - -24.5 ps
     - -12.1 ps
   * - final, slew misses at SS
     - 124 pins
     - 184 pins, worst 404.9 ps on u_line_stage3.data_stage[0][40]/D

The global-route stage's hold repair no longer stopped after one buffer (RSZ-0064 in route-top-2): on the routed
partition's views it placed 713 buffers.

Cause of the new setup miss
---------------------------

The line buses now meet timing. The 20 worst setup paths all run from port 3's middle client stage into the
partition, worst port3_client_valid to u_port3 at -186.4 ps. Port 3's client bus crosses the whole strip from the
west edge, and the midpoint puts its middle stage some 300 um from the partition. A partition input only has the
half period that the partition leaves to the top (its input delay budget is 500 ps), so the hop into the partition
cannot carry half the distance. The first hop, from the edge register, has a full cycle. The split must therefore
follow the budgets: the middle stage of a client bus belongs near the partition's end of the path, and that of a
line bus nearer the partition too, since its first hop out of the partition also has half a period. The placement
script computes the midpoint today, so the next run moves the middle stage to the point where the two hops' delay
budgets, not their lengths, are equal.

What was not judged
-------------------

Sign-off has not run on this database. Its timing figures are the flow's own extraction at SS and FF.
