Runs
====

One row per run that decided something. WNS and TNS are setup slack at SS (0.63 V, 100 C) in the func mode
with 5% OCV and 30 ps uncertainty, hold is the worst hold slack at the corner named, overflow is the global
router's total overflow, and area is standard-cell area without macros. A dash means the run did not reach the
stage that gives the figure. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - `synth-1 <synth-1.rst>`_
     - mapper_port
     - 2c14af3
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 20,955
   * - `synth-1 <synth-1.rst>`_
     - mapper_top
     - 145e728
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 3,439
   * - `place-1 <place-1.rst>`_
     - mapper_port
     - 8a7d9bc
     - placement, global route
     - -0.031
     - -1.470
     - -0.009 (SS, ideal clocks)
     - 0
     - \-
     - 27,950
   * - `ir-port-1 <ir-port-1.rst>`_
     - mapper_port
     - 8a7d9bc
     - power grid, IR estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `place-top-1 <place-top-1.rst>`_
     - mapper_top
     - cf8fb82
     - placement, global route
     - -0.025
     - -0.124
     - +0.012 (SS, ideal clocks)
     - 0
     - \-
     - 4,217
   * - `place-2 <place-2.rst>`_
     - mapper_port
     - 29c0dcf
     - placement
     - -0.018
     - -0.018
     - -0.009 (SS, ideal clocks)
     - not run
     - \-
     - 27,852
   * - `place-top-2 <place-top-2.rst>`_
     - mapper_top
     - e73f699
     - placement, global route
     - -0.003
     - -0.003
     - +0.012 (SS, ideal clocks)
     - 0
     - \-
     - 4,216
   * - `ir-top-1 <ir-top-1.rst>`_
     - mapper_top
     - e73f699
     - power grid, IR estimate
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `place-3 <place-3.rst>`_
     - mapper_port
     - 40f067e
     - placement
     - +0.018
     - 0.000
     - -0.009 (SS, ideal clocks)
     - not run
     - \-
     - 27,655
   * - `ir-top-2 <ir-top-2.rst>`_
     - mapper_top
     - c6bbcf3
     - power grid, IR estimate (1.24% VDD)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `place-top-3 <place-top-3.rst>`_
     - mapper_top
     - c6bbcf3
     - placement, global route
     - -0.003
     - -0.003
     - +0.012 (SS, ideal clocks)
     - 0
     - \-
     - 4,216
   * - `cts-top-1 <cts-top-1.rst>`_
     - mapper_top
     - c6bbcf3
     - clock trees (partition views without trees)
     - -0.037
     - -0.674
     - +0.009 (FF)
     - \-
     - \-
     - \-
   * - `cts-top-2 <cts-top-2.rst>`_
     - mapper_top
     - c6bbcf3
     - clock trees (partition final views, trial)
     - -0.064
     - -0.983
     - +0.009 (FF)
     - \-
     - \-
     - \-
   * - `eco-count-1 <eco-count-1.rst>`_
     - mapper_port
     - be5673e
     - synthesis of the ECO (21 cells added)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `route-1 <route-1.rst>`_
     - mapper_port
     - ba360f4 (trial netlist of place-2)
     - GDS, sign-off timing and layout checks
     - -0.108
     - -6.613
     - -0.003 (FF)
     - 0
     - 0
     - 26,432
   * - `place-top-4 <place-top-4.rst>`_
     - mapper_top
     - 7a311fa
     - clock trees (partition views with trees)
     - -0.020
     - -0.652
     - +0.006 (FF)
     - 0
     - \-
     - \-
   * - `route-2 <route-2.rst>`_
     - mapper_port
     - 18a016c
     - clock trees (global route not finished)
     - +0.009
     - 0
     - +0.001 (FF)
     - \-
     - \-
     - \-
   * - `route-3 <route-3.rst>`_
     - mapper_port
     - 6a265a8, e8c5a2a
     - detailed route and GDS (route ECO crashed)
     - -0.677
     - -230.375
     - -0.022 (FF)
     - 0
     - 0
     - \-
   * - `route-top-1 <route-top-1.rst>`_
     - mapper_top
     - 6a265a8 (partition's clock-tree views)
     - detailed route and final database
     - -0.124
     - -0.829
     - -0.020 (SS)
     - 0
     - 4
     - \-
   * - `route-4 <route-4.rst>`_
     - mapper_port
     - 3afe522 to a3167f8
     - detailed route, GDS and views
     - -0.100
     - -8.347
     - -0.004 (FF)
     - 0
     - 0
     - 29,633 (routed)
   * - `route-top-2 <route-top-2.rst>`_
     - mapper_top
     - 3afe522 to a3167f8 (partition's clock-tree views)
     - detailed route, GDS
     - -0.132
     - -0.344
     - -0.025 (FF)
     - 0
     - 0
     - \-
   * - `signoff-2 <signoff-2.rst>`_
     - mapper_port
     - 2b47170
     - sign-off, whole run (SIGNOFF FAIL, 19 checks pass)
     - -0.100
     - -8.347
     - -0.004 (FF)
     - \-
     - 0
     - 26,703
   * - `signoff-3 <signoff-3.rst>`_
     - mapper_top
     - 7499567 (database of route-top-2)
     - sign-off, whole run (SIGNOFF FAIL, 22 checks pass; lvs, ir and record fail only on stale pending rows)
     - -0.132
     - -0.349
     - -0.024 (FF)
     - \-
     - 5,274 (M6.W.2, M7.W.3)
     - 5,770
   * - `route-top-3 <route-top-3.rst>`_
     - mapper_top
     - 6c0f434 (partition's routed views)
     - detailed route, GDS
     - -0.186
     - -3.197
     - -0.012 (FF)
     - 0
     - 0 (router)
     - \-
   * - `route-eco-2 <route-eco-2.rst>`_
     - mapper_port
     - c1f9e71 (route-4's routed database)
     - route ECO, stopped in its detailed route at 39.1 GB
     - -0.100 before
     - -8.347 before
     - -0.004 (FF) before
     - \-
     - \-
     - \-
   * - `route-5 <route-5.rst>`_
     - mapper_port
     - c47149d (scripts of 1f4a97f)
     - detailed route, GDS and views
     - +0.042
     - 0
     - +0.004 (FF)
     - 0
     - 0 (router)
     - 25,978 (routed)
   * - `signoff-4 <signoff-4.rst>`_
     - mapper_port
     - 1deac62
     - sign-off, whole run (SIGNOFF FAIL, 24 checks pass)
     - +0.042
     - 0
     - +0.004 (FF)
     - \-
     - 0
     - 25,978
   * - `route-top-5 <route-top-5.rst>`_
     - mapper_top
     - 1deac62 (route-5's routed views)
     - detailed route, GDS
     - -0.005
     - -0.020
     - -0.009 (FF)
     - 0
     - 0 (router)
     - \-
   * - `route-6 <route-6.rst>`_
     - mapper_port
     - 76371f8
     - detailed route, GDS and views
     - +0.039
     - 0
     - -0.001 (FF)
     - 0
     - 0 (router)
     - 27,728 (routed)
   * - `drc-top-5 <drc-top-5.rst>`_
     - mapper_top
     - 6813974 (route-top-5)
     - sign-off's drc alone, stopped after 387 of 775 windows
     - \-
     - \-
     - \-
     - \-
     - 0 M6.W.2 and M7.W.3 in the windows run
     - \-
   * - `eco-layout-1 <eco-layout-1.rst>`_
     - mapper_port (ECO)
     - 15b75ca (route-5's final database)
     - ECO netlist edits, placement and incremental global route
     - +0.021 (estimate)
     - 0
     - +0.012 (FF, estimate)
     - 0
     - \-
     - \-
   * - `route-top-6 <route-top-6.rst>`_
     - mapper_top
     - 15b75ca (route-6's routed views)
     - global route and repair
     - -0.065
     - -0.274
     - +0.013 (FF)
     - 0
     - \-
     - \-
   * - `signoff-5 <signoff-5.rst>`_
     - mapper_port
     - a18b716 (route-6)
     - sign-off, whole run (SIGNOFF OPEN on slack, 27 checks pass)
     - +0.039
     - 0
     - -0.001 (FF)
     - \-
     - 0
     - 27,496
   * - `eco-route-1 <eco-route-1.rst>`_
     - mapper_port (ECO)
     - a691693 (route-6's final database with the threshold swaps)
     - ECO netlist edits and incremental global route; detailed route crashed after its first pass
     - \-
     - \-
     - \-
     - 0
     - 6,034,887 after the first pass
     - \-
   * - `signoff-6 <signoff-6.rst>`_
     - mapper_port
     - c451561 (route-6 with 12 threshold swaps)
     - sign-off, whole run, stopped for memory before its verdict (slack passed all its items)
     - +0.039
     - 0
     - +0.001 (FF)
     - \-
     - \-
     - 27,496
   * - `route-top-7 <route-top-7.rst>`_
     - mapper_top
     - 0ce755f (route-6's routed views with the swaps)
     - final database and GDS; flat timing with route-6
     - -0.018
     - -0.019
     - -0.009 (FF)
     - 0
     - 0 (router)
     - \-
   * - `signoff-7 <signoff-7.rst>`_
     - mapper_port
     - 0ce755f (route-6 with 12 threshold swaps)
     - sign-off, whole run (SIGNOFF FAIL on routing, drc and lvs: DEF written after extraction)
     - +0.039
     - 0
     - +0.001 (FF)
     - \-
     - 34,062 V1.M2.EN.2 and others
     - 27,496
   * - `signoff-8 <signoff-8.rst>`_
     - mapper_port
     - ff348e4 (route-6 with 12 threshold swaps, final DEF from the routed database)
     - sign-off, whole run (SIGNOFF PASS, 28 checks)
     - +0.039
     - 0
     - +0.001 (FF)
     - \-
     - 0
     - 27,496
   * - `route-7 <route-7.rst>`_
     - mapper_port
     - 7e6346b
     - final database, GDS and views, rebuilt from an empty build folder
     - +0.038
     - 0
     - +0.001 (FF)
     - 0
     - 0 (router)
     - 27,495
   * - `eco-route-2 <eco-route-2.rst>`_
     - mapper_port (ECO)
     - 32d49cb (route-7's final database); final stage 545a21a
     - ECO layout, detailed route, final database, GDS and views (ECO FIGURES PASS)
     - +0.040
     - 0
     - +0.002 (FF)
     - 0
     - 0 (router)
     - \-
   * - `route-top-8 <route-top-8.rst>`_
     - mapper_top
     - 32d49cb (route-7's views)
     - final database, GDS and picture, after the route ECO's repair and second detailed route
     - +0.008
     - 0
     - +0.009 (FF)
     - 0
     - 0 (router)
     - \-
   * - `signoff-10 <signoff-10.rst>`_
     - mapper_port
     - 32d49cb (route-7)
     - sign-off, whole run (SIGNOFF PASS, 28 checks)
     - +0.038
     - 0
     - +0.001 (FF)
     - \-
     - 0
     - 27,495
   * - `signoff-eco-1 <signoff-eco-1.rst>`_
     - mapper_port (ECO)
     - 545a21a (eco-route-2)
     - sign-off, cut by the session's end (equiv and bench pass, frozen failed on 2 moved cells; passes after the table's fix)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `signoff-11 <signoff-11.rst>`_
     - mapper_top
     - 2c1d83c (route-top-8)
     - sign-off's parasitics, corners, slack and electrical (pass, but for the stale pending rows)
     - +0.008
     - 0
     - +0.009 (FF)
     - \-
     - \-
     - \-
   * - `signoff-12 <signoff-12.rst>`_
     - mapper_top
     - 6407362 (route-top-8)
     - whole sign-off, stopped for memory after 13 checks (all passed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `route-top-9 <route-top-9.rst>`_
     - mapper_top
     - 6ea50a5
     - derated partition models, route ECO and final stage on route-top-8's routes
     - +0.010
     - 0
     - +0.009 (FF)
     - 0
     - 0 (router)
     - \-
   * - `signoff-13 <signoff-13.rst>`_
     - mapper_top
     - 6ea50a5 (route-top-9)
     - whole sign-off: 28 checks pass; FAIL on the stale drc pending row only (drc's own items pass)
     - +0.010
     - 0
     - +0.009 (FF)
     - \-
     - pass
     - \-
   * - `route-8 <route-8.rst>`_
     - mapper_port
     - 27fafda
     - final database, GDS and views, from an empty build folder (third detailed route; the first stopped for memory)
     - +0.032
     - 0
     - +0.003 (FF)
     - 0
     - 0 (router)
     - 27,855
   * - `route-top-10 <route-top-10.rst>`_
     - mapper_top
     - 27fafda
     - detailed route on the partition's clock-tree views (0 violations); route ECO on the final views stopped at -0.0095 after its repair
     - -0.039
     - -1.598
     - +0.006 (FF, routed)
     - 0
     - 0 (router)
     - \-
   * - `eco-layout-2 <eco-layout-2.rst>`_
     - mapper_port (ECO)
     - 27fafda (route-8's final database)
     - ECO netlist edits, placement and incremental global route (ECO FIGURES PASS: 75 added, 1 moved)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - `route-top-11 <route-top-11.rst>`_
     - mapper_top
     - 3cdedf8 (route-8's final views)
     - final (0 violations after the route ECO's second detailed route), trees on the final views and quarter-period scan budgets in func
     - +0.009 (final, extracted)
     - 0
     - +0.009 (FF, final)
     - 0
     - 0 (router)
     - \-
   * - `signoff-14 <signoff-14.rst>`_
     - mapper_port
     - 9ea70bf (route-8)
     - whole sign-off: 26 checks pass; FAIL on rtl (174 unmatched registers) and ir (feed points off the grid), both in the configuration
     - +0.032
     - 0
     - +0.003 (FF)
     - \-
     - pass
     - 27,623
   * - `route-9 <route-9.rst>`_
     - mapper_port
     - 8c5a26e (RTL of 68c4fea)
     - final database, GDS and views, from an empty build folder (second attempt; the first was cut off in its detailed route)
     - +0.055
     - 0
     - +0.001 (FF)
     - 0
     - 0 (router)
     - 28,349
   * - `signoff-16 <signoff-16.rst>`_
     - mapper_port
     - 7981bb2 (route-9)
     - whole sign-off: 26 checks pass; FAIL on power and ir, whose 5-frame gate-level workload failed the bench's follow check on port 1 (a bench fault, mended in c57a901)
     - +0.055
     - 0
     - +0.001 (FF)
     - \-
     - pass
     - 28,117
   * - `route-top-12 <route-top-12.rst>`_
     - mapper_top
     - 8c5a26e (route-9's views)
     - final, GDS and picture (0 violations after the route ECO's second detailed route); flat timing meets setup and hold and fails the edge registers' skew (74.9 ps at SS, at most 50)
     - +0.008 (final, extracted)
     - 0
     - +0.007 (FF, final)
     - 0
     - 0 (router)
     - \-
   * - `signoff-17 <signoff-17.rst>`_
     - mapper_port
     - c57a901 (route-9)
     - whole sign-off stopped by the out-of-memory killer after 21 checks passed, beside the flat timing check; rtl, power, ir, drc, routing and mutants did not report
     - +0.055
     - 0
     - +0.001 (FF)
     - \-
     - \-
     - \-
   * - `signoff-18 <signoff-18.rst>`_
     - mapper_port
     - c91ae10 (route-9)
     - whole sign-off, SIGNOFF FAIL: 27 checks pass, power among them; ir refused feed points written from route-8's grid
     - +0.055
     - 0
     - +0.001 (FF)
     - \-
     - 0 (sign-off drc)
     - 28,117
   * - `route-top-13 <route-top-13.rst>`_
     - mapper_top
     - 6ad5cab, 9715998 (route-9's views)
     - route ECO with edge-register tap moves and a second round, final; flat skew no better (71.9 ps at SS, 56.2 ps at FF), so flow and build went back to route-top-12
     - +0.009 (final, extracted)
     - 0
     - +0.006 (FF, final)
     - 0
     - 0 (router)
     - \-
   * - `signoff-19 <signoff-19.rst>`_
     - mapper_port
     - 8f83e08 (route-9)
     - whole sign-off, SIGNOFF PASS (28 checks), IR 0.346% on VDD
     - +0.055
     - 0
     - +0.001 (FF)
     - \-
     - 0 (sign-off drc)
     - 28,117
   * - `eco-layout-3 <eco-layout-3.rst>`_
     - mapper_port (ECO)
     - c91ae10 to 8f83e08 (route-9's final database)
     - ECO synthesis, netlist edits, global and detailed route, final, GDS and views (ECO FIGURES PASS: 77 added, 1 moved); sign-off's frozen check alone passes
     - +0.053 (final, extracted)
     - 0
     - +0.002 (FF, final)
     - \-
     - 0 (router)
     - \-
   * - `cts-top-3 <cts-top-3.rst>`_
     - mapper_top
     - 5f87789 and the tree stage's edge groups (route-9's views)
     - clock trees in three trials, not routed; edge register sets within 31.2 ps of the mean at SS on placement estimates (port 0's client stage +10.5 ps, was +55.2)
     - -0.007
     - -0.011
     - +0.002 (FF)
     - \-
     - \-
     - \-
   * - `route-10 <route-10.rst>`_
     - mapper_port
     - 037746f to c5ccf7b (RTL of 037746f)
     - synthesis to final, GDS and views
     - +0.008 (final, extracted)
     - 0
     - +0.004 (FF, final)
     - 0
     - 0 (router)
     - 28,317
   * - `signoff-20 <signoff-20.rst>`_
     - mapper_port
     - c5ccf7b (route-10)
     - whole sign-off, SIGNOFF FAIL (27 passed, ir: VSS 0.617%)
     - +0.008
     - 0
     - +0.004 (FF)
     - \-
     - 0 (sign-off drc)
     - 28,084
   * - `route-top-14 <route-top-14.rst>`_
     - mapper_top
     - f07fea4 (route-10's views)
     - floorplan to final, GDS and picture; flat timing with route-10 passes in both modes at SS and FF (edge-register skew 29.7 ps at SS, 27.2 ps at FF)
     - +0.008 (final, extracted)
     - 0
     - +0.010 (FF, final)
     - 0
     - 0 (router)
     - \-
   * - `route-11 <route-11.rst>`_
     - mapper_port
     - 17b6316 (the mended grid on route-10's floorplan)
     - power grid to final, GDS and views
     - +0.012 (final, extracted)
     - 0
     - +0.004 (FF, final)
     - 0
     - 0 (router)
     - 28,317
   * - `route-12 <route-12.rst>`_
     - mapper_port
     - 0f95d2c (route-11's inputs, from synthesis in an empty build folder)
     - synthesis to final, GDS and views; floorplan check passes
     - +0.008 (final, extracted)
     - 0
     - +0.004 (FF, final)
     - 0
     - 0 (router)
     - 28,317
   * - `route-top-15 <route-top-15.rst>`_
     - mapper_top
     - 0f95d2c (route-12's views)
     - floorplan to global route; detailed route stopped after 9 min
     - -0.013 (global route, estimated)
     - \-
     - -0.010 (global route, estimated)
     - 0
     - \-
     - \-
   * - `signoff-21 <signoff-21.rst>`_
     - mapper_port
     - 0f95d2c (route-12)
     - whole sign-off run: 26 checks pass, ir 0.460% VDD and 0.317% VSS (only its stale pending row fails), electrical fails on one pin at 321.9 ps slew
     - +0.008
     - 0
     - +0.004 (FF)
     - 0
     - 0 (sign-off drc)
     - 28,085
