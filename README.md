# sentosa-map

sentosa-map is the client-side mapper of a 160G OTN transport framer, in ASAP7 at 1.0 GHz. It takes four STM-256 streams, interprets and regenerates the pointer of each of their 256 AU-4s, regenerates the section overhead, and maps each STM-256 into an OPU3 with AMP for the line-side OTU3 framer. One port's mapper, `mapper_port`, is hardened once and placed four times in `mapper_top`, which adds the shared ODU3 frame timing, bus staging, the performance counters and the register-ring controller.

![mapper_port routed](runs/route-4-mapper_port.png)

The picture shows `mapper_port` routed (run route-4), with the filler and decap cells left out: the eight channel-state banks in the west column, the eight elastic-store banks in the east column, the B2 bank in the south-east corner, and the standard cells in blue. The design is not signed off.

## Status

The RTL is frozen. Both levels are built by `make` from committed files to a routed database and GDS at full size (76 macros), and both route with no violation (runs route-4 and route-top-3). The top is now built on the routed partition's views (run route-top-3). Timing is not closed: the routed partition misses setup at SS by 99.6 ps in its event reporter and hold at FF by 4.0 ps, and the top of route-top-3 misses setup by 186.4 ps on port 3's client bus into the partition and hold at FF by 12.1 ps. Neither level has a timing repair after detailed routing yet. Both levels went through a whole sign-off run with `--record` (runs signoff-2 and signoff-3, runs/signoff.csv), the top on route-top-2, and both end in SIGNOFF FAIL. The partition's synthesis script has since changed (arrays are mapped word by word, see below), and the partition has not been rebuilt with it. Every miss stands in `signoff/pending`. The figures below come from the runs named, whose records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C), 5% OCV | 1.000 ns, setup uncertainty 30 ps | routed and extracted -99.6 ps (`mapper_port`, by sign-off), -132.4 ps (`mapper_top` of route-top-2, by sign-off), -186.4 ps (`mapper_top` of route-top-3, by the flow's extraction) | signoff-2, signoff-3, route-top-3 |
| hold | uncertainty 8 ps | -4.0 ps at FF (`mapper_port`, by sign-off), -24.5 ps at FF (`mapper_top` of route-top-2, by sign-off), -12.1 ps at FF (route-top-3, by the flow) | signoff-2, signoff-3, route-top-3 |
| skew at partition port registers | within 50 ps of the mean arrival | passes sign-off's clocks check on the routed partition; 95.0 ps at the top's port registers (68 of 554 over) | signoff-2, signoff-3 |
| slew | 320 ps (Liberty) | 154 pins over at SS in `mapper_port` (worst 387 ps), 116 in `mapper_top` (worst 464 ps) | signoff-2, signoff-3 |
| partition cells | planned 52,000, at most 78,000 | 171,724 at synthesis, 157,250 without buffers and ties, listed in `signoff/pending` | signoff-2 |
| partition utilization at RTL freeze | 52% | 52.0% at floorplan, 56.9% routed | route-4 |
| partition outline | about 1:1.6 | 184.0 x 291.9 um | route-4 |
| top outline | about 1.6:1 | 782.4 x 488.4 um (1.602:1) | route-top-2 |
| channels between partitions | at most 12 um | 9.94 um | route-top-2 |
| keep-out | 30 x 30 um, east half, no cells, no routing below M6 | no instance and no wire or via below M6 inside it on the routed top | route-top-2 |
| scan chains | at most 700 flops, 690 in `mapper_port` | partition: a ring chain of 195 and 55 core chains of at most 600; top: a ring chain of 301 and 9 core chains of at most 607; all 234 chains shift on the routed levels | route-4, route-top-2 |
| SLVT share of cells | at most 35% | 23.2% in `mapper_port`, 16.3% in `mapper_top`, routed | route-4, route-top-2 |
| global-route overflow | none | 0 in both levels | route-4, route-top-2 |
| detailed-route violations | none | 0 in both levels | route-4, route-top-2 |
| DRC and LVS | no class of error beyond a stock block's | `mapper_port` passes both; `mapper_top` passes LVS and has 5,172 M6.W.2 and 102 M7.W.3 markers on its grid's via stacks | signoff-2, signoff-3 |
| static IR drop | 0.5% partition, 1.5% top | `mapper_port` 0.597% on VSS by sign-off, fed at the top's via-stack sites; `mapper_top` 1.450% on VDD by sign-off, fed at its bump sites | signoff-2, signoff-3 |
| sustained STM-256 rate (lowest port) | 39,810 Mb/s | 39,814 Mb/s | signoff-2 |
| sustained OPU3 rate (lowest port) | 40,150 Mb/s | 40,173 Mb/s | signoff-2 |
| ECO size | at most 150 cells, no core-clock flop | 21 cells, 2 ring-clock flops | eco-count-1 |

The IR and power figures rest on the SRAM powers of the specification, so they are estimates. The outline, keep-out, chain and SLVT figures of the top are those of route-top-2, on which `make check-targets` ran; route-top-3 has the same floorplan and was not measured by it. The outline, channel, keep-out, chain and SLVT figures come from `make check-targets` on the routed levels. On the routed databases the scan shift and four-state checks pass, the target check misses the partition's utilization (56.9% against the freeze target of 52%), and flat timing fails at SS and FF (run signoff-2).

Open points that are not sign-off checks:

* The requirements accept a word buffer depth (`BUFFER_DEPTH`) of 4 to 16. Depths 4 and 6 do not work with this word-granular buffer (see the plan's word buffer section), so the supported depths are 8 (the default) and 16.
* The partition has about six times the requirements' estimate of instances, because of its per-channel state in flops. The plan restates the size.
* A channel's store slip (overflow or underflow) is detected and recentred with NDF in the RTL, and the model tests both directions, but no bench run provokes a slip at the base spacing of four frames.
* The top's whole sign-off run (run signoff-3, on route-top-2) passes 22 checks, lvs and ir among them (IR 1.450% against 1.5%). Open: slack, clocks (port skew 95.0 ps against 50 ps, between the edge registers on the west and east edges), electrical, and drc with 5,172 M6.W.2 markers on the power grid's M5 to M8 via stacks, whose M6 pads are as tall as the 2 um M8 straps. It has not run on route-top-3.
* The route ECO (`make route-eco-port`) repaired the routed partition on extracted parasitics, but its detailed route found 30,698 nets whose guides missed their pins and then crashed (run route-3). It is left out of the chain to the final database until it is mended, so neither level has a timing repair after detailed routing.
* The global-route stage now repairs on global-route parasitics and placement is routability-driven, which took the partition's extracted setup from -676.5 ps to -99.6 ps (run route-4). The rest sits in the event reporter's 14-cell flag-update paths.
* At the top, the middle stage of each bus now stands at its path's midpoint. That fixed the line buses (port 0 was -132.4 ps in route-top-2), but port 3's client bus now misses by 186.4 ps into the partition, whose input leaves the top only half a period (run route-top-3). The placement script now puts the middle stage a third of the path from the partition, which has not been measured yet. On the routed partition's views the hold repair no longer stops with RSZ-0064.
* Sign-off's rtl check finds 266 registers of the routed partition whose next states differ from the RTL in random runs (the B2 hold register's row 1 among them), while equivalence with the synthesized netlist and every gate-level bench run pass (run signoff-2). Traced: Yosys merged the B2 hold register's 96 reads into words of 32 entries, and the flops took the merged words' names, so that the flop named hold[1][0] held entry 32. flow/port_synth.tcl now maps arrays word by word; a trial synthesis names the flops by entry (171,955 cells, 33,266 flops, with u_amp.s3_window kept), but the partition has not been rebuilt with it.
* The tree stage's clock arrival report counted only 6 port registers, because it matched sta and database names of bus bits; the match now goes by database instance (flow/port_setup.tcl), and on route-4's clock-tree database it finds 263 core and 99 ring port registers, the farthest 47.6 ps from the mean at SS. The stages of route-4 ran before this change.
* The bench's runs take longer than the 40 seconds that design.json states (about 90 s). The workload run passes at its default of 11 frames and at 5, which the power check uses, but fails at 7 frames on port 1 ("no NDF-enabled pointer after the return to frame" on 32 channels), which points at the bench's end-of-run check and has not been traced yet.
* Mutants: in the partition's whole run (run signoff-2) 28 of 30 and 18 of 20 in control logic; at commit 3e35f49 (two jobs) the top gave 27 of 30 and 20 of 20 (bars 26 and 14). The A1 compare bit and the lane-2 read-pointer reset of earlier draws are now caught. Survivors at the partition in run signoff-2 (the clock gates' scan enable of the earlier draw is now set aside by sign-off's rule for scan mode): an extra write of a bank whose data is not used, the B2 bank's read enable, the ring segment's reply-register load, which only loads in busy cycles that the ring never reads, and interpreter lane 4's J1 flag on stuff bytes, which the store takes only with a write enable that is low in that cycle. Survivors at the top: the free-run fill correction (`fill_sum`), which moves the word buffer's fill by a byte without a visible change on the OPU3 stream, the reset of a synchronizer's first stage, and the B2 bank's read enable. These were judged unable to change an output by reading the RTL and by monitors in bench runs; no proof was run.
* The resets run ends while the channels are still in LOP after the core reset, so pointers and payload after a core-reset restart are checked only on port 1 in the workload run.
* The ECO's layout script on the routed database, its sign-off configuration with a `[frozen]` table and its equivalence proof against the patched RTL are not written yet.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys, OpenROAD with its `sta`, KLayout, Verilator, Icarus Verilog and Python 3 with pytest, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only a run that ends in SIGNOFF PASS is signed off.

## Tests

The test command is

    bash tests/run_ci.sh

It runs the reference model's unit tests, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the bench at a word buffer depth of 16 (`tests/bench_depth16.sh`, a build of the project's own because sign-off's bench runs the default depth only), the partition's flow through placement (`make place-port`) with the floorplan and scan target check `flow/check_floorplan.py`, `signoff run --early` on the placed partition, and the top's synthesis with `signoff run --early` on its netlist. It passed in a clean clone with an empty HOME: in 44 minutes at commit c5218e2 and in 78 minutes at commit 7a78cf3 (9 steps passed each time), most of it for the mutants, which ran beside the partition's placement and two layout runs. The bench's runs now take 91 s together against the 40 s that design.json states, which slows the mutants.

## Building

`make` builds both levels through placement. The later stages of the partition are `make cts-port`, `route-port` (global and detailed route), `route-eco-port` (one timing repair round on extracted parasitics, with the incremental route of what it touched; it crashes at present and is not a prerequisite of the next stage), `final-port` (final database from the routed one, GDS and picture) and `views-port` (LEF, Liberty at SS, TT and FF, one corner a session, netlist, SPEF and SDC). The top follows with `views-top`, `cts-top`, `groute-top`, `route-top`, `final-top`, `gds-top` and `image-top`; `make TOP_PORT_STAGE=cts ...` builds it on the partition's clock-tree database while the partition routes. The views' stamp follows the partition stage that the command line names, so every `make` call during such a build needs the same `TOP_PORT_STAGE`, or the next one rebuilds the top from its views. `make ir-port` and `make ir-top` give the IR estimates and write the feed points that the sign-off configurations list.

`make signoff` takes both levels to GDS and runs sign-off on each, then the project's own checks (`make check-own`: flat timing across both levels in `sta`, a scan shift through every chain, a four-state Icarus run of the RTL top, and the layout targets that sign-off does not judge) and the ECO's count and bench runs (`make eco-count eco-bench`). It takes many hours and runs outside CI. Only a sign-off run that ends in SIGNOFF PASS at every level, with those checks passing, signs the design off.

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
