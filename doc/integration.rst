Integration notes
=================

`mapper_top` is a hard block of 782.352 x 488.430 um in ASAP7 that maps four STM-256 client streams into four OPU3 payloads. It holds four copies of the partition `mapper_port` (184.032 x 291.870 um) in one row along its north edge, and below them a strip of 196.560 um with the ODU3 frame timing, the bus stages, the performance counters with their eight 256x64 banks, the register-ring controller and the keep-out. These notes are for the chip team that places `mapper_top`, and for a team that places `mapper_port` on its own. Port behaviour and registers are specified in the interface specification, and sizes and budgets are derived in the plan. Figures name the run in `runs/` that measured them.

The design is not signed off. The README gives its status, the figures of the runs that it names, and the open points, and `signoff/pending` lists every sign-off miss with its figure.

Hand-off views
--------------

`make handoff` collects the views of both levels into `build/handoff/mapper_port/` and `build/handoff/mapper_top/`, and those of the spacing ECO's revision into `mapper_port-eco/` and `mapper_top-eco/` once that revision has its final databases. The views are taken from each level's final database as it stands, and the target starts no flow stage.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - `NAME.gds`
     - layout. The top's GDS holds the partition's layout. The SRAM cells are empty, because the kit has no layout for its `fakeram` and `fakeregfile` models
   * - `NAME.lef`
     - abstract: outline, signal pins, supply pins, and every layer that the block uses obstructed over the whole outline
   * - `NAME.v`
     - final netlist, with the scan chains stitched and the clock trees and repair buffers in place
   * - `NAME_SS.lib`, `_TT.lib`, `_FF.lib`
     - timing model in the func mode, each written in a session with its corner alone, from extracted parasitics with propagated clocks, with the constraints' on-chip-variation derates in every arc (see below)
   * - `NAME_SS.spef`, `_TT.spef`, `_FF.spef`
     - extracted parasitics. The kit has one set of extraction rules, so the three files hold the same extraction
   * - `NAME_MODE_CORNER.sdc`
     - constraints of the mode (`func`, `shift`) as sign-off times them at that corner, with every port budget bound to the register nearest the mean clock arrival there. Times are in ps and capacitances in fF

The SDC files name internal clock pins (`-reference_pin`), so they hold only for the netlist that they come with. The timing models are written from constraints without the port drivers, because the model generator would count the clock port's driver into every arc.

The model generator (OpenSTA's write_timing_model) sets the constraints' derates aside. A parent applies its own cell derates to the model's delay arcs (clock to output), but not to its setup and hold arcs, so those would carry the partition's internal paths without the 5% early and late (10% on the SRAM models) that the block's own timing applies: a parent timed on such a model read the paths into the partition about 23 ps better than flat timing of both netlists did (runs route-7 and route-top-8; a scan input's setup arc 26 ps). The generator also gives each clock-to-output arc the latest arrival, which the parent then reads for hold too. The flow therefore times the block again from every port, with the derates and without, and changes the arcs (flow/derated_model.tcl; the flow's `build/mapper_port/views/mapper_port_CORNER_derates.txt` lists each arc's shift):

* setup and hold arcs: the derated worst margin over the port's endpoints, late on the data and early on the capturing clock for setup, the other way round for hold;
* clock-to-output arcs stay underated, since the parent derates them. In the SS and TT models they hold the latest arrival (for setup), in the FF model the earliest (for hold). The FF model is therefore optimistic for setup at FF and the SS model for hold at SS, where flat timing of both netlists had 170 ps and 19.5 ps to spare (route-top-8);
* clock tree paths stay as written, underated.

On a small block with a parent (tests/derated_model/run.sh) the derated models give the netlist's slack to 0.001 ps on every path across the block's edge, and the plain model misses by up to 5.4 ps.

The clock-to-output arcs load the block's output driver with the parent's net as a lumped capacitance, so on a long parent wire they read later than flat timing does. That errs on the safe side.

Pins
----

Every signal pin is 0.192 by 0.024 um, on every fourth track (0.192 um apart). West and east pins are on M4, south pins on M5. Positions are pin centres in um from the lower left corner of `mapper_top` (run route-top-5).

.. list-table:: `mapper_top` pins
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Position
   * - `client3_*`, `client2_*`, `client1_*`, `client0_*` (66 each)
     - west, M4
     - y 18.252 to 30.732, 67.356 to 79.836, 116.508 to 128.988, 165.660 to 178.140
   * - `line0_*`, `line1_*`, `line2_*`, `line3_*` (66 each)
     - east, M4
     - y 18.252 to 30.732, 67.356 to 79.836, 116.508 to 128.988, 165.660 to 178.140
   * - `line_req`, `line_req_sof`, `line_req_mfas[7:0]`
     - east, M4
     - y 183.324 to 185.052
   * - `scan_in`, `scan_out` of partition p's chains 56 p to 56 p + 55
     - south, M5
     - straight below the partition's own scan pins: x 89.388 to 110.700 for port 0, plus 193.968 per port
   * - `ring_in_sync`, `ring_in_data[7:0]`
     - south, M5
     - x 385.116 to 386.652
   * - `scan_in[224:233]`, `scan_out[224:233]`, `scan_en`, `test_mode`
     - south, M5
     - x 386.844 to 390.876
   * - `core_clk`, `ring_clk`
     - south, M5
     - x 391.068, 391.260
   * - `core_rst_n`, `ring_rst_n`
     - south, M5
     - x 391.452, 391.644
   * - `ring_out_sync`, `ring_out_data[7:0]`
     - south, M5
     - x 391.836 to 393.372

Client bus p enters at the west edge and runs along the strip to the channel west of its partition, so port 0 enters highest. Line bus p leaves its partition down the channel east of it and runs along the strip to the east edge, so port 3 leaves highest. The line framer abuts the east edge.

Clocks and budgets
------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Notes
   * - `core_clk`
     - 1.0 ns
     - 10 ns
     - mean arrival at the top's registers 576.8 ps after the pin at SS (run route-top-5)
   * - `ring_clk`
     - 5.0 ns, asynchronous to `core_clk`
     - 10 ns
     - mean arrival 303.9 ps at SS (run route-top-5)

Both clocks have 30 ps of setup and 8 ps of hold uncertainty, and 5% early and late derates on cells and nets. The SRAM models have only a typical view, so their own delays are derated by 10%. Every crossing between the clocks goes through a two-flop synchronizer or a capture qualified by a synchronized request, and is bounded to 1.0 ns without clock latency, with no hold check.

Port budgets count from the mean clock arrival at the top's registers, not from the clock pin. The chip must therefore balance its own registers at the ports against that arrival. The timing model gives the spread as the clock pins' tree paths (at SS `core_clk` 207.3 to 702.0 ps, in the hand-off views of run route-top-5).

.. list-table:: `mapper_top` budgets in func (outside the block; minimum delay 0 everywhere)
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - `client<p>_*`
     - `core_clk`
     - input delay 550 ps
   * - `line<p>_*`
     - `core_clk`
     - output delay 400 ps
   * - `line_req`, `line_req_sof`, `line_req_mfas`
     - `core_clk`
     - input delay 400 ps
   * - `ring_in_*`, `ring_out_*`
     - `ring_clk`
     - 2.25 ns
   * - `scan_in`, `scan_out` of ring chains (0, 56, 112, 168, 224)
     - `ring_clk`
     - 1.25 ns
   * - other `scan_in`, `scan_out`
     - `core_clk`
     - 250 ps

In shift every port budget is 5 ns. The scan ports carry data only in shift, and in func they get a quarter
period, because the partition behind most of them takes half a period at its own pin. Inputs are timed with a BUFx4_ASAP7_75t_R driver and outputs with 5 fF of load. A line word answers `line_req` 8 cycles after the top samples it.

Resets
------

`core_rst_n` and `ring_rst_n` are asynchronous and active low. Each passes a two-stage synchronizer in the top and again in each partition, so the chip needs no synchronizer of its own, but the clock of the domain must run while its reset is asserted. The SDC bounds each reset pin to one period of its clock (1.0 ns and 5.0 ns in func, half the shift period in shift) with no hold check. What a reset of one domain alone does is specified in the interface specification's section on the configuration crossing and resets.

Scan
----

Every flop is an SDFHx1, whose only output is inverting, so each chain inverts at every stage. A chain holds flops of one clock. Shift mode has `scan_en` and `test_mode` at 1, both clocks at 100 MHz, and the reset synchronizers bypassed. In func both are held at 0.

.. list-table:: Scan chains
   :header-rows: 1

   * - Chains
     - Clock
     - Flops
     - Run
   * - 56 p (partition p's first chain)
     - `ring_clk`
     - 195
     - route-5
   * - 56 p + 1 to 56 p + 55
     - `core_clk`
     - at most 602
     - route-5
   * - 224
     - `ring_clk`
     - 301
     - route-top-5
   * - 225 to 233
     - `core_clk`
     - 607 to 610
     - route-top-5

The specification's limit is 700 flops a chain, and 690 in the partition. A shift through every chain of the partition passed on its routed database of route-7 (`make check-scan`). The top's shift through all its chains passed on the placed top (run place-top-4) and has not run on the routed tops of route-top-8 and route-top-9.

Register ring
-------------

The ring enters at `ring_in_*` west of the clocks, passes the controller (hop 0) and ports 0 to 3 (hops 1 to 4), and leaves at `ring_out_*` east of the clocks. Each segment delays a byte by exactly one `ring_clk` cycle, so a byte leaves 5 ring cycles after it enters. In each partition the segment's pins stand on the south edge (x 77.724 to 80.988 um in the partition), with a budget of half a ring period (2.5 ns) on each side. The ECO revision adds a 2-bit field to each partition's segment (`GEN_CTRL` bits 1:0) and no pin.

Power
-----

The block has one supply, VDD and VSS, at 0.7 V nominal. The abstract's supply pins are the M9 straps: 2 um wide, vertical, a pair every 10.8 um, with VDD centred at x = 2.7 + 10.8 k um and VSS at x = 8.1 + 10.8 k um (73 and 72 straps). Below them the M8 mesh has 2 um pairs every 7.2 um, horizontal, and the strip has M5 pairs every 5.4 um over the M1 and M2 rails (flow/top_pdn.tcl).

The IR analyses feed the M9 straps under 16 um bump pads on a 50 um checkerboard, VDD and VSS alternating, at points 4 um apart along every strap under a pad (80 pads a net). The chip's bumps must be at least as dense. The specification shares its 2% static drop per rail out as 0.5% inside a partition and 1.5% from the M9 straps to the partition's M5 straps, so the package and the bumps have no share left. The top read 1.450% on VDD (run signoff-3 on route-top-2). It rests on the specification's SRAM powers, so it is an estimate.

Keep-out
--------

The keep-out for the die's process and thermal monitor is 30.024 x 30.240 um, from (628.182, 83.295) to (658.206, 113.535) um, in the strip's east half under the west part of partition 3 (run route-top-5). It holds a placement blockage and routing obstructions on M1 to M5, and the rows stop 2 um clear of it. The M8 and M9 supply straps cross it, and signal routes may cross it on M6 and M7. On route-top-2 no instance and no wire or via below M6 lay inside it. The monitor and its wiring are the chip's.

Placing mapper_port
-------------------

The partition routes on M1 to M5, and its abstract blocks those layers over the whole outline, so a parent routes over it on M6 and above. It is placed in R0 (MX is also allowed), on a 0.432 um grid in x and a 2.16 um grid in y, so that its pins stay on the parent's M4 and M5 tracks. In `mapper_top` the channels between partitions are 9.936 um.

.. list-table:: `mapper_port` pins (in the partition, run route-5)
   :header-rows: 1

   * - Pins
     - Edge, layer
     - Position
   * - `client_data[63:0]`, `client_valid`, `client_sof`
     - west, M4
     - y 139.596 to 152.076
   * - `odu_req`, `odu_sof`, `odu_mfas[7:0]`, `line_valid`, `line_sof`, `line_data[63:0]`
     - east, M4
     - y 156.540 to 170.940
   * - `ring_in_*`, `ring_out_*`
     - south, M5
     - x 77.724 to 80.988
   * - `scan_in[55:0]`, `scan_out[55:0]` (chain 0 on `ring_clk`)
     - south, M5
     - x 81.180 to 102.492
   * - `scan_en`, `test_mode`, `ring_clk`, `ring_rst_n`, `core_clk`, `core_rst_n`
     - south, M5
     - x 102.684 to 103.644
   * - `event_valid`, `event_channel[7:0]`, `event_code[3:0]`
     - south, M5
     - x 103.836 to 106.140

Every data port is registered next to its pin, and each side of a core port has half a period (500 ps, minimum 0), each side of a ring port half a ring period (2.5 ns), counted from the mean arrival at the partition's registers. That arrival is 356.8 ps after the pin at SS and 223.1 ps at FF, and the port registers are within 32.0 ps of it (run route-5). The parent must balance its own registers to the partition's insertion delay, which the timing model gives as the clock pins' clock tree path (`core_clk` 268.8 to 386.1 ps at SS, route-5's views).

The supply pins are the partition's M5 straps. Between the macro columns a VDD and VSS pair of 0.12 um straps stands about every 5.4 um across the rows, and over each macro column a pair of 0.312 um straps every 1.08 um (flow/port_pdn.tcl). The parent joins them from M8 by via stacks. Its 2 um M8 straps are centred 1.8 um (VDD) and 5.4 um (VSS) above every multiple of 7.2 um counted from the partition's bottom edge, and a stack with one cut per M6 and M7 pad (0.128 um pitch) stands wherever an M8 strap crosses a partition strap of its net (flow/mesh.tcl). The partition's own IR result is fed only at those sites (2,106 VDD and 2,160 VSS points in signoff-4), so a parent with another mesh must repeat the partition's IR analysis. The partition draws about 161 mW in the workload run (run signoff-4).

Limitations
-----------

* The SRAM macros are the kit's abstract models, with typical timing only and no layout. A chip must replace them with real memories of the same pins and size and repeat timing, IR and DRC.
* The timing models cover the func mode only. Shift is timed on the netlist with the shift SDC.
* The word buffer works at depths 8 (the default) and 16 only (see the plan's word buffer section).
* The timing models hold a scan input's setup and hold as scalars taken at an ideal transition at the pin, so a slow edge from a long parent wire into the partition's first cell is not in the parent's own timing. Flat timing of both netlists sees it.

Open items
----------

The open items and their figures are the README's open points and the rows of `signoff/pending`.
