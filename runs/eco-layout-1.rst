eco-layout-1: the spacing ECO's layout on route-5, up to the incremental global route
=====================================================================================

The ECO's layout stage (flow/port_eco.tcl, `make eco-groute`) ran on a copy of route-5's final database, with the
patched partition synthesized by the base's script (`make eco-count`, 6 minutes). It ran on 4 threads in a scratch
folder, in 3 min 31 s and 5.1 GB. The detailed route (flow/eco_detail_route.tcl, `make eco-route`) was not run,
because the timing ECO's detailed route on this block needed 39 GB in pin access (run route-eco-2) and the machine
was shared with the partition's rebuild. The final database, GDS, views and the sign-off runs of
signoff/mapper_port_eco.toml and signoff/mapper_top_eco.toml therefore do not exist yet.

Netlist edits
-------------

No tool computes a functional patch, so eco/eco_netlist.py derives it from the two netlists. Registers, macros
and ports match by name between the base database and the patched synthesis. The ECO's logic is what the new
inputs of existing units (`spacing_select` of u_generator), the outputs of new units (u_ring/u_spacing_field) and
new registers reach, up to registers. Its 38 endpoints are the 32 `writeback_spare_next` flops of the eight
generator lanes, two `read_word` bits of the ring segment (the `GEN_CTRL` read-back), the shadow register and the
new field register. Each of their cones is rebuilt on the base netlist: nets of the same structure are reused,
a base gate of the same cell at the same place is rewired when it feeds only ECO endpoints, and anything else is
copied from the new synthesis. The base's logic elsewhere stays as it is, although the two syntheses built 5,136
of 33,503 endpoints differently. The script simulates the ECO's endpoints on the edited netlist against the new
synthesis (1,024 random register states) and stops on a difference, and after the edits the database's netlist
is compared cell by cell with the plan::

    eco_netlist: 53 cells added (2 registers), 229 connections, 45 cells swept, 39 base gates rewired, 38 endpoints of the ECO
    eco_netlist: base nets taken by place 12, structure 193
    cells 186902, planned 186902, differences 0
    ECO NETLIST CHECK PASS

The eight lanes' spacing count units are rewired in place. Their load pins move from tie cells to three new gates
in u_generator that decode the spacing field, and the ties are swept. The new field register adds its 2 flops and
8 gates in u_ring/u_spacing_field. The read-back of `GEN_CTRL` bits 1:0 costs 40 copied gates, because the new
synthesis built the ring segment's read multiplexer from other gates than the base's, and its address decode does
not simulate apart from a constant at random states. The 8 flops that synthesis left without names in
u_generator (`_15848_` to `_15855_` on route-5) are paired in order with the new synthesis's unnamed flops.

Placement, repair, clock and scan
---------------------------------

The new cells are placed at the centre of the pins that they connect to. The first run stopped there, and the
global-route estimate of its database missed setup by 1,054 ps at SS on the new spacing decode: the ring
segment's capture register, which had no load in the base, drove the eight lanes through x1 gates with slews of
830 to 980 ps. The stage now runs `repair_design` on placement parasitics before legalization::

    [INFO RSZ-0034] Found 6 slew violations.
    [INFO RSZ-0036] Found 1 capacitance violations.
    [INFO RSZ-0039] Resized 5 instances.
    [INFO RSZ-0038] Inserted 17 buffers in 5 nets.

New and resized cells are legalized with every other cell locked (total displacement 40.2 um, largest 6.1 um). Both new flops hang on the ring tree's leaf net
`clknet_4_14__leaf_ring_clk`, whose nearest sink is `u_ring/core_to_ring_sync.meta[2]`, and take that sink's scan
enable. They join the ring chain behind `u_ring/frame_open`, the nearest ring flop that is no synchronizer
stage, ahead of `u_ring/change_check[1]`. The incremental global route gave guides to every one of the 101 nets
left without wires and printed no overflow (checked on the first run: 101 nets, 46 of them stripped of their
wires). Timing of the whole partition on the global-route estimate (estimate_parasitics -global_routing, both
corners in one session), before and after the repair:

.. list-table::
   :header-rows: 1

   * - Figure
     - without repair
     - with repair
   * - SS setup WNS / TNS
     - -1,054.2 / -11,784.1 ps
     - +21.2 / 0.0 ps
   * - SS hold WNS
     - +25.6 ps
     - +25.6 ps
   * - FF hold WNS
     - +12.0 ps
     - +12.0 ps
   * - worst path through the spacing decode
     - -1,054.2 ps
     - +423.7 ps

The base was not timed on the same estimate, so these figures say nothing about its own paths.

Figures
-------

flow/eco_figures.tcl (`make eco-figures ECO_DB=.../global_route.odb`) against route-5's final database::

    instances added       70 (limit 150)
    instances removed     45
    cells resized          2
    placed cells moved     0 (limit 3737, 2.0% of 186894)
    flop added u_ring/u_spacing_field/data_out\[1\]$_SDFFE_PN0P_ on ring_clk, clock net clknet_4_14__leaf_ring_clk, chain scan_in[0] to scan_out[0] of 197 flops (limit 700)
    flop added u_ring/u_spacing_field/data_out\[0\]$_SDFFE_PN0P_ on ring_clk, clock net clknet_4_14__leaf_ring_clk, chain scan_in[0] to scan_out[0] of 197 flops (limit 700)
    ECO FIGURES PASS

With `ECO_ADDED_LIMIT=1` the same script on the first run's database (53 added) ends in ``FAIL 53 instances added, the specification's limit is 1`` and
``ECO FIGURES FAIL``, and make stops with an error.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis count (eco-count-1)
     - Layout (this run)
   * - cells added
     - 20
     - 70 (53 from the netlist edits, 17 repair buffers)
   * - flops added
     - 2 on ring_clk
     - 2 on ring_clk, ring chain 195 to 197
   * - placed cells moved
     - n/a
     - 0

Not done
--------

Detailed route, fill, the final database, SPEF, GDS and views of the revision, and its sign-off. The ECO's paths
were timed on the global-route estimate only, not on extracted parasitics. The run used route-5 and a patched synthesis made with the synthesis script
of route-5. The rebuilt base's synthesis names the 8 recoded flops, and the ECO must then be synthesized with the
same script. The `[frozen]` table's exceptions name the swept cells of this run in u_ring, and follow
reports/eco_netlist.json when the base changes.
