place-1: first placement of mapper_port
========================================

The partition was taken from its synthesized netlist through floorplan, power grid, scan swap, global
placement, repair and detailed placement, then timed at SS (0.63 V, 100 C) with ideal clocks, placement
parasitics, 5% OCV and 30 ps setup uncertainty. The netlist came from the RTL of 21:42 (between commits
2c14af3 and 8a7d9bc), which had 174,956 cells, 33,108 flops and 21,948 um2 of cells. Stages after synthesis
were run with that netlist held, on 8 threads for placement.

Floorplan
---------

The outline follows the plan's rule from the synthesized area, with flops counted as SDFHx1::

    cell_area_um2        24361.4 (flops at SDFHx1)
    macro_area_um2       2698.3
    core_um              180.360 x 288.630
    die_um               184.680 x 292.950
    aspect               1 : 1.600
    utilization_pct      52.0

The state banks stand in lane order at x = 60.4 um with a pitch of 39.6 um, the elastic banks in one column at
x = 140.5 um in two groups of four with a pitch of 37.8 um, and the B2 bank in the south-east corner. All are
R0 with their pins on M4 tracks. The picture is place-1-mapper_port.png beside this record.

Global placement is not timing-driven. In this OpenROAD build the timing-driven mode rebuffers every driver at
each timing step, kept or not (a stack showed `gpl::TimingBase::executeTimingDriven` in
`rsz::Rebuffer::fullyRebuffer`), and two attempts were stopped after 23 and 11 minutes. Timing is repaired after
placement instead.

Timing
------

.. list-table::
   :header-rows: 1

   * - At SS, ideal clocks
     - Before repair_timing
     - After
   * - setup WNS
     - -247.0 ps
     - -31.2 ps
   * - setup TNS
     - -82,852 ps
     - -1,469.9 ps
   * - failing endpoints
     - 1,540
     - 132
   * - hold WNS
     -
     - -8.6 ps

The worst paths by unit (reports/place_paths_by_unit.txt)::

    from            to                 failing   tns_ps  worst_ps stages
    u_interpreter   u_store lane             4   -101.2     -31.2     20
    u_generator     u_store lane           128  -1368.7     -25.4     21
    u_store         u_store lane             0      0.0       0.5     20

Both failing groups start at one register that is broadcast to all eight elastic lanes: the interpreter's write
channel index and the generator's read channel index, the latter on the read path that the specification fixes
to one cycle. Each crosses the partition's height through about 360 ps of repeaters before the lane's own
pointer select. The fix is a copy of each register in every lane, which the RTL takes after this run.

Congestion
----------

Global route on M2 to M5 (16 min 45 s) ended with no overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1225741        529412           43.19%             0 /  0 /  0
    M3             1720765        928652           53.97%             0 /  0 /  0
    M4             1358770        245309           18.05%             0 /  0 /  0
    M5             1258888        287343           22.83%             0 /  0 /  0

With no overflow there is no hotspot to read, contiguous or isolated. This is before clock trees and hold
buffers.

Scan
----

The stitcher built 48 chains: a ring chain of 195 flops and 47 core chains of 701 flops, over the
specification's 690. The plan was corrected to 56 chains per partition after this run.

Flow checks seen to fail once
-----------------------------

Each flow-stopping check was run once on a bad copy of the power-grid database or the SDC, under
build/mapper_port/demo/, and stopped the global placement stage with exit 1:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Message
   * - a state bank turned R90
     - macro ... is R90, not R0 or MX
   * - a state bank moved by 1 dbu
     - macro ... is off the grid
   * - a state bank moved onto an elastic bank
     - macros ... overlap
   * - a state bank moved 10.8 um after the grid was built
     - .../VSS has a shape on M4 ... that no via of the grid reaches
   * - `line_valid` misspelt in the SDC
     - STA-0366 port 'line_vld' not found (reader warnings are errors)
   * - `line_data` left out of the output delays
     - check_setup: 128 problems, 64 output ports missing set_output_delay

`check_power_grid` alone passed the moved macro, so the flow also requires a grid via on every supply shape of
every macro.

Early sign-off
--------------

`signoff run signoff/mapper_port.toml --early build/mapper_port/placed.odb`: lock, placement (taps), constrained,
exceptions and sdc passed, SIGNOFF PARTIAL. Not run on this database: clock trees, routing, full sign-off.
