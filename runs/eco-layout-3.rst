eco-layout-3: the spacing ECO on route-9
========================================

The ECO revision was synthesized again on the mended RTL (`make eco-count` at commit c91ae10, whose RTL is that of
68c4fea; 4 min 24 s) and laid out on route-9's final database. The count passes with 20 cells added against the
limit of 150::

    cells: base 169943, eco 169793, net -150, added 20 (limit 150), resynthesis of unchanged units -127
    flops on core_clk: base 33644, eco 33644, 0 added, 0 removed
    flops on ring_clk: base 195, eco 197, 2 added, 0 removed
    ECO COUNT PASS

`make eco-groute` (3 min 52 s, 5.3 GB on 4 threads, beside the partition's sign-off run signoff-18) made the same
netlist edits as on route-8 (eco-layout-2)::

    eco_netlist: 53 cells added (2 registers), 309 connections, 125 cells swept, 127 base gates rewired, 38 endpoints of the ECO
    eco_netlist: 834 of 34041 endpoints outside the ECO differ structurally between the two syntheses and keep the base's logic
    ECO NETLIST CHECK PASS
    ECO: 79 cells added or resized, 1 moved, 128 nets to reroute, 47 with wires

The repair after placement found 6 slew and 1 capacitance violators, resized 5 cells and inserted 24 buffers.
The new field's two flops sit on the ring clock leaf `clknet_4_13_0_ring_clk` and join ring chain 0 between
`u_ring/ring_payload_type[2]` and `u_ring/select_index[2]` (report eco_scan). `make eco-figures
ECO_DB=build/eco/global_route.odb` judged this database against the base::

    instances added       77 (limit 150)
    instances removed    125
    cells resized          1
    placed cells moved     1 (limit 4207, 2.0% of 210389)
    flop added u_ring/u_spacing_field/data_out\[0\]$_SDFFE_PN0P_ on ring_clk, clock net clknet_4_13_0_ring_clk, chain scan_in[0] to scan_out[0] of 197 flops (limit 700)
    ECO FIGURES PASS

The base gates that the edits sweep outside the new units have other names in route-9's synthesis
(`u_ring/_2535_`, `_2537_`, `_2538_`, `_2539_` in reports/eco_netlist.json), and the revision's `[frozen]` table
now lists them (commit 8f83e08).

The detailed route (`make eco-route`, 8 threads) ran after signoff-19, beside one scratch OpenROAD session of the
top (about 6 GB). It stripped every signal net's wires (209,558 nets) and routed from the incremental global
route's guides, as on route-7, and ended with 0 violations in 49 min and 31.6 GB::

    [INFO DRT-0199]   Number of violations = 60685.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 04:49:05, elapsed time = 00:40:21, memory = 29662.13 (MB), peak = 30877.02 (MB)

`make -j3 eco-final` (13 min) then added the module instance of the new field, ran the base's final stage and
wrote the GDS and the three timing views, one corner a session. The final stage swapped one flop to RVT for hold
(`u_generator/b2_head[11]`, which launches the base's worst hold path, where the base swapped none) and reports, with extracted parasitics::

    ss   setup wns_ps     52.9  tns_ps        0.0
    ss   hold  wns_ps     30.0  tns_ps        0.0
    ff   setup wns_ps    316.4  tns_ps        0.0
    ff   hold  wns_ps      2.0  tns_ps        0.0

against +54.6 ps and +1.3 ps for the base. `make eco-figures` on the final database gives 77 instances added, 125
removed, 2 cells resized (the swap among them), 1 placed cell moved and ECO FIGURES PASS. Sign-off's frozen check
alone (`signoff run signoff/mapper_port_eco.toml --only frozen`) first failed because the table still named
`u_ring/u_spacing_capture/_08_`, which legalization moved on route-7 but not on route-9. Without it the check
passes::

    PASS  frozen       6 of 6 items passed, 217 s
            note: placement: frozen.except allows 126 changes

Neither revision's whole sign-off run (`signoff/mapper_port_eco.toml`, `signoff/mapper_top_eco.toml`) has been
made on this layout.
