# sentosa-map

sentosa-map is the client-side mapper of a 160G OTN transport framer, in ASAP7 at 1.0 GHz. It takes four STM-256 streams, interprets and regenerates the pointer of each of their 256 AU-4s, regenerates the section overhead, and maps each STM-256 into an OPU3 with AMP for the line-side OTU3 framer. One port's mapper, `mapper_port`, is hardened once and placed four times in `mapper_top`, which adds the shared ODU3 frame timing, bus staging, the performance counters and the register-ring controller.

![mapper_port placed](runs/place-2-mapper_port.png)

The picture shows `mapper_port` after placement (run place-2): the eight channel-state banks in the west column, the eight elastic-store banks in the east column, the B2 bank in the south-east corner, and the standard cells in blue. Red boxes are placement blockages in the gaps between elastic banks. The design is not signed off.

## Status

Both levels are synthesized at full size and placed on their designed floorplans, within 50 ps of the period at SS. Clock trees, routing and a full sign-off run have not been done yet. Every run of the testbench passes on the RTL. Every miss that sign-off reports stands in `signoff/pending`. The figures below come from the partition at commit 29c0dcf, the top at commit e73f699, and the runs named, whose records are in `runs/`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C), 5% OCV | 1.000 ns, setup uncertainty 30 ps | placed WNS -18.1 ps in `mapper_port`, -2.5 ps in `mapper_top`, with ideal clocks and placement parasitics | place-2, place-top-2 |
| hold, before clock trees | uncertainty 8 ps | -8.6 ps in `mapper_port`, +11.7 ps in `mapper_top`, ideal clocks | place-2, place-top-2 |
| partition cells | planned 52,000, at most 78,000 | 171,850 (about 157,700 without buffers and ties), listed in `signoff/pending` | place-2 |
| partition utilization at RTL freeze | 52% | 52.0% at floorplan, 54% placed (RTL not frozen) | place-2 |
| partition outline | about 1:1.6 | 184.5 x 292.7 um | place-2 |
| top outline | about 1.6:1 | 784.1 x 489.2 um (1.603:1) | place-top-2 |
| channels between partitions | at most 12 um | 9.9 um | place-top-2 |
| keep-out | 30 x 30 um, east half, no cells, no routing below M6 | blockages in place, no instance inside | place-top-2 |
| scan chains | at most 700 flops, 690 in `mapper_port` | 55 core chains of 605 and a ring chain of 195 in `mapper_port` | place-2 |
| SLVT share of cells | at most 35% | 25.0% in `mapper_port` at synthesis | place-2 |
| global-route overflow | none | 0 in both levels | place-1, place-top-2 |
| static IR drop | 0.5% partition, 1.5% top | 0.39% in `mapper_port` (estimate), 7.0% in `mapper_top` (estimate, over its share) | ir-port-1, ir-top-1 |
| sustained STM-256 rate (lowest port) | 39,810 Mb/s | 39,813 Mb/s | bench workload |
| sustained OPU3 rate (lowest port) | 40,150 Mb/s | 40,172 Mb/s | bench workload |

The IR figures are estimates on the power grid before placement, at an assumed toggle rate and with the SRAM powers of the specification. The top's estimate also assumes the resistance of M8 and M9, which the platform does not give.

Open points that are not sign-off checks:

* The requirements accept a word buffer depth (`BUFFER_DEPTH`) of 4 to 16. Depths 4 and 6 do not work with this word-granular buffer (see the plan's word buffer section), so the supported depths are 8 (the default) and 16.
* The partition has about six times the requirements' estimate of instances, because of its per-channel state in flops. The plan restates the size.
* The top's static IR drop is more than four times its share, and the mesh and bump pitch are not sized yet.
* A channel's store slip (overflow or underflow) is detected and recentred with NDF in the RTL, and the model tests both directions, but no bench run provokes a slip at the base spacing of four frames.
* A probe of the bench found a likely fault: in the jitter run, a port whose incoming frame starts at byte 0 of a word shows A1 errors in row 2 of its first locked frame, and its outgoing frame then moves by 8 bytes. The bench's default runs do not use that offset in the jitter run. The cause is not yet found.
* Mutants: the bench catches 23 of 30 drawn mutants and 13 of 20 in control logic at the top, below the bars of 26 and 14. The survivors still need better tests.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys, OpenROAD, KLayout, Verilator and Python 3 with pytest, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only a run that ends in SIGNOFF PASS is signed off.

## Tests

The test command is

    bash tests/run_ci.sh

It runs the reference model's unit tests, `signoff run --only lock,design,bench,mutants` on both levels, the bench at a word buffer depth of 16 (`tests/bench_depth16.sh`, a build of the project's own because sign-off's bench runs the default depth only), the partition's flow through placement (`make place-port`) with the floorplan and scan target check `flow/check_floorplan.py`, `signoff run --early` on the placed partition, and the top's synthesis with `signoff run --early` on its netlist. It took 40 minutes in a clean clone with an empty HOME (commit bd09532), most of it for the mutants, which run beside the partition's placement.

`make` builds both levels through placement, `make ir-port` and `make ir-top` give the IR estimates, and `make images` draws the placed levels.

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
