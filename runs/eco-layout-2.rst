eco-layout-2: the spacing ECO on route-8, up to the incremental global route
============================================================================

The ECO's layout stage (`make eco-groute`) ran on route-8's final database, with the patched partition that
`make eco-count` had synthesized at commit 27fafda (the RTL has not changed since). It took 3 min 26 s and
5.3 GB on 4 threads, beside the partition's sign-off run and the top's clock trees. The netlist edits follow the
same rules as on route-5 and route-7 (eco-layout-1)::

    eco_netlist: 53 cells added (2 registers), 309 connections, 125 cells swept, 127 base gates rewired, 38 endpoints of the ECO
    eco_netlist: base nets taken by place 15, structure 398
    eco_netlist: 3678 of 33769 endpoints outside the ECO differ structurally between the two syntheses and keep the base's logic
    ECO NETLIST CHECK PASS
    ECO: 76 cells added or resized, 1 moved, 125 nets to reroute, 46 with wires

The new field's two flops sit on the ring clock leaf beside u_ring/core_to_ring_sync and join ring chain 0
between u_ring/result_ready and u_ring/write_word[1] (report eco_scan). The repair after placement found 6 slew
and 1 capacitance violators and inserted 22 buffers. `make eco-figures ECO_DB=build/eco/global_route.odb` judged
this database against the base::

    instances added       75 (limit 150)
    instances removed    125
    placed cells moved     1 (limit 4130, 2.0% of 206534)
    flop added u_ring/u_spacing_field/data_out\[1\]$_SDFFE_PN0P_ on ring_clk, ... chain scan_in[0] to scan_out[0] of 197 flops (limit 700)
    ECO FIGURES PASS

The edits sweep more base gates than on route-7 (125 against 45), since the mended ring segment's read
multiplexer was built from other gates by the two syntheses. The detailed route (`make eco-route`, 29 GB on the
last run) was not started, because it needs the machine's memory beside the partition's sign-off and the top's
rebuild. So the revision's final database, views and both revision sign-off runs on the mended RTL do not exist
yet.
