eco-route-2: the spacing ECO routed on route-7
===============================================

The ECO's layout stage ran on route-7's final database (`make eco-count eco-bench`, then `make eco-groute
eco-route`, commit 7e6346b). The netlist edits, placement and incremental global route took 3 min 54 s and
5.2 GB on 4 threads, and gave the same counts as on route-6 in eco-route-1::

    cells 205366, planned 205366, differences 0
    ECO NETLIST CHECK PASS
    ECO: 72 cells added or resized, 2 moved, 121 nets to reroute, 47 with wires

The two field flops hang on the ring tree's leaf `clknet_4_12__leaf_ring_clk` beside
`u_ring/core_to_ring_sync.meta[3]`, and join the ring chain between `u_ring/ring_out_data[1]` and
`u_ring/ring_out_data[7]` (build/eco/reports/eco_scan.txt). `make eco-count` gave 49 cells added by synthesis
against the limit of 150 and 2 flops added, both on the ring clock (ECO COUNT PASS). `make eco-bench` passed the
four spacing runs, the slip run and the base's five runs on the patched RTL, and both base runs that must fail
did (`base spacing_3: fails as it must`, `base slip: fails as it must`).

Detailed route
--------------

Since eco-route-1 the stage destroys every signal wire and routes from the guides, on 8 threads. It ran beside
the top's placement, clock tree and global route (4 threads)::

    ECO route: 204658 nets lose their wires
    [INFO DRT-0267] cpu time = 01:42:17, elapsed time = 00:12:49, memory = 2065.41 (MB), peak = 2218.50 (MB)
        Completing 100% with 38401 violations.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:24:03
    Maximum resident set size (kbytes): 29211432

The first pass ends with 38,401 violations, as a whole route does, and the last with none. The route took
1 h 24 min and 29.2 GB, against 1 h 9 min for the base's own route of route-7 with the machine to itself.

Final stage and figures
-----------------------

The final stage (`make eco-final eco-figures`) first read the routed database's new names through a SPEF and lost
the parasitics of 18 nets and pins under `u_ring/u_spacing_field`, a module instance that the base does not
have (750 lines like this in its log)::

    [WARNING STA-1650] build/eco/final.spef line 2614191, net u_ring/u_spacing_field/eco_net_2 not found.

The SPEF reader resolves a name through the database's module instances, and the ECO's cells keep the patched
RTL's hierarchical names, which the equivalence and `[frozen]` checks need. Sign-off's parasitics check wants
every loaded net annotated, so the final stage now starts with flow/eco_hierarchy.tcl, which adds each missing
module instance (only `u_ring/u_spacing_field` here) to the routed database and changes no cell or wire. The
final stage then read its SPEF with no STA-1650 line::

    eco hierarchy: 1 module instances created: u_ring/u_spacing_field
    ss   setup wns_ps     39.7  tns_ps        0.0
    ff   hold  wns_ps      2.2  tns_ps        0.0
    instances added       70 (limit 150)
    instances removed     45
    placed cells moved     2 (limit 4107, 2.0% of 205358)
    flop added u_ring/u_spacing_field/data_out\[0\]$_SDFFE_PN0P_ on ring_clk, clock net clknet_4_12__leaf_ring_clk, chain scan_in[0] to scan_out[0] of 197 flops (limit 700)
    ECO FIGURES PASS

Against the base's final stage (route-7, +37.6 ps at SS and +1.3 ps of hold at FF) the revision reads +39.7 and
+2.2 ps, since the whole route was redone.
