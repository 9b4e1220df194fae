signoff-16: whole sign-off run of mapper_port on route-9
=========================================================

`signoff run signoff/mapper_port.toml --record -j 6 --out build/signoff/mapper_port` ran whole at commit 7981bb2
on route-9's final database, beside the top's trees and global route (run route-top-12). It took 1 h 35 min and
ended SIGNOFF FAIL with 26 checks passed. The two that failed, power and ir, both stopped in the gate-level
workload that gives them their activity, on a check of the bench, not of the netlist::

    ERROR power        0 of 1 items passed, 5142 s
            error run: the workload test=workload +frames=5 fails on the final netlist: BENCH FAIL cycle 755966:
            port 1: VC-4 bytes followed on 6 of 8 decided-event channels
    ERROR ir           0 of 1 items passed, 5142 s
    SIGNOFF FAIL mapper_port (not signed off): 26 passed; failed: power, ir; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The whole run before it, signoff-15 on route-8 with the mended configuration, was stopped after 13 checks had
passed, when the pointer generator's mends had made route-8 obsolete, and it left no record.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-14 (route-8)
     - signoff-16 (route-9)
   * - setup slack, SS func
     - +31.6 ps
     - +54.6 ps
   * - hold slack, FF
     - +2.9 ps
     - +1.3 ps
   * - port skew at SS / clock slew at TT
     - 27.8 ps / 34.7 ps
     - 30.0 ps / 32.6 ps
   * - cell area, wire length
     - 27,623 um2, 1,040,244 um
     - 28,117 um2, 1,076,290 um
   * - sustained STM-256 / OPU3 rate, lowest port
     - 39,814 / 40,172 Mb/s
     - 39,814 / 40,172 Mb/s
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - rtl
     - fail (configuration)
     - pass, 6 of 104,078 points on random cycles
   * - drc, lvs, routing
     - pass, pass, 0 router violations
     - pass (deck on 114 of 570 windows), pass, 0 router violations
   * - power, IR drop
     - 162.2 mW, not measured
     - not measured (workload failed)

The slack agrees with the flow's final stage (+54.6 ps and +1.3 ps). The four mutant survivors are those of CI's
draw: interpreter lane 1's bank write enable, the B2 bank's read enable, the ring segment's reply valid in the
reply-register load, and interpreter lane 4's J1 flag on stuff bytes.

The power check runs the workload for 5 frames (`[power] workload`), where the bench checks port 1, whose
client stops and returns, only up to its relative frame 2. The decided-event channels are followed byte by byte
from the J1 that their restart NDF points at, and that window ends in frame 3. Two of port 1's eight channels
have their J1 at offsets 471 and 508, which leave after the run's last cycle. The RTL fails the same way
(`bash tests/bench_run.sh workload5 8 +test=workload +frames=5`: 6 of 8 on port 1). A scratch copy of the bench
with a line at each follow event shows the six channels picked up between cycles 685,734 and 732,804, and the
two others still waiting for their J1 when the run ends. The bench now judges a port's follow only when the run
checks it up to frame 3 (commit c57a901), and says so when it does not. The whole run and CI's 7-frame run judge
every port as before, and the 5-frame run passes on the RTL. The whole sign-off run was started again on that
commit (signoff-17).
