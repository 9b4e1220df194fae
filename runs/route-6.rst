route-6: mapper_port rebuilt for the three open items of signoff-4
==================================================================

The partition was rebuilt from synthesis to its views (`make final-port views-port`, 8 threads for placement and
routing) with three changes aimed at the open items of signoff-4, and a larger hold margin:

* Synthesis no longer merges registers into read ports (`memory -nowiden -nordff`). The generator's row table
  (a case statement on `s2_row`) had become a ROM that took the row register in as its address register, and
  memory mapping then made a new data register of 8 unnamed flops (`_15848_` to `_15855_`) ahead of `s3_unit`,
  which the rtl check could not pair. The new netlist has no unnamed flop, 33,293 flops against 33,301, and
  every `s3_unit` bit under its own name (`s3_unit[3]$_SDFF_PP1_`).
* The logic M5 straps span the rows instead of the gaps between macro columns. Rows stop 2 um short of every
  macro, so the last strap pair of each span stood over no rail, and the row ends beside the elastic banks hung
  from the next strap west, 3.6 um along the M1 and M2 rails. Sign-off's worst point in signoff-4 shows it: the
  voltage falls from 698.7 mV at the strap (x = 136.6 um) to 694.3 mV at the row end (x = 140.2 um). The last
  pair now stands at x = 139.7 to 139.9 um, inside the rows.
* Each input port that meets gates other than flops gets a buffer at its pin (9 ports: `client_valid`,
  `core_rst_n`, `odu_req`, `odu_sof`, `ring_in_data[4..6]`, `ring_rst_n`, `test_mode`).
* Hold margin on placement estimates 20 ps (was 15), on global-route parasitics 12 ps.

.. image:: route-6-mapper_port.png
   :width: 400

.. list-table::
   :header-rows: 1

   * - Stage
     - route-5
     - route-6
   * - synthesis: cells, flops, area
     - 165,303, 33,301, 21,096.2 um2
     - 164,735, 33,293, 21,218.1 um2
   * - floorplan utilization (flops at SDFHx1)
     - 50.7%
     - 51.0%
   * - placement, SS setup / hold
     - -25.3 / -8.3 ps
     - +50.7 / -8.6 ps
   * - clock trees and repair, SS setup / FF hold
     - -59.0 / +5.4 ps, 7,481 hold buffers
     - +20.8 / +7.2 ps, 8,110 hold buffers
   * - hold repair on placement estimates
     - 7,685 endpoints, 7,662 buffers (15 ps)
     - 29,134 endpoints, 25,997 buffers (20 ps)
   * - global route before repair, SS setup / FF hold
     - -87.0 / +2.0 ps
     - -62.2 / +6.4 ps
   * - global route after repair, SS setup / FF hold
     - +21.2 / +12.0 ps
     - +20.6 / +12.1 ps; 32 hold buffers; overflow 0; 28 min 39 s, 6.1 GB
   * - detailed route
     - 1 h 7 min, 28.3 GB, 0 violations
     - 1 h 6 min, 29.1 GB, 0 violations
   * - final, extracted: SS setup / FF hold
     - +41.6 / +4.3 ps
     - +39.1 / -1.4 ps (TNS -5.0 ps, 9 endpoints)
   * - slew and capacitance violators
     - 0
     - 0
   * - routed utilization
     - 55.5%
     - 59%

The first run of this build held a margin of 18 ps in the hold repair on global-route parasitics. It was stopped
after 32 minutes in that repair, because its log showed no endpoint count; the log is written in blocks of 4 kB,
so the count may simply not have been written out yet. The margin went back to 12 ps there, and the extra went
into the repair on placement estimates, where hold buffers need no rerouting. That repair found almost four times
the endpoints of route-5 at 15 ps, since most scan hops have between 15 and 20 ps of hold there, and routed
utilization rose by 3.5 points.

Hold at FF
----------

Extraction left 9 scan hops short of hold at FF, all from the B2 hold register (`u_generator/hold[*]`,
`b2_head[*]`) into the generator's stage-4 flops, the worst by 1.4 ps::

    198.1  clock network delay (propagated)       u_generator/hold[1][2]$_DFF_P_/CLK
    226.8 v u_generator/hold[1][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    275.2 v u_generator/s4_scramble$_DFF_P_/SI     after 4 hold buffers (BUFx2_ASAP7_75t_R)
    267.1  clock network delay (propagated)        capture
     -1.4  slack (VIOLATED)

The capture flops are clocked 69 ps after the hold register, which is the skew that the repair on global-route
parasitics meets with a 12 ps margin, and extraction took 13.5 ps of it.

No cell or wire can be added to the routed partition without a whole detailed route (run route-eco-2), so the
final stage now repairs such misses by threshold swap: an LVT flop that launches a path within 1 ps of a hold miss
at FF becomes its RVT twin, which has the same layout and pins, if every path from it keeps 20 ps of setup
(flow/port_final.tcl). Run by hand on route-6's routed database in a scratch folder, it swapped 12 flops and took
hold at FF from -1.4 ps to +1.1 ps, with setup at SS unchanged at +39.1 ps. The swap gains only about 1.6 ps a
flop. Sign-off (run signoff-5) judged route-6's final database without the swaps. After it, the build's final stage
ran again with them (`make final-port views-port`, commit a18b716): 12 flops swapped, hold at FF +1.1 ps and setup at
SS +39.1 ps on the flow's extraction, with no slew or capacitance violator. That database has not been signed off.
