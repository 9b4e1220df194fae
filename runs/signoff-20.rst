signoff-20: whole sign-off run of mapper_port on route-10, ir fails on VSS
=========================================================================

`signoff run signoff/mapper_port.toml --record -j 6 --out build/signoff/mapper_port20` ran at commit c5ccf7b on
route-10's final database (the RTL of 037746f), with the feed points that `make sources-port` wrote from
route-10's grid (commit 2f1a339). Beside it ran the top's tree and global-route stages of route-top-14 and the
ECO's synthesis and global route. It took 1 h 30 min. Every check but ir passed::

    FAIL  ir           1 of 2 items passed, 5015 s
            fail drop/VSS: 0.61743 % (at most 0.5), 4.32 mV at clkbuf_7_109__f_core_clk_regs (153.306, 195.48)
    SIGNOFF FAIL mapper_port (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - route-9 (signoff-19)
     - route-10 (signoff-20)
   * - setup, func, SS
     - +54.6 ps
     - +8.3 ps
   * - hold, func, FF
     - +1.3 ps
     - +4.2 ps
   * - port register skew, core clock, SS / TT / FF
     - 30.0 / 21.8 / 18.9 ps
     - 26.6 / 19.1 / 15.4 ps (at most 50), 0 of 263 over
   * - static IR drop, VDD
     - 0.346% at (122.0, 214.1)
     - 0.460% (3.22 mV) at `u_events/_08598_` (49.3, 99.6)
   * - static IR drop, VSS
     - 0.293% at (91.5, 244.6)
     - 0.617% (4.32 mV) at (153.3, 195.5), at most 0.5%
   * - power (5-frame workload, SRAM powers of the specification)
     - 162.6 mW
     - 162.8 mW
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20, the same four survivors
   * - rates, lowest port
     - 39,814 / 40,172 Mb/s
     - 39,814 / 40,172 Mb/s
   * - rtl
     - 6 of 104,078 compare points on random cycles
     - the same 6 (`u_ring.reply_hold[12]` and 5 more)

Cause
-----

The worst VSS point lies 2.6 um east of the elastic-store banks. The two store columns stand each beside its own
lanes' logic, and on route-10's netlist they are 0.38 um apart (lanes 0 to 3 at x = 141.966 um, lanes 4 to 7 at
142.344 um). The rows east of them therefore start at 152.326 um in the south and 152.704 um in the north. The grid
script took the earlier start for the whole span, so the first VSS strap (152.58 to 152.70 um) stood inside the
southern rows and just outside the northern ones, where it meets no rail. Those rows were fed from the next VSS
strap, 4.5 um east. A scratch script that measures, for every row, the longest run of rail to a strap of each net
that lies within that row gives:

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - route-9 (the columns the other way round, the southern rows short)
     - 2.54 um
     - 4.43 um, in a southern row at 152.82 um
   * - route-10
     - 2.52 um
     - 4.44 um, in a northern row at 152.71 um
   * - route-10's floorplan with the grid script of commit 3e17f05
     - 2.52 um
     - 2.52 um

So route-9 had the same fault in its southern rows, where less current flows, and passed. The grid script now
keeps each span's outer straps inside the shorter of the rows that end within 3 um of a column (commit 3e17f05).
The VDD drop rose as well, at the west end of the event reporter, which the fault does not explain and which this
run did not trace.

Not done
--------

The partition is to be rebuilt from its power grid on the new script, its feed points written again, and its
sign-off run made again. The pending row `mapper_port:ir:drop/VSS` states the miss until then. The partition's own
scripts passed on route-10: the four-state check, the scan shift through all 56 chains (33,839 flops, longest
612) and the layout targets (52.1% at the floorplan, SLVT 17.4%).
