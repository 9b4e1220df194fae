# sentosa-map

sentosa-map is the client-side mapper of a 160G OTN transport framer, in ASAP7 at 1.0 GHz. It takes four STM-256 streams, interprets and regenerates the pointer of each of their 256 AU-4s, regenerates the section overhead, and maps each STM-256 into an OPU3 with AMP for the line-side OTU3 framer. One port's mapper, `mapper_port`, is hardened once and placed four times in `mapper_top`, which adds the shared ODU3 frame timing, bus staging, the performance counters and the register-ring controller.

![mapper_port routed](runs/route-3-mapper_port.png)

The picture shows `mapper_port` routed at RTL freeze (run route-3), with the filler and decap cells left out: the eight channel-state banks in the west column, the eight elastic-store banks in the east column, the B2 bank in the south-east corner, and the standard cells in blue. The design is not signed off.

## Status

The RTL is frozen. Both levels are built by `make` from committed files to a routed database and GDS at full size (76 macros). The partition routed with no violation (run route-3), and the top routed on the partition's clock-tree views with four spacing markers left at its counter banks (run route-top-1). Timing is far from closed at either level: the partition's event reporter loses about 680 ps on routed wires that detour through the crowded west third of its floorplan, and the scripted timing ECO on the routed partition crashed in its detailed route, so the final database is the routed one without repair. The first sign-off runs on these databases are recorded in `runs/signoff-1.rst`, and every miss stands in `signoff/pending`. The figures below come from the runs named, whose records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C), 5% OCV | 1.000 ns, setup uncertainty 30 ps | routed and extracted -676.5 ps (`mapper_port`), -123.5 ps (`mapper_top`); after the trees +8.9 ps and -20.0 ps | route-3, route-top-1, route-2, place-top-4 |
| hold | uncertainty 8 ps | routed and extracted -21.8 ps at FF (`mapper_port`), -20.1 ps at SS and -5.7 ps at FF (`mapper_top`) | route-3, route-top-1 |
| skew at partition port registers | within 50 ps of the mean arrival | 34.3 ps at SS after the trees; trial partition 55.9 ps after routing | route-2, route-1 |
| slew at SS | 320 ps (Liberty) | routed: 2,508 pins over in `mapper_port` (worst 1,087 ps), 117 in `mapper_top` (worst 820 ps) | route-3, route-top-1 |
| partition cells | planned 52,000, at most 78,000 | 170,976 at placement (about 156,800 without buffers and ties), listed in `signoff/pending` | place-3 |
| partition utilization at RTL freeze | 52% | 52.0% at floorplan | place-3 |
| partition outline | about 1:1.6 | 183.8 x 291.6 um | place-3 |
| top outline | about 1.6:1 | 781.7 x 488.2 um (1.601:1) | place-top-4 |
| channels between partitions | at most 12 um | 9.7 to 10.2 um | place-top-4 |
| keep-out | 30 x 30 um, east half, no cells, no routing below M6 | blockages in place, no instance or wire inside at placement | place-top-4 |
| scan chains | at most 700 flops, 690 in `mapper_port` | partition: a ring chain of 195 and 55 core chains of at most 600; top: a ring chain of 301 and 9 core chains of at most 607; all 234 chains shift (`make check-scan` on the placed levels) | place-3, place-top-4 |
| SLVT share of cells | at most 35% | 23.9% in `mapper_port` at synthesis | place-3 |
| global-route overflow | none | 0 in both levels | route-3, place-top-4 |
| detailed-route violations | none | 0 in `mapper_port`, 4 in `mapper_top` | route-3, route-top-1 |
| static IR drop | 0.5% partition, 1.5% top | 0.38% in `mapper_port` fed at the top's via-stack sites, 1.24% in `mapper_top` (estimates) | route-3, ir-top-2 |
| sustained STM-256 rate (lowest port) | 39,810 Mb/s | 39,814 Mb/s | bench workload |
| sustained OPU3 rate (lowest port) | 40,150 Mb/s | 40,173 Mb/s | bench workload |
| ECO size | at most 150 cells, no core-clock flop | 21 cells, 2 ring-clock flops | eco-count-1 |

The IR figures are estimates at an assumed toggle rate and with the SRAM powers of the specification, not sign-off's ir check. The top's outline and channels in the table come from `make check-targets` on the placed top of place-top-4. On the routed databases the scan shift and four-state checks pass, the target check misses the partition's utilization (56.1% against the freeze target of 52%), and flat timing fails at SS (run signoff-1).

Open points that are not sign-off checks:

* The requirements accept a word buffer depth (`BUFFER_DEPTH`) of 4 to 16. Depths 4 and 6 do not work with this word-granular buffer (see the plan's word buffer section), so the supported depths are 8 (the default) and 16.
* The partition has about six times the requirements' estimate of instances, because of its per-channel state in flops. The plan restates the size.
* A channel's store slip (overflow or underflow) is detected and recentred with NDF in the RTL, and the model tests both directions, but no bench run provokes a slip at the base spacing of four frames.
* The top is placed, balanced and routed on the partition's clock-tree views, not yet on the routed partition's.
* The route ECO (`make route-eco-port`) repaired the routed partition on extracted parasitics, but its detailed route found 30,698 nets whose guides missed their pins and then crashed (run route-3). It is left out of the chain to the final database until it is mended.
* The event reporter's cells stand among the interpreter's in the west third of the partition, where its select nets detour (run route-3). The next placement gives it room of its own.
* A port's two counter banks at the top abut, which leaves an M4 spacing marker at the upper bank's lowest pin in each column (run route-top-1). The floorplan needs a gap between them.
* The top's ring-to-core crossings have no `[[crossing]]` entries yet (146 found by sign-off).
* The bench's runs take longer than the 40 seconds that design.json states (about 90 s). The workload run passes at its default of 11 frames and at 5, which the power check uses, but fails at 7 frames on port 1 ("no NDF-enabled pointer after the return to frame" on 32 channels), which points at the bench's end-of-run check and has not been traced yet.
* Mutants (sign-off's `--only mutants` at commit 3e35f49, two jobs): partition 27 of 30 and 18 of 20 in control logic, top 27 of 30 and 20 of 20 (bars 26 and 14). The A1 compare bit and the lane-2 read-pointer reset of earlier draws are now caught. Survivors at the partition: the clock gates' scan enable, an extra write of a bank whose data is not used, the B2 bank's read enable, the ring segment's reply-register load, which only loads in busy cycles that the ring never reads, and interpreter lane 4's J1 flag on stuff bytes, which the store takes only with a write enable that is low in that cycle. Survivors at the top: the free-run fill correction (`fill_sum`), which moves the word buffer's fill by a byte without a visible change on the OPU3 stream, the reset of a synchronizer's first stage, and the B2 bank's read enable. These were judged unable to change an output by reading the RTL and by monitors in bench runs; no proof was run.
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
