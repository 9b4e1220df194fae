route-top-1: mapper_top routed on the partition's clock-tree views
==================================================================

The top of run place-top-4 (commit 7a311fa, partition views from the clock-tree database of run route-2) went on
through `make TOP_PORT_STAGE=cts THREADS=6 route-top final-top` at commit 6a265a8, beside the partition's own
routing. Its global route with repair on global-route parasitics had been written in the earlier session
(groute.odb, antenna check clean). The top is therefore routed against partition views whose clocks are the
trees' estimates on placement parasitics, not the routed partition's.

Stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - global route with repair (flow/top_groute.tcl)
     - \-
     - setup at SS from -193.9 ps to -86.6 ps on global-route parasitics, 210 repeaters, 1,457 hold buffers,
       overflow 0
   * - detailed route (flow/top_route.tcl)
     - 3 h 58 min on 6 threads, peak 11.8 GB
     - 750,054 um of wire; 9,206 violations after the first pass, 25 after the fourth, then 4 through the
       remaining 60 passes
   * - final (flow/top_final.tcl)
     - about 8 min
     - fill, final database, DEF, netlist, SPEF and abstract; timing below

The four violations the router could not clear are the same in every port's counter column::

    violation type: Metal Spacing
      srcs: inst:u_pm_counters.g_port\[1\].u_banks/g_bank\[0\].u_bank.u_macro
            net:u_pm_counters.g_port\[1\].u_banks/g_bank\[1\].u_bank.read_data\[0\]
      bbox = (321.5700, 143.7600) - (321.5940, 143.8080) on Layer M4

A port's two counter banks are stacked with no gap (flow/top_floorplan.tcl), so the lowest pin of the upper bank
(read_data[0], on M4 at its bottom edge) sits at the edge of the lower bank's M4 obstruction, and its wire
cannot leave the pin without breaking the spacing rule. The router spent its last 60 passes, about two hours, on
these four markers. The fix is a gap between the two banks of a column, which moves the floorplan and needs the
top to be placed again.

Extracted timing at the end of the final stage (reports/final_timing.txt)::

    SS  setup_wns_ps    -123.5
    SS  setup_tns_ps    -828.9
    SS  hold_wns_ps     -20.1
    FF  setup_wns_ps    130.9
    FF  hold_wns_ps     -5.7
    core_clk mean_arrival_ps 632.1

The worst setup path runs between the top's own staging registers (_8287_ to _8351_) over nine BUFx16f
repeaters, the long wire of run place-top-4, with its capture clock 107 ps earlier than its launch clock. The worst
hold path at SS is scan_in[229] into the first flop of its chain in the counter banks, in the func mode, where the
scan inputs have a budget of their own. 117 pins are over the slew or capacitance limit
(reports/final_electrical.txt). The top's flow has no repair after detailed routing yet. Sign-off's verdicts on
this database are in runs/signoff-1.rst.
