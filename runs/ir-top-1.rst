ir-top-1: static IR estimate of mapper_top
===========================================

`make ir-top` (flow/top_ir.tcl) ran `analyze_power_grid` on the power-grid database of run place-top-2, fed at
bump sites on M9 of a 50 um pitch, VDD and VSS columns alternating (80 sources per net). Each partition draws
82.7 mW: its SRAMs at the specification's figures (32.6 mW) and its logic as the partition's IR run reports it
at a toggle rate of 0.1. The counter banks draw 1.5 mW each and the top's logic is at the same toggle rate. The
platform gives no resistance for M8 and M9, so the script takes half of M7's resistance per micron for both.

::

    Net              : VDD
    Total power      : 3.43e-01 W
    Worstcase IR drop: 4.41e-02 V
    Percentage drop  : 7.00 %
    Net              : VSS
    Percentage drop  : 5.78 %

This misses the top's share of 1.5% by more than four times. The worst nodes are the partitions' own load
points (0.586 V on port 3), but the top's cells in the margins at the same height already sit 39 mV low, so most
of the drop is in the M8 and M9 mesh between the bump rows, not in the via stacks into the partitions. Two
things in the set-up are not yet checked and may account for part of it: the assumed M8 and M9 resistance, and
the lumping of each partition's current into one load point by PDNSim. A first run on the place-top-1 floorplan
gave 5.71% on VDD and 7.01% on VSS with the same settings.

The mesh and the bump pitch are therefore not sized yet (R11 in the design review stays open). The next steps
are the real sheet resistance of M8 and M9, a denser M9 and a finer bump pitch, each judged by this run.
