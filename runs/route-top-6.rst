route-top-6: mapper_top on route-6's partition, to global route
===============================================================

The top was rebuilt to global route (`make THREADS=4 groute-top`, commit 15b75ca) on route-6's routed partition,
with three changes: the partition's timing views read the SPEF again after the SDC, whose output loads had made
their output arcs 25 to 57 ps late at SS (flow/top_views.tcl); repair puts repeaters on every wire over 100 um at
placement and global route, because route-top-5's client buses, 220 to 300 um up the channels from one inverter,
reached 488 ps of slew at extraction against about 320 ps estimated; and the repair margins after global route
follow route-top-5's gap (slew and capacitance 20%, setup 15 ps, hold 18 ps). Detailed route was not started,
because the setup misses below want a fix first and the session's time was used by the partition's sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-top-5
     - route-top-6
   * - placement, SS setup / hold
     - -40.5 ps
     - -37.2 / +11.7 ps
   * - clock trees and repair, SS setup / FF hold
     - -6.7 / +3.3 ps
     - -1.0 / +2.2 ps; core mean arrival 613.4 ps at SS
   * - global route and repair, worst setup (TNS) / hold
     - -36.3 ps (-0.16 ns) / -1.1 ps
     - -64.6 ps (-0.27 ns) / +12.5 ps; 334 and 24 repair buffers on slew, overflow 0

The hold repair on global-route parasitics started from -50.9 ps at FF (-68.9 ps against its 18 ps margin), mostly
partition line outputs into the line stages, which the corrected views now give 25 ps earlier. The setup misses at
global route, read with the incremental global route and the SDC in the func mode, are the ODU3 frame timing's
copies for port 0 and the far line stage::

    odu_mfas[5]$_DFF_P_/D                     -64.6   u_odu_timing.request_mfas[5] through 16 repeaters
    odu_mfas[1]$_DFF_P_/D                     -62.7
    odu_sof[0]$_DFF_P_/D                      -29.9
    line0_valid$_SDFF_PN0_/D                  -18.2
    u_line_stage3.control_stage[0][0]/D        -9.4

The ODU3 frame timing stands at the strip's east end, and its request copies for port 0 cross about 600 um in one
cycle: 976 ps from the launching flop's clock pin, of which 45 ps is a hold buffer at the start. Not done: the fix
(a copy of the request register nearer port 0, or the request taken one cycle earlier for the far ports, with the
line answer latency held at 8 cycles), detailed route, extraction and sign-off.
