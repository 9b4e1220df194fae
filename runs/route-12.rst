route-12: mapper_port rebuilt from a clean build folder
=======================================================

The build folder of route-11 was gone, so the partition was built again from synthesis with `make final-port
views-port` at commit 0f95d2c, whose RTL is that of 037746f and whose flow scripts are those of 17b6316, the
inputs of route-11. The top's synthesis and placement ran beside its first stages, and its detailed route ran
alone, on a machine of the same kind as route-11's.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-11
     - route-12
   * - synthesis: cells
     - 169,643 (route-10's)
     - 169,643
   * - placement, SS setup / hold (ideal clocks)
     - +30.7 / -7.8 ps
     - +30.7 / -7.8 ps
   * - clock trees and repair, SS setup / FF hold
     - +9.3 / +5.9 ps
     - +9.3 / +5.9 ps
   * - global route after repair, SS setup / FF hold
     - +22.3 / +12.2 ps; 26 hold buffers; overflow 0; 29 min 1 s
     - +22.3 / +12.2 ps; 25 hold buffers; overflow 0; 46 min 48 s, 6.3 GB
   * - detailed route
     - 1 h 5 min, 30.2 GB, 0 violations
     - 2 h 20 min, 34.5 GB, 0 violations
   * - final, extracted: SS setup / FF hold
     - +12.1 / +3.6 ps, no flop swapped
     - +8.2 / +3.9 ps, no flop swapped
   * - core-clock port registers from their mean at SS / FF
     - 26.1 ps / not recorded
     - 27.3 ps / 16.0 ps

Synthesis, placement and the trees repeat route-11's figures. The global route's hold repair put in one buffer
fewer, and from there the layouts part: the detailed router worked twice route-11's processor time before it
reached 0 violations::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 13:57:36, elapsed time = 01:54:47, memory = 32556.73 (MB), peak = 33713.93 (MB)

route-11 gave ``cpu time = 06:12:20, elapsed time = 00:52:31`` at the same point, on the same 8 threads. The cause
of the one-buffer difference was not traced. Route-12 is therefore its own layout, and the sign-off run that follows
is of route-12, not of route-11.

The final stage gives (reports/final_timing.txt)::

    ss   setup wns_ps      8.2  tns_ps        0.0
    ss   hold  wns_ps     35.3  tns_ps        0.0
    ff   setup wns_ps    322.7  tns_ps        0.0
    ff   hold  wns_ps      3.9  tns_ps        0.0

The worst hold path at FF is again the generator's `b2_head[28]` to `s4_word[28]`. Cell area is route-11's
(31,015 um2 with the macros, 60% of the core), with 209,351 filler and decap cells. The floorplan check (`make
check-targets`) passes on the final database: 52.1% at the floorplan, 17.4% SLVT, 56 chains of 195 to 612 flops. The partition's scan shift (`make check-scan`) passes on its final netlist: every
one of 56 chains shifts, 33,839 flops, longest 612.

The final stage's electrical report lists one pin over the slew limit at SS, `u_amp/_09192_/Y` (an RVT INVx1),
at 321.9 ps against 320 ps. Sign-off finds the same pin (signoff-21). The final stage now swaps the driver of
such a pin to its SLVT twin, which has the same layout and pins. Run on a copy of route-12's routed database, it
swaps that one inverter, the electrical report is then empty, and the slack at both corners is unchanged::

    drivers swapped to SLVT for slew: 1
    u_amp/_09192_ INVx1_ASAP7_75t_SL
    ss   setup wns_ps      8.2  tns_ps        0.0
    ff   hold  wns_ps      3.9  tns_ps        0.0

Not done
--------

The top was not built on route-12 within this record: its trees need the partition's final timing models, and
its layout was started beside the sign-off run.
