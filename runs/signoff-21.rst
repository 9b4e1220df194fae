signoff-21: mapper_port on route-12
===================================

The whole partition run, `signoff run signoff/mapper_port.toml --record -j 10`, on route-12's final database at
commit 0f95d2c (the pending row of signoff-20 still in place), beside the top's trees and global route (route-top-15). It took 2 h 40 min and ended::

    FAIL  electrical   11 of 13 items passed, 5435 s
            fail slew/func/SS: 1 pins over; worst u_amp/_09192_/Y 0.3219 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_amp/_09192_/Y 0.3219 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed, 9632 s
            fail pending/drop/VSS: nothing fails under the pending row mapper_port:ir:drop/VSS: remove the row
    SIGNOFF FAIL mapper_port (not signed off): 26 passed; failed: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The IR drop on the mended grid now passes on both rails, fed at the top's via-stack sites (ir/VDD.log,
ir/VSS.log)::

    VDD  Worstcase IR drop: 3.22e-03 V   Percentage drop  : 0.46 %
    VSS  Worstcase IR drop: 2.22e-03 V   Percentage drop  : 0.32 %

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-20 (route-10)
     - signoff-21 (route-12)
   * - IR drop VDD / VSS (at most 0.5%)
     - 0.460% / 0.617%
     - 0.460% / 0.317%
   * - setup at SS / hold at FF, func mode
     - +8.3 / +4.2 ps
     - +8.2 / +3.9 ps
   * - port registers from their mean at SS
     - 26.6 ps
     - 27.3 ps
   * - pins over the slew limit
     - 0
     - 1 (321.9 ps against 320 ps)
   * - power, 5-frame workload
     - 162.8 mW
     - 162.8 mW
   * - lowest port STM-256 / OPU3 rate
     - 39,814 / 40,172 Mb/s
     - 39,814 / 40,172 Mb/s
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The VSS drop falls from 0.617% to 0.317% with the grid script of 3e17f05, so the pending row
`mapper_port:ir:drop/VSS` is removed. The rise of VDD drop at the west end of the event reporter, 0.460% on both
layouts, was not traced.

The slew miss is new with route-12's detailed route: the driver is an RVT INVx1 in the AMP mapper, and signoff-20 found no
pin over on route-10. The flow's final stage had reported the same pin, and nothing in the flow acted on it. The final stage now swaps such a driver to its SLVT twin (see route-12), and the
two items stand in signoff/pending until the partition has been signed off again with the swap.

Every other check passed: lock, design, size, structure, bench, grid, coverage, equiv, placement, gatesim,
parasitics, slack, corners, lvs, crossings, drc, mutants, macros, exceptions, clocks, constrained, sdc, rtl,
routing, power and goals. The power check's gate-level workload took about 1 h 30 min of the run on this machine.
