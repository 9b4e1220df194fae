signoff-19: whole sign-off run of mapper_port on route-9, SIGNOFF PASS
=======================================================================

`signoff run signoff/mapper_port.toml --record -j 6 --out build/signoff/mapper_port19` ran at commit 8f83e08 on
route-9's final database, with the feed points that `make sources-port` wrote from route-9's grid (see
signoff-18). Beside it ran the top's second route ECO round, final stage and flat timing check, one session at a
time (run route-top-13, at most 15 GB). It took 1 h 45 min and gave the first SIGNOFF PASS of `mapper_port` on
the mended RTL::

    PASS  power        4 of 4 items passed, 5545 s
    PASS  ir           2 of 2 items passed, 6068 s
            note: static, with ideal supplies: VDD at the 2106 points of power.sources; VSS at the 2160 points of power.sources
    SIGNOFF PASS mapper_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - setup, func, SS
     - +54.6 ps (`u_generator/query_select[3]` to `g_lane[7].u_lane/query_pointer[6]`)
   * - hold, func, FF
     - +1.3 ps (`u_generator/b2_head[11]` to `s4_word[11]`)
   * - port register skew, core clock, SS / TT / FF
     - 30.0 / 21.8 / 18.9 ps (at most 50), 0 of 263 over
   * - static IR drop, VDD / VSS
     - 0.346% (2.43 mV) / 0.293% (2.05 mV), at most 0.5%
   * - power (5-frame workload, SRAM powers of the specification)
     - 162.6 mW
   * - mutants, all / control
     - 28 of 30 / 18 of 20 caught, the survivors of signoff-16
   * - rates, lowest port
     - 39,814 Mb/s in, 40,172 Mb/s out
   * - rtl
     - equivalent with scan held off; 6 of 104,078 compare points (`u_ring.reply_hold[12]` and 5 more) rest on 20,000 random cycles, not on a proof

The IR and power figures rest on the SRAM powers of the specification and are estimates. The drc check ran its
deck on 114 of the die's 570 windows, as sign-off draws them. The partition's own scripts on route-9 (four-state,
scan shift through all 56 chains, layout targets) passed earlier on the same database, and flat timing with the
top fails its skew bar (pending row check-flat, runs route-top-12 and route-top-13).
