route-top-2: mapper_top rebuilt on the new partition's clock-tree views
=======================================================================

The top was rebuilt from an empty build folder through `make TOP_PORT_STAGE=cts final-top gds-top image-top` at
commits 3afe522 to a3167f8, on 6 threads beside the partition's run route-4, with the partition's views written
from that run's clock-tree database. Changes against route-top-1:

* Synthesis keeps register names, as in the partition.
* A port's two counter banks stand 1.08 um apart, inside the rows' 2 um halo around both, so the gap gets no row
  and no cell. The first try with a 4.32 um gap left a one-row island between the halos, whose three taps were
  off every row (DPL-0033 in the placement stage).
* The partition's via and fill cells are renamed before they are merged into the top's GDS
  (flow/gds_prefix.py, 20 cells), since both levels' DEF streams name them alike.
* The bump feed points of the IR run stay on the M9 straps, which end at the core edge.

.. image:: route-top-2-mapper_top.png
   :width: 600

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - placement
     - setup -14.4 ps at SS on placement estimates with ideal clocks, hold +11.7 ps
   * - clock trees and repair
     - setup -11.4 ps at SS, hold -0.8 ps at SS and -13.8 ps at FF; 4,148 hold buffers; core mean arrival 640.6
       ps at SS
   * - global route and repair
     - overflow 0 (4.2% of the resource); 806,605 um; worst setup -223.8 ps, TNS -12.08 ns, hold -31.0 ps over
       both corners (reports/groute_timing.txt)
   * - detailed route
     - 1 h 27 min on 6 threads, peak 11.0 GB; 731,027 um of wire, 418,269 vias; 11,741 violations after the first
       pass, 0 after the eighth
   * - final
     - fill, extraction, netlist, SPEF; GDS of 765 MB with the partition merged

The counter banks' gap removed the four spacing markers of route-top-1, and the route took 1 h 27 min against
3 h 58 min.

Repair on global-route parasitics
---------------------------------

The global-route stage repaired setup from -132.4 ps to -123.0 ps and then found 858 endpoints failing hold, the
worst -139.5 ps (u_line_stage1.data_stage[0][0]), but inserted one hold buffer and stopped with RSZ-0064 ("Unable
to repair all hold checks within margin"). The stage had left the scan controls free of case analysis during the
repair, so the stage was run again with timing repaired in the functional mode (commit a3167f8), and gave the same
figures to the digit. The cause is not found yet.

Final database
--------------

Extracted timing at the end of the final stage (reports/final_timing.txt), against route-top-1::

                         route-top-1   route-top-2
    SS  setup_wns_ps        -123.5        -132.4
    SS  setup_tns_ps        -828.9        -343.5
    SS  hold_wns_ps          -20.1          -4.4
    FF  hold_wns_ps           -5.7         -24.5
    core_clk mean_arrival   632.1          636.0

The worst setup path is a line bus bit of port 0 from its first top stage, east of the partition, to the east
output register (u_line_stage0.data_stage[0][22] to line0_data[22]), 9 BUFx16f repeaters along the strip, with
the capture clock 44 ps earlier than the launch clock. The bus stages stand next to their partition and next to
the east edge, so for port 0 one stage spans most of the die's width. The worst hold path at FF is a line bus bit
from a partition into its first top stage: the partition's clock pin is reached at 145.8 ps and its timing model
adds 261.1 ps to line_data, while the top's stage flop is clocked at 542.9 ps, so seven hold buffers on the path
still leave -24.5 ps. 124 pins are over the slew limit, the worst 464 ps on wire2654/A.

Both misses need the top's floorplan: bus stages spread along the strip so that no stage spans the die, and a
first line stage clocked from a tap nearer the partitions' insertion delay. The top still has no repair after
detailed routing.
