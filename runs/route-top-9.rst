route-top-9: the partition's timing models with the constraints' derates, and the top's timing ECO on them
============================================================================================================

Flat timing of route-7 and route-top-8 missed setup at SS in the func mode by 18.6 ps on scan inputs into the
partitions' chain heads, where the top's own timing on the partition's Liberty views read +8.4 ps worst and those
paths as met (route-top-8). This run traces the difference, fixes the part that lies in the views, and repeats the
top's timing ECO on the new views (commit 6ea50a5: `make views-top route-eco-top final-top gds-top image-top`).

The models leave out the derates
--------------------------------

On the routed partition alone (route-7's final database, its SS extraction, the views' constraints, `sta`), the
path from scan_in[31] to the chain head g_lane[0].u_lane/fill[2][1] has 195.0 ps of data from the pin, derated
late, and 319.2 ps of capture clock, derated early, with 15.0 ps of setup: a margin of -109.2 ps. The model's
setup arc (fall) for that pin is -135.3 ps, which is the same path without the derates. OpenSTA's
write_timing_model moves the constraints' derating factors aside while it builds the model
(Sdc::swapDeratingFactors in MakeTimingModel), and a parent derates only the model's delay arcs, not its setup
and hold arcs. So every path into a partition lost its 5% early and late inside the partition at the top.

flow/derated_model.tcl now times the partition again from every port, with and without the derates, and adds
the difference to each setup and hold arc; the clock-to-output arcs stay underated, since the parent derates
them, and the fast model takes the earliest arrival for them, where write_timing_model gives the latest to both
checks. The underated pass gives the model's own margins back to 0.000 ps on all 566 check arcs. The shifts at
SS (build/mapper_top/reports/views_derates_SS.txt)::

    setup arcs   286   mean +23.3 ps   +7.9 to +27.7 ps
    hold arcs    280   mean +23.5 ps   +7.8 to +28.4 ps
    FF: setup +14.1 ps mean, hold +14.2 ps mean; clock-to-output -11.9 ps mean (earliest against latest arrival)

On a small block with a parent (tests/derated_model/run.sh, `make check-derated-model`, in CI) the derated models
give the slack of the block's netlist on every path across its edge to 0.000 ps; the plain model misses by up to
5.4 ps, so the check fails on it.

The top of route-top-8 timed on the partition's models (scratch `sta` sessions, final SPEF, func mode)::

                              plain models       derated models
    SS setup, worst           +7.9 ps            +7.9 ps (scan_out[172], a clock-to-output arc)
    SS scan_in[143] to port 2 +59.9 ps           +33.8 ps
    FF hold, worst            +9.4 ps (signoff-11)  +7.0 ps (u_line_stage3.data_stage[0][30], from a partition output)

What the models still leave out
-------------------------------

Against flat timing (-18.6 ps) the derated model still reads scan_in[143] 52.4 ps better:

* 19.8 ps is the constraints' reference: the port budgets count from the mean clock arrival at the registers, which
  is 606.7 ps over the top's own registers (as the top's sign-off takes it, with the partitions as macros) and
  626.5 ps over every register of the flat netlist;
* 0.7 ps is the capture clock (552.1 ps at the flop by the top and the model, 551.4 ps flat);
* 32.1 ps is the data path from the top's last buffer (wire8150, a BUFx16f that drives 20.1 fF) to the flop:
  260.5 ps flat against 33.4 ps of top wire and 195.0 ps inside the partition by the model. Of it, 30.4 ps is
  the first stage, the hold buffer hold36249 (BUFx2) at the partition's pin: 88.6 ps flat with the top wire in
  one net, against 33.4 ps of wire and 24.8 ps of cell with an ideal input slew in the model. The model's
  setup arcs are scalars, taken with an ideal transition at the pin, so a slow edge at a partition pin into a
  small first cell is not in them.

The top's timing ECO on the derated models
------------------------------------------

The views were written again (`make views-top`, the three corners side by side in 8 min, 4 GB each). The
abstract came out the same, so the floorplan, placement, trees and routes of route-top-8 stand, and make redid the
route ECO (flow/top_route_eco.tcl on route-top-8's routed database) and the final stage, then GDS and picture.

.. list-table::
   :header-rows: 1

   * - Step
     - route-top-8 (plain models)
     - route-top-9 (derated models)
   * - routed and extracted, SS setup / SS hold / FF hold, by the route ECO
     - +2.9 ps / not recorded / -9.9 ps
     - +2.9 / -3.1 / -9.9 ps (the same worst paths, inside the top)
   * - route ECO repair
     - 6 threshold swaps; 9 BUFx2 hold buffers, 18 nets
     - 6 threshold swaps; 10 BUFx2 hold buffers (RSZ-0032 counts 2 insertions), 20 nets; 0 cells moved
   * - route ECO's detailed route from the guides
     - 1 h 6 min on 8 threads, peak 14.7 GB, 0 violations
     - 1 h 2 min on 8 threads, peak 16.7 GB, 0 violations
   * - final, extracted, SS setup (TNS) / SS hold / FF hold / FF setup
     - +8.4 ps (0) / +26.4 ps / +9.4 ps / +179.8 ps
     - +9.9 ps (0) / +25.9 ps / +9.1 ps / +194.5 ps

The worst hold at FF is now a scan input into port 3 (scan_in[193], +9.1 ps), on the partition's derated hold arc.

.. image:: route-top-9-mapper_top.png

Flat timing
-----------

`make -j2 check-flat` on route-7's final database and route-top-9 (both netlists, each level's extracted SPEF). Make
stopped at the SS func miss before it started FF shift, which then ran on its own (`make flat-FF_shift`)::

    corner SS  mode func   setup_wns_ps -16.7 (TNS -63.2)  hold_wns_ps 24.5  skew_from_mean_ps 40.9  (at most 50.0)
    FLAT FAIL SS func: 1 misses setup
    FLAT PASS SS shift: 0 misses
    corner FF  mode func   setup_wns_ps 168.3  hold_wns_ps 0.7  boundary hold 17.5  skew_from_mean_ps 40.9
    FLAT PASS FF func: 0 misses
    corner FF  mode shift  setup_wns_ps 861.1  hold_wns_ps 3.4  boundary hold 17.5
    FLAT PASS FF shift: 0 misses

The five SS func misses are the same scan inputs into the partitions' chain heads as on route-top-8 (-18.6 ps,
TNS -101.9 ps), the worst again scan_in[143] into u_port2's fill[2][1]. The boundary hold at FF rose from +10.9 ps
to +17.5 ps with the repair on the derated fast model.