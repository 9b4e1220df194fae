signoff-2: whole sign-off runs on the routed levels of runs route-4 and route-top-2
===================================================================================

Sign-off ran whole on both levels with `--record`, at commit 2b47170's configurations except where noted: the
partition (`signoff run signoff/mapper_port.toml --record -j 7`, 1 h 37 min, peak 19.6 GB) on the final database
and GDS of run route-4, and the top (`signoff run signoff/mapper_top.toml --record -j 6`) on those of run
route-top-2 beside it. runs/signoff.csv holds the recorded figures.

mapper_port
-----------

The run ended SIGNOFF FAIL with 19 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Figure or cause
   * - lock, design, structure, placement, coverage, grid, bench, equiv, parasitics, corners, macros, gatesim,
       exceptions, constrained, sdc, routing, mutants
     - pass
     - bench 8 of 8 (59 s of runs); gatesim 8 of 8 on the synthesized and the final netlist; mutants 28 of 30
       and 18 of 20 caught, after redrawing those that a proof or sign-off's RAM rule set aside
   * - drc
     - pass
     - no rule beyond the stock blocks' on 114 of 570 windows; 64,055 markers in 13 stock rules
   * - lvs
     - pass
     - 7 of 7; the GDS's metal and vias traced to every pin
   * - size
     - open
     - 157,250 logic cells against 78,000 (pending)
   * - slack
     - open
     - setup at SS -99.6 ps on 232 of 67,779 endpoints (8.347 ns in all), u_events/writeback_index[4] to
       u_events/flags[62]; hold at FF -4.0 ps on 13 interpreter scan hops, in func and shift
   * - electrical
     - open
     - slew on 154 pins at SS and 3 at TT (worst 0.387 ns on u_events/_21375_/B); 51 scan_out ports meet the
       chain's last flop with no buffer between
   * - ir
     - open
     - VSS 0.597% against 0.5% (4.18 mV at hold10109, at the west edge), VDD passes, fed at the 1,748 via-stack
       points a net
   * - rtl
     - FAIL
     - 266 of 33,506 registers' next states differ from the RTL in the random runs, u_generator.hold[1][*] among
       them; 128 RTL registers (u_amp.s3_window[*]) and 146 netlist registers have no partner
   * - crossings
     - FAIL
     - the shift-mode entry for the reset pins matched nothing, because sign-off does not search shift on a
       scan-stitched netlist; every other entry passes (the entry is gone since commit 45e6a90)
   * - clocks, power
     - FAIL
     - both checks pass; they failed only on their stale pending rows, which are gone
   * - levels, goals, faults, antenna, frozen, rebuilt
     - not applicable
     - \-
   * - record
     - not applicable
     - 16 figures written to runs/signoff.csv

A run of `--only crossings,clocks` with the configuration of commit 45e6a90 and the pending list of commit c6c1662
then passed both checks (crossings 8 of 8, clocks 16 of 16).

Power from the gate-level workload of five frames is 163.0 mW a port. The rtl miss is not understood yet. The
B2 hold register's row 0 is also the wire `b2_head` in the RTL, and synthesis names its flops after that wire, so
the RTL's `hold[0][*]` have no partner and what they feed rests on the random runs. Gate-level simulation of the
final netlist passes every bench run, and equivalence with the synthesized netlist passes, so the comparison or
the naming is the first suspect, but no proof or trace has been run.

mapper_top
----------

The top's whole run did not finish. After gatesim, at about 08:07, the kernel killed its Python process for want
of memory (15.1 GB resident), while the partition's whole run (peak 19.6 GB) and the own flat timing checks ran
beside it. Its checks that had ended passed: lock, size, design, structure, equiv (6 of 6, scan held at 0), bench
(8 of 8), rtl, coverage, gatesim and crossings (8 of 8, with the entries of commit 5a566ab; signoff-1 found 146
unlisted). The top therefore has no row in runs/signoff.csv yet.

The rest was started again as three group runs, `--only timing`, `--only decks` and `--only layout`, each with an
`--out` of its own. Of these, grid (7 of 7) and placement (4 of 4) had passed when this record was written; timing,
drc, lvs, routing, power and ir had not ended. The flow's own extraction of the routed top gives setup -132.4 ps
at SS and hold -24.5 ps at FF (run route-top-2), so its slack check will miss. The top's levels check cannot pass
while the partition's whole run ends in FAIL.
