eco-route-1: the spacing ECO on route-6, incremental global route and a failed detailed route
==============================================================================================

The ECO's layout stage ran again on the current base, route-6's final database with the final stage's threshold
swaps (`make eco-groute`, then `make eco-route`, commit a691693, 4 threads). The netlist edits, placement and
incremental global route took 3 to 4 minutes, as in eco-layout-1::

    cells 205377, planned 205377, differences 0
    ECO NETLIST CHECK PASS
    [INFO RSZ-0038] Inserted 17 buffers in 5 nets.
    max displacement            6.7 u
    ECO: 72 cells added or resized, 2 moved, 121 nets to reroute, 47 with wires

The two field flops hang on the ring tree's leaf `clknet_4_12__leaf_ring_clk` beside
`u_ring/core_to_ring_sync.meta[3]`, and join the ring chain between `u_ring/ring_out_data[1]` and
`u_ring/ring_out_data[7]` (build/eco/reports/eco_scan.txt).

Detailed route
--------------

The detailed route (flow/eco_detail_route.tcl as of a691693) kept every wire that the incremental global route
had left and routed on the database's guides. Pin access took 27 min, and track assignment then placed 881,090
vertical and 627,598 horizontal pieces, which is the whole block, not the 121 changed nets. The first pass
ended after 16 min at 33.8 GB with 6,034,887 violations, and the run stopped with a segmentation fault after
`checkConnectivity break` on 18 nets that the ECO did not touch (`client_data[22]`, `align_word[0]` and others)::

        Completing 100% with 6034887 violations.
        elapsed time = 00:15:58, memory = 33797.12 (MB).
    Error: checkConnectivity break, net client_data[22]
    Maximum resident set size (kbytes): 34824336

While it grew, the machine ran out of memory, and the kernel stopped the partition's sign-off run (signoff-6),
which then held 15.1 GB.

Cause and change
----------------

The router takes every net that has guides as one to route, and a routed database keeps the guides of all its
nets, so it routed the whole block again over the wires that were still there. That matches route-eco-2, where
the first pass on an unchanged routed database rose to 27.6 GB before any new net was routed. The stage now
destroys the wires of every signal net and routes from the incremental global route's guides, as the base's own
detailed route does, on 8 threads (route-6 took 1 h 6 min and 29.1 GB that way). It needs the machine to
itself, and it was not run again in this session, so the revision's final database, GDS, views and sign-off
runs still do not exist.
