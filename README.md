# sentosa-map

sentosa-map is the client-side mapper of a 160G OTN transport framer, in ASAP7 at 1.0 GHz. It takes four STM-256 streams, interprets and regenerates the pointer of each of their 256 AU-4s, regenerates the section overhead, and maps each STM-256 into an OPU3 with AMP for the line-side OTU3 framer. One port's mapper, `mapper_port`, is hardened once and placed four times in `mapper_top`, which adds the shared ODU3 frame timing, bus staging, the performance counters and the register-ring controller.

![mapper_port placed](runs/place-1-mapper_port.png)

The picture shows `mapper_port` after placement (run place-1): the eight channel-state banks in the west column, the eight elastic-store banks in the east column, the B2 bank in the south-east corner, and the standard cells in blue. Red boxes are placement blockages in the gaps between elastic banks. The design is not signed off.

## Status

Both levels are synthesized at full size and placed on their designed floorplans. Routing, clock trees, scan stitching at the top and a full sign-off run have not been done yet. The testbench runs on the RTL, and it still fails in two of its three runs. Every miss that sign-off reports stands in `signoff/pending`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| core clock at SS (0.63 V, 100 C), 5% OCV | 1.000 ns, setup uncertainty 30 ps | placed WNS -31.2 ps in `mapper_port`, -24.7 ps in `mapper_top` (ideal clocks, placement parasitics) | place-1, place-top-1 |
| ring clock | 5.000 ns, asynchronous | met at placement | place-1 |
| hold, before clock trees | uncertainty 8 ps | -8.6 ps in `mapper_port`, +11.7 ps in `mapper_top` (ideal clocks) | place-1, place-top-1 |
| partition cells | planned 52,000, at most 78,000 | 164,606 (150,040 without buffers and ties) | synth-1 |
| partition utilization at RTL freeze | 52% | 52.0% at floorplan, 53% placed | place-1 |
| partition outline | about 1:1.6 | 185.3 x 294.0 um | place-1 |
| top outline | about 1.6:1 | 785.2 x 491.7 um (1.597:1) | place-top-1 |
| channels between partitions | at most 12 um | 9.7 to 10.2 um | place-top-1 |
| SLVT share of cells | at most 35% | 24.4% (partition), 19.4% (top) at synthesis | synth-1 |
| global-route overflow | none | 0 in `mapper_top` | place-top-1 |
| static IR drop | 0.5% partition, 1.5% top | not yet run | |
| sustained STM-256 rate (lowest port) | 39,810 Mb/s | 39,813.6 Mb/s | bench workload |
| sustained OPU3 rate (lowest port) | 40,150 Mb/s | 40,172.4 Mb/s | bench workload |

Open points that are not sign-off checks:

* The requirements accept a word buffer depth (`BUFFER_DEPTH`) of 4 to 16. Depths below 8 do not work with this word-granular buffer (see the plan's word buffer section). The default is 8.
* The partition has about six times the requirements' estimate of instances, because of its per-channel state in flops. The plan restates the size.

## Tools

The project needs the machine's `signoff` command, which is its sign-off, and Yosys, OpenROAD, KLayout, Verilator and Python 3 with pytest, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only a run that ends in SIGNOFF PASS is signed off.

## Tests

The test command is

    bash tests/run_ci.sh

It runs the reference model's unit tests, `signoff run --only lock,design,bench` on both levels, the partition's flow through placement (`make place-port`) with the floorplan and scan target check `flow/check_floorplan.py`, `signoff run --early` on the placed partition, and the top's synthesis with `signoff run --early` on its netlist. Mutants are not run yet, because the bench does not pass.

`make` builds both levels through placement, and `make images` draws the placed levels.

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
