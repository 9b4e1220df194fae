route-top-7: mapper_top on the swapped route-6, with one set of ODU3 pin registers per partition
==================================================================================================

The top was rebuilt from synthesis to GDS (`make THREADS=4 groute-top`, then `route-top final-top gds-top`,
commits 0f8b60f and 0ce755f) on the views of route-6's final database with the threshold swaps. The change is
aimed at route-top-6's setup miss of 64.6 ps at global route, on the request copies for port 0: one set of pin
registers at the east edge drove all four partitions' copies, and port 0's branch took 976 ps over about 600 um
in one cycle, with a hold buffer at its start for port 3's short branch.

* RTL: the ODU3 timing unit keeps one set of pin registers (`request`, `request_sof`, `request_mfas`) per
  partition. The request still takes two top cycles to the partition, and the line answer latency stays at 8
  cycles (the plan's RTL freeze section lists the change; the top's lock, design, bench, coverage and mutants
  checks passed on it, 2,384 s for the mutants at four jobs).
* Placement (flow/top_place.tcl): on the east side the edge register goes a quarter of the bus's path from its
  pin, for the request registers and for the last line stage, since the line outputs' and request inputs'
  budgets leave 600 ps of the period to the top there. The middle stage stays a third of the path from the
  partition, so the middle hop keeps five twelfths of the path.
* Clock tree (flow/top_cts.tcl): each partition's request registers form a port register group of their own,
  with its own leaf buffer.

A first attempt matched the request bus by field name, so `line_sof`'s edge flop was left at the pin while
`request_sof` was placed twice. Its clock group then spanned 230 um from one leaf buffer, and the tree stage read
-87.2 ps on `line0_sof` (387 ps of clock slew at its pin). It was stopped there; the script now tells the buses
apart and stops if it finds an edge register twice.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-6
     - route-top-7
   * - placement, SS setup / hold
     - -37.2 / +11.7 ps
     - +9.3 / +11.7 ps
   * - clock trees and repair, SS setup / FF hold
     - -1.0 / +2.2 ps
     - -0.6 / +4.8 ps; port groups within 40.3 ps of the mean at SS (line0), line_req0 36.4 ps
   * - global route and repair, setup (TNS) / hold, by the flow
     - -64.6 ps (-0.27 ns) / +12.5 ps
     - -30.0 ps (-0.04 ns) / -3.8 ps; 1,754 hold buffers; overflow 0
   * - detailed route
     - not run
     - 1 h 28 min, peak 10.1 GB, 0 violations
   * - final, extracted, SS setup (TNS) / SS hold / FF hold
     - \-
     - -17.8 ps (-0.019 ns) / -3.2 ps / -9.1 ps; FF setup +165.6 ps; no slew, capacitance or fanout violator

The request copies now meet timing: at global route in the func mode the worst of them was port 1's
`request_mfas[0]` at +5.5 ps. Every miss that is left is on a scan port, timed in the func mode with the half
period that the SDC gives the scan ports in every mode::

    Startpoint: u_port3 (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: scan_out[221] (output port clocked by core_clk)
         272.6 ^ u_port3/core_clk (mapper_port)
         627.8 ^ u_port3/scan_out[53] (mapper_port)       30.4 fF, slew 234.7 ps
        -17.8   slack (VIOLATED)

    Startpoint: scan_in[228] (input port clocked by core_clk)
    Endpoint: u_pm_counters.g_port[1].u_banks/stale[483]$_SDFFE_PP1P_
         337.7   input external delay (mean arrival at FF)
         408.0   clock at the flop
         -9.1   slack (VIOLATED)

Port 3's scan output drives 30 fF of top wire from the partition's pin before the first repeater, and the
partition's model gives 355 ps from its clock pin into that load. The hold miss is a bank flop whose clock
arrives 70 ps after the mean, fed from the scan pin through three buffers. At global route the func-mode
misses were the top's own chain 233, whose ends lie at port 3's banks, far from its scan pins (scan_out[233]
-26.1 ps, scan_in[233] into `stale[251]` -10.5 ps).

Not done: a buffer at each partition output pin at the top, so that the partition's scan and line outputs see
a short load; chain ends of the top's own chains near their pins; hold repair on extracted parasitics at the
top. Sign-off's checks of this database (run signoff-9, every check but drc and the function checks) are
recorded apart.

.. image:: route-top-7-mapper_top.png

Flat timing
-----------

`make check-flat` on route-6's final database and route-top-7 (both netlists, each level's extracted SPEF, one
corner and mode a session)::

    corner SS  mode func   setup_wns_ps -18.8  hold_wns_ps 11.8  skew_from_mean_ps 42.9  (at most 50.0)
    FLAT FAIL SS func: 1 misses setup
    FLAT PASS SS shift: 0 misses
    corner FF  mode func   setup_wns_ps 169.9  hold_wns_ps 0.5   skew_from_mean_ps 39.7  (at most 50.0)
    FLAT PASS FF func: 0 misses
    FLAT PASS FF shift: 0 misses

The SS func misses are the scan_out paths from port 3 above (-18.8 ps to scan_out[221]). On route-4 and
route-top-2 the same check had read -132.4 ps, -83.1 ps across partition edges, 107.8 ps of skew from the mean
and -32.1 ps of hold at FF.
