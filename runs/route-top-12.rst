route-top-12: mapper_top on route-9's views
=============================================

The top was built again from synthesis into an empty build folder at commit 8c5a26e, whose RTL and flow are
those of 68c4fea. Its floorplan, power grid and placement (`make synth-top views-top place-top`) ran on views of
the partition's placed database while the partition routed (run route-9). The abstract blocks M1 to M5 over the
whole outline at every stage, so the abstract written from route-9's final database was the same file, and the
floorplan and placement stood. The new timing models then redid the trees and every later stage (`make
views-top cts-top groute-top route-top route-eco-top final-top gds-top image-top`, 4 threads, 8 for the detailed
routes), beside the partition's whole sign-off run signoff-16.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-11 (route-8's views)
     - route-top-12 (route-9's views)
   * - placement, SS setup / hold
     - +29.6 / +11.7 ps
     - +29.5 / +11.7 ps
   * - clock trees and repair, SS setup / FF hold
     - -0.2 / +2.2 ps
     - -0.4 / +1.8 ps
   * - mean clock arrival at the top's registers, at the partitions' clock pins (SS)
     - 630.7 ps, 279.3 to 283.3 ps
     - 630.8 ps, 284.8 to 285.8 ps
   * - global route and repair, SS setup / hold, by the flow
     - -4.3 / +4.9 ps; 1,596 hold buffers; overflow 0
     - +8.7 / +3.1 ps; 3,018 hold buffers; overflow 0
   * - detailed route
     - 1 h 14 min, 11.0 GB, 0 violations
     - 50 min, 10.7 GB, 0 violations
   * - route ECO, SS setup / FF hold before its repair; its second detailed route
     - -12.2 / -1.1 ps; 72 threshold swaps, 1 hold buffer; 1 h 26 min, 17.3 GB, 0 violations
     - -5.9 / -12.6 ps; 39 threshold swaps, 6 hold buffers; 53 min, 15.0 GB, 0 violations
   * - final, extracted: SS setup / FF hold
     - +8.8 / +9.3 ps
     - +8.0 / +7.3 ps

The tree stage's hold repair inserted 3,831 buffers (worst before it -123.8 ps at `u_client_stage2`), and its
setup repair ended with no violation.

The detailed route on 8 threads ended clean in 50 min, beside the partition's sign-off runs::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:34:25, elapsed time = 00:48:15, memory = 8381.06 (MB), peak = 10455.77 (MB)

The route ECO extracted the routed top and timed it on the final views before its repair (report
route_eco_before). Setup missed at SS on 29 endpoints and hold at both corners on 61::

    SS  setup_wns_ps    -5.9
    SS  setup_tns_ps    -23.3
    SS  hold_wns_ps     -7.5
    FF  setup_wns_ps    214.3
    FF  hold_wns_ps     -12.6

Its repair closed both by 39 threshold swaps and 6 hold buffers, with nothing moved by legalization (report
route_eco_changes)::

        final |       0 |      39 |        0 |      0 |     0 |    +0.0% |   10.025 |        0.0 | ...
    [INFO RSZ-0051] Resized 39 instances: 0 up, 0 up match, 0 down, 39 VT
    [INFO RSZ-0032] Inserted 6 hold buffers.

Its detailed route from the guides ended with 0 violations, and the stage took 52 min 45 s and 15.0 GB in all::

    [INFO DRT-0267] cpu time = 05:37:52, elapsed time = 00:48:43, memory = 12661.89 (MB), peak = 14689.40 (MB)

The final stage, timed on the final views with extracted parasitics at each corner (report final_timing), finds
no slew, capacitance or fanout violator::

    SS  setup_wns_ps    8.0
    SS  setup_tns_ps    0.0
    SS  hold_wns_ps     29.5
    FF  setup_wns_ps    219.2
    FF  hold_wns_ps     7.3

The worst setup path is a client input (`client2_data[43]` into `u_client_stage2.data_stage[0][43]`, +8.0 ps), and
the worst hold path runs between two `stale` flags of port 0's counter banks (+7.3 ps at FF). The top was not
signed off in this run: its whole sign-off run takes about 2 h 40 min, which did not fit beside the partition's
run, and flat timing across both levels follows in the next section.

The routed top is pictured in `route-top-12-mapper_top.png`.

Flat timing
-----------

`make -j2 -k check-flat` on route-9's final database and route-top-12 (both netlists, each level's extracted
SPEF, one corner and mode a session, 18 min in all)::

    corner SS  mode func   setup_wns_ps 25.5   hold_wns_ps 23.5  skew_from_mean_ps 74.9  (at most 50.0)
    FLAT FAIL SS func: 1 misses skew
    FLAT PASS SS shift: 0 misses
    corner FF  mode func   setup_wns_ps 219.9  hold_wns_ps 0.8   skew_from_mean_ps 54.7  (at most 50.0)
    FLAT FAIL FF func: 1 misses skew
    FLAT PASS FF shift: 0 misses

The scan inputs into the partitions' chain heads, which missed setup at SS by 16.7 ps on route-top-9, now meet
it: no path misses setup or hold at either corner. What fails is the spread of clock arrival at the registers on
both sides of the partitions' data pins (1,232 registers), which the check holds to 50 ps from their mean. At SS
the mean is 597.9 ps, the earliest register is the top's last client stage of port 3 (`port3_client_data[62]`,
565.3 ps) and the latest the counter banks' event register `u_pm_counters.g_port[1].u_banks/record_code[0]`
(672.8 ps, 74.9 ps after the mean); at FF the same register is latest (446.3 ps against a mean of 391.7 ps). On
route-top-9 the spread was 40.9 ps. The distribution between those ends and the tree branch that makes the event
registers late were not read in this run, so the cause is not yet traced; the next step is a report of the edge
registers' arrivals by group on this database, and then a tap for the event registers in the top's clock tree
script, as the client and line stages have.

Scan shift
----------

The top's scan shift (the top half of `make check-scan`: the level netlist from route-top-12's final database,
then tests/scan_shift/run_scan.py with route-9's partition netlist) ran later, after run route-top-13 had put the
build back on this database, with the machine otherwise idle. It took 10 min 51 s::

    234 chains, 0 broken, 0 longer than 700; lengths 195 to 613, 141174 of 141174 scan flops shifted
    SCAN PASS mapper_top: every chain shifts, longest 613 flops

