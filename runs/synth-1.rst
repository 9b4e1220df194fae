synth-1: first full-size synthesis of both levels
==================================================

`make synth-port` (flow/port_synth.tcl, Yosys 0.69 with ABC's speed script at a 1,000 ps target, SS
Liberty of the L, R and SL flavours) ran on the RTL of commit 2c14af3 with `BUFFER_DEPTH` 8, and
`make synth-top` on commit 145e728 with the partitions as black boxes. The partition took 4 min 12 s on one
thread, the top 37 s.

.. list-table:: Synthesized counts
   :header-rows: 1

   * - Figure
     - mapper_port
     - mapper_top (own logic)
   * - cells
     - 164,606
     - 26,350
   * - flops
     - 32,755
     - 5,754
   * - buffers
     - 14,560
     - \-
   * - inverters
     - about 28,900
     - \-
   * - cell area (um2)
     - 20,955 (flops 9,550)
     - 3,439
   * - SLVT share of cells
     - 24.4%
     - 9.2%
   * - macros
     - 17
     - 8 and 4 partitions

Per unit in the partition (Yosys `stat` on the netlist, whose lanes keep their own modules): each
`interp_lane` has about 6,280 cells, each `generator_lane` about 6,550 and each `elastic_lane` about 3,750,
so the 24 lanes hold 132,000 cells and the rest of the partition 31,900.

The flop count is close to the plan's 30,000. The logic is not: every flop of a per-channel array needs a hold
multiplexer in front of it, because the kit has no flop with an enable, and every flop output needs an inverter,
because the kit's flops have only a QN output. The 32-to-1 selects that the lanes read their arrays through
add the rest.

Size bar
--------

::

    signoff run signoff/mapper_port.toml --only size
    FAIL  size         1 of 2 items passed, 36 s
            fail cells: 1.5004e+05 cells (at most 78000), buffers and ties aside; 52000 planned
    figures: synth_cells=1.6461e+05 logic_cells=1.5004e+05 registers=32755

The specification's planned size of 52,000 cells is twice the requirements' estimate of 26,000 instances,
which the plan itself puts below its own flop count. The miss is listed in signoff/pending with its figure.

What followed
-------------

* The partition's outline is derived from this cell area (flow/port_floorplan.tcl), not from the estimate.
* `BUFFER_DEPTH` moves at most 768 flops, and the count is far above the estimate at any depth, so the rule of
  the plan puts it at the low end of its range.
* Not run: equivalence, timing and placement of this netlist. Those are in the placement runs.
