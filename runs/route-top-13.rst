route-top-13: clock taps of the partition edge registers moved in the top's route ECO, no better
=================================================================================================

Flat timing on route-9 and route-top-12 failed its skew bar at the registers beside the partitions' data pins
(74.9 ps from their mean at SS, 54.7 ps at FF, at most 50). This run traced the cause and tried one fix in the top's
route ECO. The fix did not lower the skew, so the flow went back to route-top-12's stage (commit d71784d) and
the build to route-top-12's databases.

Cause
-----

A `sta` session on route-top-12's final netlist and SPEF read the clock arrival of the top's 620 edge registers
(the other 612 are the partitions' port registers inside their models). At SS, against the top's mean of
602.6 ps:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Mean arrival (SS)
   * - last client stage of port 0 (`port0_client_*`)
     - 66
     - 651.5 ps
   * - event registers of port 1's counter banks (`record_code`, `record_channel`)
     - 12
     - 641.6 ps (615.9 to 672.8)
   * - last client stage of port 3
     - 66
     - 566.3 ps
   * - last client stage of port 1
     - 66
     - 583.4 ps
   * - every other set (line stages, ODU timing, other event registers)
     - 410
     - 587 to 615 ps

The tree stage gives its own leaf buffers to the registers at the top's ports (the first client stage and the
last line stage), but not to these: the last client stages and the event registers sit on the leaves that the
tree builder made, whose taps were chosen on placement estimates. Port 0's client leaves came 49 ps after the
mean once routed, port 3's 37 ps before it, and three small leaves of the event registers 59 to 71 ps after it.

Fix tried
---------

The route ECO (commit 6ad5cab, then in two rounds at 9715998) measured every set of edge registers on one clock
net on extracted parasitics, and moved each set more than 15 ps off the mean at a corner: a leaf buffer to another
tree net within 100 um, or a shared leaf's registers to another leaf within 30 um. The arrival after a move was
predicted from the arrival at the new net's nearest pin plus 0.15 ps a micron of new wire, a figure read from the
existing tree nets (report route_eco_clock_taps)::

    core_clk mean arrival SS 602.4 FF 387.8
    clknet_leaf_263 11 registers offsets SS 49.8 FF 41.9 buffer clkbuf_leaf_263 on clknet_6_21_0, predicted SS 26.3 FF 27.4
    clknet_leaf_542 11 registers offsets SS -37.3 FF -26.6 buffer clkbuf_leaf_542 on clknet_leaf_549, predicted SS -4.8 FF -5.0
    clknet_leaf_549 5 registers offsets SS -36.0 FF -25.0 no better tap
    clknet_leaf_150 3 registers offsets SS 70.9 FF 58.8 buffer clkbuf_leaf_150 on clknet_5_4_0, predicted SS 5.0 FF 5.6

It moved 26 leaf buffers; 47 sets were within 15 ps and stayed. The first round's repair timed the moved nets
without their new wires, and the final extraction then found hold misses of up to 28.2 ps at FF among port 3's
counter queue registers, so a second round on the extracted result repaired them (80 hold buffers and 15
threshold swaps). Both detailed routes ended with 0 violations (52 min and 14.6 GB, 52 min and 14.8 GB).

.. list-table::
   :header-rows: 1

   * - Figure
     - route-top-12
     - route-top-13
   * - final, SS setup / FF hold (top on the partition's models)
     - +8.0 / +7.3 ps
     - +9.1 / +5.7 ps
   * - flat, SS func setup / hold
     - +25.5 / +23.5 ps
     - +30.3 / +23.6 ps
   * - flat, FF func hold
     - +0.8 ps
     - +0.8 ps
   * - flat, edge-register skew from the mean at SS / FF (at most 50)
     - 74.9 / 54.7 ps
     - 71.9 / 56.2 ps
   * - flat, shift mode at SS and FF
     - pass
     - pass

Port 3's client leaves chained after a nearby leaf came where predicted, and the event leaves of ports 0 and 1
were no longer the latest. But the six leaf buffers of port 0's client stage, all moved onto one tree net up to
100 um away, came 54 ps after that net's driver with a slow input slew (`clkbuf_leaf_263/A` at 619.8 ps against
565.7 ps at `clkbuf_6_21_0/Y`), so they ended at 674 ps, 46 ps later than predicted and 23 ps later than before.
The one leaf of port 3 that had no better tap (`clknet_leaf_549`, 565.4 ps) stayed the earliest. The wire model
from existing nets does not hold for new branches of that length, and six branches on one driver add to its load,
which the prediction left out.

Next
----

A scratch OpenROAD session on route-top-12's routed database then timed the same 26 moves on placement
estimates of the clock wires (`set_wire_rc -clock -layer M5`, as the tree stage does), before and after
reconnecting them. The change it gives follows what the final extraction of route-top-13 found:

.. list-table::
   :header-rows: 1

   * - Leaf (registers)
     - Predicted by the route ECO
     - Change on placement estimates
     - Change found after routing (SS)
   * - `clknet_leaf_263` (port 0 client)
     - -23.5 ps
     - +27.7 ps
     - +22.7 ps (651.9 to 674.6 ps)
   * - `clknet_leaf_228` (port 0 event)
     - -64.6 ps
     - -73.0 ps
     - -86.1 ps (666.0 to 579.9 ps)
   * - `clknet_leaf_416` (one edge register)
     - +26.6 ps
     - +52.0 ps
     - +46.6 ps (576.7 to 623.3 ps)
   * - `clknet_leaf_290` (port 3 event)
     - +28.5 ps
     - +50.2 ps
     - +62.2 ps (569.5 to 631.7 ps)

So the next attempt keeps the extracted arrival as the base and adds the change that placement estimates give for
each candidate tap, with its new wire and the load it adds, before it chooses. A draft of that choice (not committed), run on
route-top-12's routed database up to the repair without routing (17 min), tried for each set the six taps that
the old estimate ranked best, timed each on placement estimates, and kept a move only where no other set ended
further off. It moved 23 clock pins and predicts every set within 14 ps of the top's mean except port 0's six
client leaves (+49.8 ps at SS, +41.9 ps at FF), for which no tap within 100 um helps. Port 0's last client stage
therefore needs leaves of its own in the tree stage, as the port registers have, before a route ECO can trim
the rest. The flow and the build are back
on route-top-12, whose flat timing meets setup and hold in every mode and corner and misses only the skew bar.
The route-top-13 databases are kept outside the build, and its picture is not committed.
