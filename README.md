# sentosa-map

sentosa-map is the client-side mapper of a 160G OTN transport framer, in ASAP7 at 1.0 GHz. It takes four STM-256 streams, interprets and regenerates the pointer of each of their 256 AU-4s, regenerates the section overhead, and maps each STM-256 into an OPU3 with AMP for the line-side OTU3 framer. One port's mapper, `mapper_port`, is hardened once and placed four times in `mapper_top`, which adds the shared ODU3 frame timing, bus staging, the performance counters and the register-ring controller.

![mapper_port routed](runs/route-12-mapper_port.png)

The picture shows `mapper_port` routed (run route-12), with the filler and decap cells left out: the eight channel-state banks in the west column, the eight elastic-store banks in the east column, the B2 bank in the south-east corner, the standard cells in blue and placement blockages in red. The design is not signed off.

## Status

The RTL was frozen at commit 40f067e. Every change since is listed with its reason in the plan's RTL freeze section, and each came with a bench case that fails on the RTL before it. The layouts in the next table are of the RTL of commit 037746f, the latest.

| Level | Layout | Sign-off |
| --- | --- | --- |
| `mapper_port` | route-12 (the flow scripts of commit 17b6316; the final stage has since gained the slew swap) | signoff-21: 26 checks pass, ir among them; electrical fails on one pin's slew, mended in the final stage since |
| `mapper_top` | route-top-15 on route-12's views, to global route (route-top-14 on route-10's views was routed and finished) | no whole run on this RTL |
| `mapper_port_eco` | none on route-12 (its count passes, `make eco-count`) | no run on this RTL |
| `mapper_top_eco` | the frozen top with the revision's partition views, so none yet | no run on this RTL |

**The design is not signed off.** The partition's whole sign-off run on route-12 (signoff-21) passed every check but electrical (ir failed only on its pending row for the VSS drop, which that run showed to be met, so the row is removed), where one inverter's output is 1.9 ps over the slew limit at SS (pending rows `mapper_port:electrical:slew/*`). The final stage now swaps such a driver to its SLVT twin, which moves no wire and, on route-12's routed database, leaves no pin over with the slack unchanged. The partition is to be signed off again with it. The top was last built on route-10's views (run route-top-14, flat timing passing), and route-10's supply straps have moved since, so it is being built again on route-12 (run route-top-15 reached global route). The ECO revision was last laid out on route-9 (run eco-layout-3), which is of the RTL before 037746f. The table gives the last figure measured for each target and names its run; figures of older RTL say so.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C), 5% OCV | 1.000 ns, setup uncertainty 30 ps | `mapper_port` +8.2 ps routed and extracted, by sign-off on route-12 (signoff-21); `mapper_top` +8.0 ps by the flow's final stage on route-10's views (route-top-14), and -13.1 ps at global route on route-12's views before its route ECO (route-top-15); flat across both levels +8.3 ps with route-10 (route-top-14) | signoff-21, route-top-14, route-top-15 |
| hold | uncertainty 8 ps | `mapper_port` +3.9 ps at FF by sign-off on route-12 (signoff-21), with no threshold swap in the final stage; `mapper_top` +9.5 ps at FF by the flow's final stage (route-top-14); flat across both levels +3.7 ps at FF with route-10 (route-top-14) | signoff-21, route-top-14 |
| skew at port registers | within 50 ps of the mean arrival | 27.3 ps at SS in `mapper_port` of route-12 by sign-off (signoff-21); across both levels the registers beside the partitions' data pins lie within 29.7 ps of their mean at SS and 27.2 ps at FF by flat timing with route-10 (route-top-14) | signoff-21, route-top-14 |
| slew | 320 ps (Liberty) | `mapper_port` of route-12: one pin over, `u_amp/_09192_/Y` at 321.9 ps, a miss (signoff-21, pending rows `mapper_port:electrical:slew/*`); the final stage now swaps that driver to SLVT, after which the flow's report of route-12's routed database lists no pin over | signoff-21, route-12 |
| partition cells | planned 344,000 (the specification's corrected figure) | 169,643 at synthesis, 155,658 without buffers and ties | route-12, signoff-21 |
| partition utilization at RTL freeze | 52% | 52.1% at the floorplan of the frozen outline, 59.6% routed, by the floorplan check | route-12 |
| partition outline | about 1:1.6, die at most 53,714 um2 | 184.0 x 291.9 um, 53,713 um2 | route-12 |
| top outline | about 1.6:1, die at most 382,125 um2 | 782.4 x 488.4 um (1.602:1) | route-top-15 |
| channels between partitions | at most 12 um | 9.94 um | route-top-15 |
| keep-out | 30 x 30 um, east half, no cells, no routing below M6 | no instance inside it on the placed top (route-top-15); no wire or via below M6 inside it on the routed top of route-top-14 (786,617 signal shapes checked) | route-top-15, route-top-14 |
| scan chains | at most 700 flops, 690 in `mapper_port` | partition: a ring chain of 195 and 55 core chains of at most 612, and every one shifts on route-12's final netlist (scan check); top: 10 chains of its own of 301 to 613 flops, 234 chains traced in all (route-top-15), and every one shifts on route-top-14's final netlist with route-10's (scan check) | route-12, route-top-15, route-top-14 |
| SLVT share of cells | at most 35% | 17.4% in `mapper_port` routed (route-12), 13.2% in `mapper_top` placed (route-top-15) and 10.7% routed (route-top-14), by the floorplan check | route-12, route-top-15, route-top-14 |
| global-route overflow | none | 0 in both levels | route-12, route-top-15 |
| detailed-route violations | none | 0 in `mapper_port` (2 h 20 min on 8 threads, 34.5 GB, route-12); 0 in `mapper_top` on route-10's views (50 min on 8 threads, 11.3 GB, and again after the route ECO, route-top-14) | route-12, route-top-14 |
| DRC and LVS | no class of error beyond a stock block's | `mapper_port` of route-12 passes both (signoff-21); `mapper_top` of route-top-9, of older RTL, passed LVS and drc's own items (signoff-13) | signoff-21, signoff-13 |
| static IR drop | 0.5% partition, 1.5% top | `mapper_port` 0.460% (3.22 mV) on VDD and 0.317% (2.22 mV) on VSS by sign-off on route-12 (signoff-21), fed at the top's via-stack sites; `mapper_top` of route-top-9, of older RTL, passed sign-off's ir at 1.30% on VDD and 1.06% on VSS at the bump points (signoff-13) | signoff-21, signoff-13 |
| sustained STM-256 rate (lowest port) | 39,810 Mb/s | 39,814 Mb/s | signoff-21 |
| sustained OPU3 rate (lowest port) | 40,150 Mb/s | 40,172 Mb/s | signoff-21 |
| ECO size | at most 150 cells, no core-clock flop, at most 2% of placed cells moved | 20 cells added by synthesis against route-12's synthesis, no core-clock flop, 2 ring-clock flops (`make eco-count`); placement figures need the revision's layout on route-12, which has not run (on route-9, of older RTL, 1 placed cell moved, run eco-layout-3) | eco-count, eco-layout-3 |

The IR and power figures rest on the SRAM powers of the specification, so they are estimates. The outline, chain and SLVT figures come from the floorplan check (flow/check_floorplan.py, as `make check-targets` runs it), which judges utilization at the floorplan of the frozen outline and prints the routed figure beside it. On route-12 the partition's layout targets pass (`make check-targets`) and its scan shift passes (every one of 56 chains, 33,839 flops, longest 612), and the four-state check of the RTL passes. At the top, the layout targets pass on route-top-15's placement, and flat timing and the top's scan shift last ran on route-top-14 with route-10 (both passing: SS func +8.3 ps setup, FF func +3.7 ps hold, edge-register skew 29.7 ps at SS; 234 chains, 141,174 flops, longest 613). They have not run on route-12 with a routed top.

Open points that are not sign-off checks:

* The requirements plan a word buffer of 8 words and accept a depth (`BUFFER_DEPTH`) of 4 to 16. This is a miss: the word buffer holds `BUFFER_DEPTH` + 4 words, 12 at the default and 20 at depth 16, because 8 words cannot hold the interface specification's client band of 1 word with the framer's one-request deviation at the lock (see the plan's word buffer section, whose margin table shows 11 words leaving no margin). Depths 4 and 6 do not work with this word-granular buffer, so the supported depths are 8 (the default) and 16.
* The partition has about six times the requirements' estimate of instances, because of its per-channel state in flops. The plan restates the size.
* A known fault of the ECO revision, not mended: when a channel's store is recentred while a J1 byte written before that write-back is still in the store, the J1 check compares that J1 with the recentred pointer, so the recentring's NDF carries the old J1's offset. For example, on port 0 channel 0 at a spacing of 6 frames, with the outgoing pointer at 782 after frame 9 and an upstream NDF to 334 in frame 10, frame 10 sends NDF to 782 and frame 11 a second NDF to 334, where NDF to 334 in frame 10 and a normal pointer in frame 11 are due. A receiver then places that VC-4 wrongly for one frame. Only the revision's spacings of 6 to 16 frames slip a store, so the base revision cannot reach it. No bench case shows it yet.
* A channel's store slip (overflow or underflow) is detected and recentred with NDF. The base spacing of four frames cannot provoke one, so the bench cases are the ECO revision's slip run at 16 frames and its spacing runs at 6, 8 and 16 frames, where an upstream increment underflows the store just before the generator's own increment brings the fill back (`make eco-bench`). The store lane marks a channel when a read in the last 12 columns of a row finds its write and read pointers equal, and the channel's next write-back recentres it, so the frame after that write-back carries the NDF, as the specification states. The reference model finds the slip at the byte itself (a read at a fill of 0 or below, a write above 16 bytes) and recentres at the same write-back.
* The partition's timing models hold a scan input's setup and hold as scalars taken at an ideal transition at the pin, so a slow edge from a long top wire into a small first cell is left out of the top's own timing. Flat timing sees it.
* The partition adds no cells after detailed routing. The final stage repairs hold misses by swapping launching flops from LVT to RVT, which moves no wire. The partition's route ECO (`make route-eco-port`, flow/port_route_eco.tcl) stays in the tree outside the chain and CI: its incremental route cost a full route on this block (pin access 21 min, 39 GB after 38 min), and it last ran at commit c1f9e71 on route-4's routed database (run route-eco-2). The top's route ECO (`make route-eco-top`) is in the chain: it repairs on extracted parasitics, then strips every signal wire and routes again from the guides, which costs a second full detailed route. The flow's extraction equals sign-off's parasitics value for value (slack to 0.1 ps in signoff-5).
* The bench's eight runs took 43 s together in signoff-5 against the 40 s that design.json states. Port 1's client stops early in the workload run, and its scenario starts again at its return to frame, while port 3 takes the framing loss, so port 3 is not checked in frames 9 to 11 of a whole run, which ports 0 to 2 cover. A workload run of 5 frames, as the power check makes it, checks port 1 only up to its relative frame 2 and does not judge the byte-by-byte follow of its decided-event channels, whose first window ends in frame 3; the run prints that line.
* The resets run ends while the channels are still in LOP after the core reset, so pointers and payload after a restart are checked on port 1 after its client returns and on port 3 after its framing loss, in the workload run.
* Mutants: in CI's draw the partition's passes its bars with 4 survivors and the top's with 5 (the same at 68c4fea and 078a2f8). Survivors at the partition: an extra write of a state bank whose data is not used, the B2 bank's read enable, the ring segment's reply-register load, which only loads in busy cycles that the ring never reads, and interpreter lane 4's J1 flag on stuff bytes, which the store takes only with a write enable that is low in that cycle. Survivors at the top: the free-run fill correction (`fill_sum`), the reset of a synchronizer's first stage, the B2 bank's read enable, and two mutants of the store's slip mark (the mark never sampled, and its clear condition inverted). The first group was judged unable to change an output by reading the RTL and by monitors in bench runs; no proof was run. The fill correction moves the word buffer's mean fill by about half a byte while the port free-runs, which the ports show only in the JC values after the relock, and the specification leaves those open. The base bench cannot reach the slip mark. Both slip-mark mutants, put by hand into the ECO revision's RTL, fail the ECO bench's spacing run at 6 frames (133 failures each) and pass its slip run, whose stores leave the fill out of range at the write-back.
* The ECO revision's final stage first adds the module instance `u_ring/u_spacing_field` that the base lacks, since without it the SPEF reader dropped the parasitics of the new nets under that name. `duplicates` finds the per-corner Liberty reading of flow/top_route_eco.tcl repeated from flow/top_final.tcl; it is not folded.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys, OpenROAD with its `sta`, KLayout, Verilator, Icarus Verilog and Python 3 with pytest, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only a run that ends in SIGNOFF PASS is signed off.

## Tests

The test command is

    bash tests/run_ci.sh

It runs the reference model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, three bench runs that sign-off's bench does not make (`tests/bench_run.sh`: depth 16 with the widest client, the jitter run with the framer on a random walk within its one request, and the workload run at 7 frames), the check of the derated timing models on a small block (`make check-derated-model`, which also shows that write_timing_model's plain model misses), the partition's flow through placement (`make place-port`) with the floorplan and scan target check `flow/check_floorplan.py`, `signoff run --early` on the placed partition, and the top's synthesis with `signoff run --early` on its netlist. It passed in a clean clone with an empty HOME in 38 min 11 s at commit 17b6316 (12 steps passed), beside the top's route ECO, and in 33 min 3 s at 078a2f8. The mutants of both levels take most of it (1,636 s and 1,814 s at five jobs each at 078a2f8, with the same survivors as at 68c4fea), with the placement beside them; it has not been brought nearer the 20 minutes aimed at.

## Building

`make` builds both levels through placement. The later stages of the partition are `make cts-port`, `route-port` (global and detailed route), `route-eco-port` (one timing repair round on extracted parasitics, with the incremental route of what it touched; its detailed route costs a full route, see run route-eco-2, and it is not a prerequisite of the next stage), `final-port` (final database from the routed one, GDS and picture) and `views-port` (LEF, Liberty at SS, TT and FF, one corner a session, netlist, SPEF and SDC). The top follows with `views-top`, `cts-top`, `groute-top`, `route-top`, `route-eco-top` (the timing ECO after the detailed route, with a second detailed route on 8 threads), `final-top`, `gds-top` and `image-top`; `make TOP_PORT_STAGE=cts ...` builds it on the partition's clock-tree database while the partition routes. The views' stamp follows the partition stage that the command line names, so every `make` call during such a build needs the same `TOP_PORT_STAGE`, or the next one writes the views again. New timing models redo the top's trees and every stage after them, since the trees balance the top's flops against the partitions' latency in the models, and a new abstract redoes the top from its floorplan. `make ir-port` and `make ir-top` give the IR estimates, and `make sources-port` and `make sources-top` also write their feed points into the sign-off configurations.

`make handoff` collects the hand-off views into `build/handoff/mapper_port/` and `build/handoff/mapper_top/` (and `mapper_port-eco/` once the ECO's final database exists): `NAME.gds` (SRAM cells empty), `NAME.lef`, `NAME.v`, `NAME_{SS,TT,FF}.lib` (func mode), `NAME_{SS,TT,FF}.spef` and `NAME_{func,shift}_{SS,TT,FF}.sdc` (ps and fF), with each session's log. It ran in 19 minutes on route-5 and route-top-5. The integration notes are in `doc/integration.rst`.

`make signoff` takes both levels to GDS and runs sign-off on each (the partition's beside the top's build), then the ECO revision (`eco-count eco-bench eco-final eco-figures` and sign-off on both revision configurations), the project's own checks (`make check-own`: flat timing across both levels in `sta`, a scan shift through every chain, a four-state Icarus run of the RTL top, the layout targets that sign-off does not judge, and the derated timing model check) and the hand-off views. It takes many hours and runs outside CI; it has not yet been run whole from a clean checkout. Only a sign-off run that ends in SIGNOFF PASS at every level, with those checks passing, signs the design off.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | specification (`interface.rst`), plan (`plan.rst`) and design review table |
| `rtl/` | SystemVerilog of both levels |
| `tb/` | testbench, and models of the SRAM macros in `tb/macros/` |
| `model/` | reference model of one port in Python, with its unit tests |
| `constraints/`, `flow/`, `Makefile` | constraints by level and mode, and the flow scripts |
| `signoff/` | sign-off configurations, the specification's locked limits, and the pending list |
| `runs/` | table and records of implementation runs |
| `tests/` | the test command, and case files in `tests/cases/` |
