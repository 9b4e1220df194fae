place-top-1: first placement of mapper_top
===========================================

The top was synthesized with the partitions as black boxes (26,900 cells, 5,758 flops, 3,485 um2, SLVT 19.4%)
and placed around the views of the placed partition of run place-1 (LEF and SS, FF and TT Liberty, each corner
written in a session of its own). Timing is at SS with ideal clocks, placement parasitics and the partitions'
timing models. The flow ran on 4 threads in 16 min 56 s.

Floorplan
---------

::

    partition_um        184.680 x 292.950
    die_um              785.160 x 491.670
    aspect              1.597
    margin_um           8.208
    channels_um         10.152 9.720 10.152
    strip_um            198.720
    strip_plan_um       195.212
    keepout_um          629.694 84.375 659.718 114.615

The strip is 3.5 um taller than the plan's formula because the die height is rounded to the row grid and the
partitions sit on the M8 and M9 mesh pitch. The keep-out lies in the strip's east half, under the west part of
port 3, with a hard placement blockage, M1 to M5 obstructions and rows split around it. The counter banks stand
in one column east of each partition's event pins, 10.8 um below it. The power grid's M8 and M9 mesh drops by
via stacks on all 46 M5 straps of each net of a partition, at most 7.2 um apart, and `check_power_grid` is
clean on VDD and VSS. The picture is place-top-1-mapper_top.png beside this record (partitions and banks grey,
cells blue, keep-out red).

Timing and congestion
---------------------

::

    setup_wns_ps        -24.7
    setup_tns_ps        -124.3
    hold_wns_ps         11.7

All 8 failing endpoints are on port 0's line bus, from the staging register to the east output register, about
590 um in one cycle. Holding the pin registers at their edges through global placement took WNS from -902 ps to
-25 ps. Holding the middle staging register halfway between pin and partition was tried and made timing worse
(-138 ps in the counter logic, where the midpoints landed), so it was dropped.

Global route on M2 to M7 gave 636,438 um of wire and no overflow on any layer (usage M2 7.5%, M3 6.1%, M4 2.2%,
M5 1.7%, M6 2.4%, M7 0.3%).

Open
----

* 140 slew misses: the `test_mode` net (2.6 ns), which repair skips under case analysis and whose repair added
  4,500 buffers when freed, and repeater chains on long nets (about 85 ps over).
* The views had 48 scan chains per partition while the RTL now has 56, so no partition scan pin is connected in
  this database.
* No IR estimate of the top yet.
