route-3: mapper_port at RTL freeze, global and detailed route, route ECO
========================================================================

The frozen partition's clock-tree database of run route-2 went through `make route-port route-eco-port` at commit
6a265a8, on 8 threads beside the top's detailed route, and then through `make final-port views-port` at commit
e8c5a2a, whose final stage reads the routed database because the route ECO crashed.

Global route
------------

Two changes against route-2. After the trees, 44 pins were over the slew limit, the worst at 8.27 ns on the
spacing counts' load value in generator lane 0 (reports/cts_electrical.txt). The spacing counts keep their
hierarchy for the ECO, so the constant reached all eight lanes from one tie cell a bit. `repair_tie_fanout` now
gives each load its own tie cell (195 TIELO and 88 TIEHI). Second, every repair of the stage runs on placement
estimates ahead of routing (195 repeaters in 95 nets, 463 hold buffers), so that no repeater sends its nets back
through the global router. The stage took 47 min (6.3 GB) in place of more than 3 h::

    placement estimate after repair       global-route parasitics
    ss   setup wns_ps      8.9            ss   setup wns_ps   -580.6  tns_ps  -151921.3
    ff   hold  wns_ps     10.0            ff   hold  wns_ps    -20.7  tns_ps    -1393.3

Overflow was 0 on every layer (M2 50.0%, M3 56.8%, M4 24.9%, M5 25.4% of the derated resource) with
1,569,904 um of global wire.

The 580 ps between the two figures sit in u_events. Its worst path on global-route parasitics
(reports/route_paths.txt)::

    10   66.8  401.6  106.3  746.1 v u_events/_24868_/Y (BUFx2_ASAP7_75t_R)
    10   69.2  432.1  510.7 1256.8 v u_events/_24869_/Y (BUFx2_ASAP7_75t_R)
     1    0.7   52.0  492.8 1749.6 v u_events/_25754_/Y (OA211x2_ASAP7_75t_R)
    ...                                 -580.6   slack (VIOLATED)

The net of _24868_ has 11 pins within a box of 91.5 um half perimeter, which the placement estimate takes at
about 25 fF, but its global route carries 67 fF. The event reporter's 14,067 cells stand among the interpreter's
52,269 in the west third of the partition (10% to 90% of them between x = 28 and 57 um, against 10 to 67 um for
the interpreter), the most crowded part of the floorplan, and its select nets detour around it. Repair on
placement estimates cannot see this. The next placement should give u_events room of its own, east of the
interpreter, or its select trees should be buffered with a wire-length bound.

Detailed route
--------------

2 h 18 min on 8 threads, peak 29.3 GB. Pin access took 19 min. 44,868 violations after the first pass, 595 after
the fourth, 0 after the last; 1,218,069 um of wire (M2 230,937, M3 521,801, M4 259,211, M5 206,118) and
2,062,105 vias. check_antennas found no violation.

Route ECO
---------

The timing ECO (flow/port_route_eco.tcl) read the routed database, extracted it and timed it at both corners
(reports/route_eco_before.txt)::

    ss   setup wns_ps   -676.5  tns_ps  -230374.7
    ss   hold  wns_ps    -12.2  tns_ps      -12.2
    ff   setup wns_ps   -221.3  tns_ps    -1464.6
    ff   hold  wns_ps    -21.8  tns_ps    -1685.9

with 2,508 pins over the slew limit and 5 over capacitance, the worst at 1.087 ns on u_events/_26278_/C. On these
parasitics repair_design inserted 235 buffers and resized 142 cells, setup repair brought its own estimate from
-548.7 ps to -46.8 ps by 860 resizes (550 of them Vt swaps), and hold repair inserted 634 buffers (+5.0 ps). The
new cells' nets had no parasitics in that estimate, so these figures are optimistic. 1,167 cells were new or
resized, none was moved by legalization, and 2,133 nets lost their wires (1,262 had them).

The detailed route of the ECO then reported, for 30,698 nets, guides that do not reach all their pins::

    Error: client_data[24] 2 pin not visited #guides = 14
    ...
    Error: checkConnectivity break, net client_data[24]

and the process ended with a segmentation fault after 1 h 11 min (41.2 GB). Far more nets than the 2,133 touched
lost their guide coverage, so the guides that the incremental global route wrote back do not fit the routed
database. Not yet tried: destroying the touched nets' wires without the incremental global route, and routing them
from fresh guides of a full global route. The final stage reads the routed database until then.

Final database
--------------

The final stage times the routed database without the ECO, so its figures are those of the extraction above. The
GDS, the picture and the views come from it. Sign-off's verdicts are in runs/signoff-1.rst.
