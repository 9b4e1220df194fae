place-2: mapper_port after the per-lane register copies
========================================================

`make place-port` rebuilt the partition from the RTL of commit 29c0dcf, in which no single register or reset
fans out across the partition any more: each elastic, generator and interpreter lane and the event reporter
registers its own copy of the channel indices and its own reset (the cause found in place-1). Stages and
settings are those of place-1. The run took 15 min 20 s (synthesis on one thread, placement on eight).

.. list-table::
   :header-rows: 1

   * - Figure
     - place-1
     - place-2
   * - cells at synthesis
     - 174,956
     - 171,850
   * - flops
     - 33,108
     - 33,418
   * - cell area at synthesis (um2)
     - 21,948
     - 21,858
   * - die (um)
     - 184.680 x 292.950
     - 184.464 x 292.680
   * - placed area (um2) and utilization
     - 27,950, 54%
     - 27,852, 54%
   * - setup WNS at SS
     - -31.2 ps
     - -18.1 ps
   * - setup TNS at SS
     - -1,469.9 ps
     - -18.1 ps
   * - failing endpoints
     - 132
     - 1
   * - hold WNS (ideal clocks)
     - -8.6 ps
     - -8.6 ps

The one failing endpoint is inside an elastic lane, from a lane flop to the write mask pin of its own bank,
21 stages::

    from                   to                       failing     tns_ps    worst_ps stages
    u_store lane           u_store lane                   1      -18.1       -18.1     21
    mapper_port            u_amp                          0        0.0         2.8     29
    u_interpreter          u_interpreter lane             0        0.0        20.8     16

The chains are now 55 core chains of 605 flops and a ring chain of 195 flops. Two slew misses of about 1 ps
remain on generator nets. The global route of place-1 had no overflow and was not repeated for this run, so its
congestion figures are not measured for this database.
