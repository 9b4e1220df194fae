place-top-2: mapper_top around the place-2 partition
=====================================================

`make place-top` rebuilt the top from the RTL of commit e73f699 around the views of the place-2 partition, with
the raw-pin gating of the line strobes gone (the core reset now reaches the outputs only through the
synchronized reset of the staging registers) and 56 scan chains per partition. The run took 14 min 55 s on 4
threads. Timing is at SS with ideal clocks, placement parasitics and the partitions' timing models.

::

    partition_um        184.464 x 292.680
    die_um              784.080 x 489.240
    aspect              1.603
    channels_um         9.936 9.936 9.936
    strip_um            196.560
    strip_plan_um       195.018
    keepout_um          629.586 83.295 659.610 113.535
    setup_wns_ps        -2.5
    setup_tns_ps        -2.5
    hold_wns_ps         11.7

.. list-table::
   :header-rows: 1

   * - Figure
     - place-top-1
     - place-top-2
   * - setup WNS at SS
     - -24.7 ps
     - -2.5 ps
   * - setup TNS at SS
     - -124.3 ps
     - -2.5 ps
   * - hold WNS (ideal clocks)
     - +11.7 ps
     - +11.7 ps
   * - global-route overflow
     - 0
     - 0
   * - wire length
     - 636,438 um
     - 702,108 um

Global route on M2 to M7 (usage M2 7.3%, M3 7.9%, M4 2.6%, M5 2.7%, M6 2.2%, M7 0.2%) left no overflow on any
layer, so there is no hotspot to read. The floorplan check passes on this database: aspect 1.603, channels of
9.94 um, the keep-out in the east half with no instance in it and routing blockages on M1 to M5, macros R0, pins
on their edges, and 10 chains of the top's own for 5,457 core and 301 ring flops. The picture is
place-top-2-mapper_top.png beside this record.

Still open: 130 slew misses (the `test_mode` net, which repair leaves alone under case analysis, and long
repeater chains), and the top's IR drop (run ir-top-1).
