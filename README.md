# sentosa-map

sentosa-map is the client-side mapper of a 160G OTN transport framer, in ASAP7 at 1.0 GHz. It takes four STM-256 streams, interprets and regenerates the pointer of each of their 256 AU-4s, regenerates the section overhead, and maps each STM-256 into an OPU3 with AMP for the line-side OTU3 framer. One port's mapper, `mapper_port`, is hardened once and placed four times in `mapper_top`, which adds the shared ODU3 frame timing, bus staging, the performance counters and the register-ring controller.

![mapper_port routed](runs/route-10-mapper_port.png)

The picture shows `mapper_port` routed (run route-10), with the filler and decap cells left out: the eight channel-state banks in the west column, the eight elastic-store banks in the east column, the B2 bank in the south-east corner, the standard cells in blue and placement blockages in red. The design is not signed off.

## Status

The RTL was frozen at commit 40f067e, and every change since is listed with its reason in the plan's RTL freeze section. Three sets of mends followed, each with a bench check that fails on the RTL before it. Commit 27fafda mends seven faults seen at the ports: the word buffer's read when the buffer is full and its depth against the framer's one-request deviation, the read side at a loss of frame and at its relock, a ring reset during a configuration transfer, the pointer interpreter's acceptance rules (now as G.707 Annex C), the `PORT_STATUS` count out of frame, and the spacing count after an NDF to offset 781 or 782. Commits 05a1396 to bc35327 mend the pointer generator: a J1 that leaves the store during an adjustment decided at the write-back no longer cancels it, and a store slip at any byte is recentred at the next write-back. Commit 037746f mends the J1 check, which skipped a channel whose NDF was waiting for its pointer, so that a second J1 move before that pointer went out with the first move's offset. The workload run's double-NDF channels (64 to 95 of the increment kind on ports 0 to 2: an upstream increment, then NDFs to 781 or 782 and to 0 in consecutive frames) and the ECO bench's spacing run (the same channels on every port, at every spacing) check every outgoing pointer word of them frame by frame. With the generator of b7787ee the workload run fails on 2 channels a port (NDF to 780 where 782 is due), and the ECO bench's spacing runs at 6, 8 and 16 frames on 4 channels a port.

**The design is not signed off, and on the RTL of commit 037746f no level has a SIGNOFF PASS yet.** The partition was rebuilt on that RTL (run route-10) with 0 detailed-route violations, +8.3 ps setup at SS and +4.2 ps hold at FF. Its whole sign-off run signoff-20 (commit c5ccf7b) passed 27 checks and failed ir on VSS (0.617%, at most 0.5%), because the first VSS strap east of the store columns missed the northern rows there (pending row `mapper_port:ir:drop/VSS`). The grid script is mended (commit 3e17f05), and on route-10's floorplan no row then runs more than 2.52 um to a strap of either net. The partition is routed again on it (run route-11: 0 detailed-route violations, +12.1 ps setup at SS and +3.6 ps hold at FF), and has not yet been signed off. On the RTL before 037746f the partition had a SIGNOFF PASS (signoff-19 on route-9, 28 checks, IR 0.346%). The top was built again on route-10's views (run route-top-14): 0 detailed-route violations, +8.0 ps setup at SS and +9.5 ps hold at FF after its route ECO, by the flow's final stage; its whole sign-off run has not been made. Flat timing on route-10 and route-top-14 passes in both modes at SS and FF (SS func +8.3 ps setup, FF func +3.7 ps hold), and the clock at the registers beside the partitions' data pins lies within 29.7 ps of their mean at SS and 27.2 ps at FF (at most 50). On route-9 and route-top-12 that figure was 74.9 ps, because the top's registers there sat on the tree builder's leaves and port 0's last client stage came 61 ps after the mean; the tree stage now gives them leaf buffers of their own, with taps on earlier nets where the nearby leaves are late (runs cts-top-3 and route-top-14). Route-top-14 stands on route-10, whose grid is now mended, so the top is to be built again on the mended partition. The spacing ECO's bench passes on the RTL of 037746f (`make eco-bench`) and its count passes on route-10 (20 cells added, `make eco-count`); the ECO revision was last laid out on route-9 (run eco-layout-3), and neither revision has a sign-off run on the mended RTL. The table gives the last figure measured for each target and names its run.

Earlier layouts are of older RTL. Route-8 and route-top-11 are of commit 27fafda, before the pointer generator's mends: the top of route-top-11 on route-8's views met +8.8 ps setup at SS and +9.3 ps hold at FF after its route ECO, by the flow's final stage, and was not signed off. Runs up to route-7, route-top-9, signoff-13 and eco-route-2 are of the RTL before commit 27fafda: on it `mapper_port` was signed off (signoff-10, SIGNOFF PASS with 28 checks), `mapper_top` passed 28 checks in its whole run signoff-13 and failed only on a stale pending row, flat timing across both levels missed setup at SS in the func mode by 16.7 ps on scan inputs into the partitions' chain heads, and the spacing ECO was routed with 70 instances added and 2 cells moved (run eco-route-2). Every miss stands in `signoff/pending`, and the records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C), 5% OCV | 1.000 ns, setup uncertainty 30 ps | `mapper_port` +8.3 ps routed and extracted, by sign-off on route-10 (signoff-20), and +54.6 ps on route-9 of the RTL before 037746f (signoff-19, SIGNOFF PASS); `mapper_top` +8.0 ps routed and extracted on route-10's views, by the flow's final stage (route-top-14), and +9.9 ps by sign-off on route-top-9 of the RTL before 27fafda; flat across both levels +8.3 ps (route-top-14) | signoff-20, signoff-19, route-top-14, signoff-13 |
| hold | uncertainty 8 ps | `mapper_port` +4.2 ps at FF by sign-off on route-10 (signoff-20), with no threshold swap in the final stage (+1.3 ps on route-9); `mapper_top` +9.5 ps at FF by the flow's final stage (route-top-14), and +9.3 ps at FF by sign-off on route-top-9 of the RTL before 27fafda; flat across both levels +3.7 ps at FF (route-top-14) | signoff-20, route-top-14, signoff-13 |
| skew at port registers | within 50 ps of the mean arrival | 26.6 ps at SS in `mapper_port` of route-10 (30.0 ps on route-9) and 32.7 ps in `mapper_top` of route-top-8, by sign-off (95.0 ps at the top of route-top-2, 68 of 554 over) ; sign-off's clocks check passes again on route-top-9; across both levels the registers beside the partitions' data pins lie within 29.7 ps of their mean at SS by flat timing (route-top-14) | signoff-20, signoff-11, signoff-13, signoff-3, route-top-14 |
| slew | 320 ps (Liberty) | no pin over in `mapper_port` of route-10 or in `mapper_top` of route-top-8 by sign-off's electrical check (116 pins over at SS in `mapper_top` of route-top-2, before the repeaters on wires over 100 um) ; electrical passes again on route-top-9 | signoff-20, signoff-11, signoff-13, signoff-3 |
| partition cells | planned 344,000 (the specification's corrected figure) | 169,643 at synthesis, 155,658 without buffers and ties (169,943 on route-9) | route-10, signoff-20 |
| partition utilization at RTL freeze | 52% | 52.1% at the floorplan of the frozen outline on the RTL of 037746f (52.2% on route-9), 59.6% routed, by the floorplan check on route-10 | route-10 |
| partition outline | about 1:1.6, die at most 53,714 um2 | 184.0 x 291.9 um, 53,713 um2 | signoff-20 |
| top outline | about 1.6:1, die at most 382,125 um2 | 782.4 x 488.4 um (1.602:1) | route-top-14 |
| channels between partitions | at most 12 um | 9.94 um | route-top-14 |
| keep-out | 30 x 30 um, east half, no cells, no routing below M6 | no instance and no wire or via below M6 inside it on the routed top (786,617 signal shapes checked) | route-top-14 |
| scan chains | at most 700 flops, 690 in `mapper_port` | partition: a ring chain of 195 and 55 core chains of at most 612 (route-10, and every one of them shifts on its final netlist); top: 10 chains of its own of 301 to 613 flops, 234 chains traced in all (route-top-14), by the floorplan check, and every one of them shifts on route-top-14's final netlist with route-10's (scan check) | route-10, route-top-14 |
| SLVT share of cells | at most 35% | 17.4% in `mapper_port` routed (route-10) and 10.7% in `mapper_top` routed (route-top-14), by the floorplan check | route-10, route-top-14 |
| global-route overflow | none | 0 in both levels | route-10, route-top-14 |
| detailed-route violations | none | 0 in `mapper_port` (1 h 1 min on 8 threads, 29.6 GB, route-10) and in `mapper_top` (50 min on 8 threads, 11.3 GB, and again after the route ECO, route-top-14); 0 in the ECO revision on route-9 (49 min on 8 threads, 31.6 GB, eco-layout-3) | route-10, route-top-14, eco-layout-3 |
| DRC and LVS | no class of error beyond a stock block's | `mapper_port` of route-10 passes both (signoff-20, the deck on 114 of 570 windows); `mapper_top` of route-top-9 passes LVS and drc's own items on the via stacks with one cut per M6 and M7 pad (the deck on 775 of 3,871 windows), where route-top-2 had 5,172 M6.W.2 and 102 M7.W.3 markers | signoff-20, signoff-13, signoff-3 |
| static IR drop | 0.5% partition, 1.5% top | `mapper_port` 0.460% (3.22 mV) on VDD and 0.617% (4.32 mV) on VSS by sign-off on route-10, a miss (signoff-20, pending row `mapper_port:ir:drop/VSS`), and 0.346% and 0.293% on route-9 (signoff-19), fed at the top's via-stack sites; `mapper_top` of route-top-9 passes sign-off's ir, whose files read 9.1 mV (1.30% of 0.7 V) on VDD and 7.4 mV (1.06%) on VSS at the bump points; 1.450% on VDD on route-top-2 | signoff-20, signoff-19, signoff-13, signoff-3 |
| sustained STM-256 rate (lowest port) | 39,810 Mb/s | 39,814 Mb/s on the RTL of 037746f | signoff-20 |
| sustained OPU3 rate (lowest port) | 40,150 Mb/s | 40,172 Mb/s on the RTL of 037746f | signoff-20 |
| ECO size | at most 150 cells, no core-clock flop, at most 2% of placed cells moved | on the RTL of 037746f, 20 cells added by synthesis against route-10's (`make eco-count`); on route-9's final database 77 instances added and 125 removed, 2 cells resized, 1 placed cell moved, and 2 ring-clock flops on ring chain 0 of 197 flops (`make eco-figures` on the revision's final database, ECO FIGURES PASS; sign-off's frozen check alone passes) | eco-layout-3, eco-count on route-10 |

The IR and power figures rest on the SRAM powers of the specification, so they are estimates. The partition's outline, chain and SLVT figures come from the floorplan check (flow/check_floorplan.py, as `make check-targets` runs it) on route-10's final database, which judges utilization at the floorplan of the frozen outline and prints the routed figure beside it, and the top's from the same script on route-top-12's placement (its keep-out wires on route-top-8). On the RTL of 037746f the four-state check passes, the partition's layout targets pass on route-10, and the partition's scan shift passes on route-10 (every one of 56 chains, 33,839 flops, longest 612). On the RTL before it (commit c57a901) the layout targets passed at both levels (route-9's final database, route-top-12's placement). Flat timing on route-10 and route-top-14 is given above, and the top's scan shift passes on route-top-14's final netlist with route-10's (every one of 234 chains, 141,174 flops, longest 613), as it did on route-top-12 with route-9's. On route-7 and route-top-8 (`make check-own`) the four-state check passes, the layout targets pass at both levels, the partition's scan shift passes (every one of 56 chains, 33,293 flops), and flat timing passes SS shift, FF func and FF shift and fails SS func by 18.6 ps on scan inputs into the partitions' chain heads (run route-top-8). Run route-top-9 traces that miss: 26.1 ps of the gap to the top's own timing were derates that the partition's timing models left out, and the models now carry them (`make check-derated-model` compares such models with a small block's netlist); the rest is the budget's reference mean (19.8 ps) and the slow edge at a partition pin into a hold buffer (32.1 ps), which the models' scalar setup arcs do not carry. On route-top-9 flat timing fails SS func by 16.7 ps on the same inputs and passes SS shift, FF func (hold +0.7 ps) and FF shift. Run route-top-11 traces those misses to the scan ports' budgets, which gave a scan input half a period at the top and half a period again at the partition's pin, and the top's constraints now give the scan ports a quarter period in the func mode; with them flat timing on route-top-12 meets setup at SS func by +25.5 ps. The top's own scan shift through its 234 chains was stopped for memory beside the ECO's sign-off and has not run on route-top-8.

Open points that are not sign-off checks:

* The requirements plan a word buffer of 8 words and accept a depth (`BUFFER_DEPTH`) of 4 to 16. This is a miss: the word buffer holds `BUFFER_DEPTH` + 4 words, 12 at the default and 20 at depth 16, because 8 words cannot hold the interface specification's client band of 1 word with the framer's one-request deviation at the lock (see the plan's word buffer section, whose margin table shows 11 words leaving no margin). Depths 4 and 6 do not work with this word-granular buffer, so the supported depths are 8 (the default) and 16.
* The partition has about six times the requirements' estimate of instances, because of its per-channel state in flops. The plan restates the size.
* A channel's store slip (overflow or underflow) is detected and recentred with NDF in the RTL. The base spacing of four frames cannot provoke one, so the bench cases are the ECO revision's slip run at 16 frames and its spacing runs at 6, 8 and 16 frames, where an upstream increment underflows the store just before the generator's own increment brings the fill back (`make eco-bench`). The store lane marks a channel when a read in the last 12 columns of a row finds its write and read pointers equal, and the channel's next write-back recentres it, so the frame after that write-back carries the NDF, as the specification states. The reference model finds the slip at the byte itself (a read at a fill of 0 or below, a write above 16 bytes) and recentres at the same write-back. In the slip run the increment channels underflow and the decrement channels overflow, and every one of them is recentred on the patched RTL.
* The top's last whole sign-off run (run signoff-13, on route-top-9, 2 h 38 min) ended SIGNOFF FAIL with 28 checks passed, lvs, drc's own items on the split via stacks and ir (1.300%) among them; it failed only on its stale drc pending row, now removed, and no whole run has followed. Run signoff-12 on route-top-8 was stopped for memory. The partition's timing models hold a scan input's setup and hold as scalars taken at an ideal transition at the pin, so a slow edge from a long top wire into a small first cell is left out of the top's own timing (route-top-9); flat timing sees it.
* The partition adds no cells after detailed routing. Its route ECO (`make route-eco-port`) runs its repair, but the router's incremental pass costs a full route on this block (pin access 21 min, 39 GB after 38 min, run route-eco-2), so it stays out of the chain, and the final stage instead repairs hold misses by swapping launching flops from LVT to RVT, which moves no wire (run route-6). The top's route ECO (`make route-eco-top`) is in the chain: it repairs on extracted parasitics, then strips every signal wire and routes again from the guides, which costs a second full detailed route (run route-top-8). The flow's extraction equals sign-off's parasitics value for value (slack to 0.1 ps in signoff-5).
* At the top, the middle stage of each bus stands a third of its path from the partition. On route-4's views port 3's client bus then passes both hops (edge to middle stage 603 um, +246.5 ps; middle stage to partition 310 um, +193.2 ps), so no extra client stage is needed; the remaining top misses at global route are reset paths whose reset gates stand far from their edge registers (line0_valid -84.5 ps).
* Sign-off's rtl check found 266 mismatching registers in signoff-2 (Yosys had merged the B2 hold register's reads into 32-entry words), and 10 in signoff-4, where the generator's row table had become a ROM that took its address register in. With arrays mapped word by word and no register merged into a read port, it passes (signoff-5).
* The tree stage's clock arrival report counted only 6 port registers, because it matched sta and database names of bus bits; the match now goes by database instance (flow/port_setup.tcl), and on route-5's final database it finds 263 core and 99 ring port registers, the farthest 32.0 ps from the mean at SS.
* The bench's eight runs took 59 s together in signoff-4 and 43 s in signoff-5 against the 40 s that design.json states. The workload run at 7 frames failed on the bench's end check, which demanded an NDF-enabled pointer that port 1 sends only in source frame 11; the check now follows the run's length, and CI runs the 7-frame case (run bench-workload7). Since commit 2c5b750 the scenario of port 1, whose client stops early in the workload run, starts again at its return to frame and is checked frame by frame like ports 0 and 2, and port 3 takes the framing loss. So port 3 is not checked in frames 9 to 11 of a whole run, which ports 0 to 2 cover. A workload run of 5 frames, as the power check makes it, checks port 1 only up to its relative frame 2 and does not judge the byte-by-byte follow of its decided-event channels, whose first window ends in frame 3; the run prints that line.
* Mutants: at commit 68c4fea (a clean clone with an empty HOME, CI's draw) the partition's draw passes its bars with 4 survivors and the top's with 5. Survivors at the partition: an extra write of a state bank whose data is not used, the B2 bank's read enable, the ring segment's reply-register load, which only loads in busy cycles that the ring never reads, and interpreter lane 4's J1 flag on stuff bytes, which the store takes only with a write enable that is low in that cycle. Survivors at the top: the free-run fill correction (`fill_sum`), the reset of a synchronizer's first stage, the B2 bank's read enable, and two mutants of the store's slip mark (the mark never sampled, and its clear condition inverted). The first group was judged unable to change an output by reading the RTL and by monitors in bench runs; no proof was run. The fill correction moves the word buffer's mean fill by about half a byte while the port free-runs, which the ports show only in the JC values after the relock, and the specification leaves those open. The base spacing of four frames cannot slip a store, so the base bench cannot reach the slip mark. Both slip-mark mutants, put by hand into the ECO revision's RTL, fail the ECO bench's spacing run at 6 frames (133 failures each) and pass its slip run, whose stores leave the fill out of range at the write-back.
* The resets run ends while the channels are still in LOP after the core reset, so pointers and payload after a restart are checked on port 1 after its client returns and on port 3 after its framing loss, in the workload run.
* The ECO's layout stage (`make eco-groute eco-route eco-final eco-figures`) has run whole on route-9 (run eco-layout-3): 77 instances added, 125 removed, 1 placed cell moved, the two ring-clock flops on ring chain 0, a detailed route from the guides with 0 violations (49 min, 31.6 GB), and a final stage at +52.9 ps setup at SS and +2.0 ps hold at FF with one flop swapped to RVT. Its final stage first adds the module instance `u_ring/u_spacing_field` that the base lacks, since without it the SPEF reader dropped the parasitics of the new nets under that name. Sign-off's frozen check alone passes on it. Neither revision's whole sign-off run has been made on the mended RTL: the partition revision's (`signoff/mapper_port_eco.toml`) and the top revision's (`signoff/mapper_top_eco.toml`, the frozen top with the revision's views and GDS). On the RTL before 27fafda the revision was routed on route-7 (run eco-route-2) and its partition sign-off run (signoff-eco-1) passed equiv, bench, lvs and grid before the session ended. `duplicates` finds the per-corner Liberty reading of flow/top_route_eco.tcl repeated from flow/top_final.tcl; it is not folded.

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
