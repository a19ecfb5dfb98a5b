Runs
====

Each row is one run of the flow. Setup is at SS, hold at FF, in ps with the
functional constraints and the parasitics of the stage reached (placement
estimates, then global-route estimates); TNS is summed over endpoints. "not
run" marks what the run did not reach. Records explain the runs that decided
something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
     - Hold buffers
     - clk latency, skew (ps)
     - reg_clk latency, skew (ps)
   * - synth-depth1..4
     - 3527c49
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 16,654 to 18,477
     - synthesis-size
     - not recorded
     - not recorded
     - not recorded
   * - fp-A-first
     - edcb96b
     - early global route
     - -3,700
     - -21,771,516
     - not run
     - 0
     - not run
     - 19,374
     - floorplan-ab
     - not recorded
     - not recorded
     - not recorded
   * - fp-B-first
     - edcb96b
     - early global route
     - -3,286
     - -19,424,564
     - not run
     - 0
     - not run
     - 19,328
     - floorplan-ab
     - not recorded
     - not recorded
     - not recorded
   * - fp-A
     - 69a9920
     - early global route
     - +20.7
     - 0
     - not run
     - 0
     - not run
     - 19,389
     - floorplan-ab
     - not recorded
     - not recorded
     - not recorded
   * - fp-B
     - 69a9920
     - early global route
     - +28.1
     - 0
     - not run
     - 0
     - not run
     - 19,338
     - floorplan-ab
     - not recorded
     - not recorded
     - not recorded
   * - rate-depth1..4
     - 3527c49
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     -
     -
     -
     - rate-by-depth
     -
     -
     -
   * - rate-depth1..4, two-block
     - 0683348
     - RTL simulation
     - not recorded
     - not recorded
     - not recorded
     -
     -
     -
     - rate-by-depth (second run)
     -
     -
     -
   * - cts-first
     - 0790e75
     - clock tree
     - +3.9
     - 0
     - -7.1
     - not run
     - not run
     - 20,667
     - cts-first
     - not recorded
     - not recorded
     - not recorded
   * - route-first (global route)
     - 73ab124
     - global route
     - +11.5
     - 0
     - -77.8 (TNS -48,683)
     - 0
     - not run
     - 20,683
     - route-first
     - not recorded
     - not recorded
     - not recorded
   * - route-first (detailed route)
     - 653b5ae
     - detailed route
     - -26.7
     - -62.8
     - -80.7 (TNS -50,192)
     - 0
     - 0 router violations
     - 20,683
     - route-first
     - not recorded
     - not recorded
     - not recorded
   * - signoff-first
     - e95f6e1
     - whole sign-off run (drc and lvs again after 1e22c78)
     - -4.0
     - -11.8
     - -79.7 (TNS -39,420)
     - 0
     - 0 (drc and lvs passed on the GDS streamed again)
     - 9,268 (62,231 cells)
     - signoff-first
     - not recorded
     - not recorded
     - not recorded

   * - route-second (clock tree)
     - c40cd1a
     - clock tree
     - +0.4
     - 0
     - -2.2
     - not run
     - not run
     - 20,530
     - route-second
     - not recorded
     - not recorded
     - not recorded
   * - route-second (global route)
     - c40cd1a
     - global route
     - +20.7
     - 0
     - -23.1 (TNS -205)
     - 0
     - not run
     - 21,035
     - route-second
     - not recorded
     - not recorded
     - not recorded
   * - clock-estimate trial (global route)
     - c40cd1a with the platform's clock wire estimate
     - global route, stopped before detailed routing
     - -37.5
     - -37.5
     - -13.7 (TNS -837)
     - 0
     - not run
     - 21,062
     - route-second
     - not recorded
     - not recorded
     - not recorded
   * - route-second (detailed route)
     - c40cd1a
     - detailed route
     - -6.2
     - -99.1
     - -20.5 (TNS -191)
     - 0
     - 0 router violations
     - 21,035
     - route-second
     - not recorded
     - not recorded
     - not recorded
   * - route-second (ECO, routed afresh)
     - 199c3de
     - ECO and detailed route
     - +14.4
     - 0
     - -10.3 (TNS -20.5)
     - 0
     - 0 router violations
     - 21,050
     - route-second
     - not recorded
     - not recorded
     - not recorded
   * - signoff-second
     - 199c3de
     - whole sign-off run
     - +31.1
     - 0
     - -8.9 (2 endpoints)
     - 0
     - 0 (drc and lvs pass)
     - 9,635 (66,830 cells)
     - signoff-second
     - not recorded
     - not recorded
     - not recorded
   * - tree trial A
     - 53e236a with -distance_between_buffers 40
     - global route, no repair
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - tree-trials
     - 5,580 at the tree
     - 421.3 (tree stage, SS), not recorded
     - 74.4 (tree stage, SS), not recorded
   * - tree trial B
     - 53e236a with repair_clock_nets, as cc4b18c
     - global route, no repair
     - not recorded
     - not recorded
     - not recorded
     - 0
     - not run
     - not recorded
     - tree-trials
     - 5,279 at the tree
     - 439.3 (tree stage, SS), not recorded
     - 74.4 (tree stage, SS), not recorded
   * - signoff-third
     - 53e236a
     - global route (stopped in detailed route)
     - -5.6
     - -5.6
     - -52.7
     - 0
     - not run
     - 21,348
     - signoff-fourth
     - 15,807
     - 446.5 (SS), not recorded
     - 76.0 (SS), not recorded
   * - signoff-fourth (global route)
     - cc4b18c
     - global route
     - +22.4
     - 0
     - -8.2
     - 0
     - not run
     - 20,673
     - signoff-fourth
     - 6,268
     - 456.6 (SS), not recorded
     - 76.0 (SS), not recorded
   * - signoff-fourth (detailed route)
     - cc4b18c
     - detailed route
     - +11.3
     - 0
     - -0.4 (1 endpoint)
     - 0
     - 0 router violations
     - 20,673
     - signoff-fourth
     - 6,268
     - not recorded
     - not recorded
   * - signoff-fourth (ECO, routed afresh)
     - 5f55478
     - ECO and detailed route
     - +13.1
     - 0
     - +7.5
     - 0
     - 0 router violations
     - 20,687
     - signoff-fourth
     - 6,435
     - 416.3 (SS, final stage), not recorded
     - 61.5 (SS, final stage), not recorded
   * - signoff-fourth
     - 5f55478
     - whole sign-off run
     - +20.9
     - 0
     - +6.7
     - 0
     - 0 (drc and lvs pass)
     - 9,272 (61,943 cells)
     - signoff-fourth
     - 6,435
     - 413, 136
     - 61.5, not recorded
   * - signoff-fifth
     - d722d46 (sign-off at 3e1c5c1)
     - whole sign-off run
     - +20.9
     - 0
     - +6.7
     - 0
     - 0 (drc and lvs pass)
     - 9,272 (61,943 cells)
     - signoff-fifth
     - 6,435
     - 413, 136
     - 61.5, not recorded
   * - tree trial E (global route)
     - c5604b2, clock nets on M6 and M7
     - global route, stopped in repair
     - -70.0
     - not recorded
     - -55.0
     - 0
     - not run
     - not recorded
     - tree-trials
     - 5,347 (tree stage)
     - 404.1 (SS, mean register arrival), not recorded
     - not recorded
   * - signoff-sixth-D
     - c5604b2
     - ECO, stopped in the full route
     - -12.1 (detailed route)
     - -25.5
     - -12.4 (detailed route)
     - 0
     - 0 router violations (detailed route)
     - not recorded
     - tree-trials, signoff-sixth
     - 7,344 (global route)
     - 441.1 (SS, mean register arrival, tree stage), not recorded
     - 74.4 (SS, mean register arrival, tree stage), not recorded
   * - signoff-sixth (detailed route)
     - edf496b
     - detailed route
     - -13.1
     - -21.4
     - -9.1
     - 0
     - 0 router violations
     - not recorded
     - tree-trials, signoff-sixth
     - 6,896 (global route)
     - 404.1 (SS, mean register arrival, tree stage), not recorded
     - 75.3 (SS, mean register arrival, tree stage), not recorded
   * - signoff-sixth
     - edf496b
     - whole sign-off run
     - +19.4
     - 0
     - -6.6 (2 endpoints)
     - 0
     - 0 (drc and lvs pass)
     - 9,409 (63,300 cells)
     - signoff-sixth
     - 7,176
     - 391, 144
     - 62.1, not recorded
   * - signoff-seventh
     - f84f837
     - whole sign-off run
     - +3.7
     - 0
     - +8.8
     - 0
     - 0 (drc and lvs pass)
     - 9,411 (63,286 cells)
     - signoff-seventh
     - 7,185
     - 388, 117
     - 62.0, not recorded
   * - R (resistance-aware global route)
     - e4d11e5 tree database, 97a43cb
     - global route, before repair
     - -2.9
     - not recorded
     - -8.8
     - 0
     - not run
     - not recorded
     - tree-trials
     - 5,881 (tree stage)
     - 400.8 (SS, mean register arrival, tree stage), not recorded
     - not recorded
   * - signoff-eighth
     - cb78df9
     - whole sign-off run
     - +1.7
     - 0
     - +8.7
     - 0
     - 0 (drc passes; lvs and routing fail on 1 open net)
     - 9,339 (62,595 cells)
     - signoff-eighth
     - 6,915
     - 382, 120
     - 63.5, not recorded
   * - signoff-ninth
     - 39db76f
     - whole sign-off run, SIGNOFF PASS
     - +3.0
     - 0
     - +9.2
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,339 (62,595 cells)
     - signoff-ninth
     - 6,915
     - 382, 121
     - 63.5, 10.6 (source less target latency in the final stage's report_clock_skew)
   * - signoff-ninth, clean
     - b3b5896 (stage inputs of 39db76f)
     - ``make signoff`` from an empty build, SIGNOFF PASS
     - +3.0
     - 0
     - +9.2
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,339 (62,595 cells)
     - signoff-ninth
     - 6,915
     - 382, 121
     - 63.5, 10.6
   * - signoff-tenth (release 2.1)
     - 2727ef8, 8 threads, empty build folder
     - ``signoff run --release``, SIGNOFF PASS
     - +7.6
     - 0
     - +9.0
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,343 (62,658 cells)
     - signoff-tenth
     - 6,987
     - 381 (mean register arrival at SS), skew not taken
     - 63.6, 11.4 (source less target latency in the final stage's report_clock_skew)
   * - signoff-tenth, 6 threads
     - 2727ef8, 6 threads, empty build folder
     - ``make signoff``, SIGNOFF FAIL on rebuilt alone
     - +9.2
     - 0
     - +8.9
     - 0
     - 0 (drc, lvs and routing pass)
     - 9,325 (62,480 cells)
     - signoff-tenth
     - 6,896
     - 381 (mean register arrival at SS), skew not taken
     - not taken
   * - tree trial (release 3.0 tree, global route)
     - 6ad8938's tree stage, from release 2.1's placement
     - global route and its repair
     - +30.2
     - 0
     - +5.4
     - 0
     - not run
     - not taken
     - signoff-eleventh
     - 2,751
     - 403 (mean register arrival at SS), skew not taken
     - not taken
   * - tree trial F (builder delay buffers out, clock wires buffered every 100 um)
     - 6ad8938 with the trial's changes
     - tree stage
     - +19.9
     - 0
     - +2.5
     - not run
     - not run
     - not taken
     - signoff-eleventh
     - 2,395
     - 366 (mean register arrival at SS), skew not taken
     - not taken
   * - signoff-eleventh (release 3.0)
     - 6ad8938, 8 threads, empty build folder
     - ``signoff run --release``, SIGNOFF PASS
     - +26.4
     - 0
     - +6.3 (SS; +8.0 at FF)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,614 (56,298 cells)
     - signoff-eleventh
     - 2,949
     - 382 (mean register arrival at SS, final stage), skew not taken
     - 62.9 (mean register arrival at SS, final stage)
   * - signoff-eleventh, second build
     - 6ad8938, 8 threads, empty build folder, path 44 characters longer
     - stopped in detailed routing, once its tree stage had been compared
     - not run
     - not run
     - not run
     - not run
     - not run
     - not taken
     - signoff-eleventh
     - 2,489 at the tree stage
     - 404 at the tree stage (mean register arrival at SS)
     - not taken
   * - eco1 patch, first route in place
     - ECO 1 scripts before the incremental global route
     - routed in place with no violation; 73 new nets open, stopped
     - not taken
     - not taken
     - not taken
     - not run
     - 0 router violations
     - not taken
     - signoff-twelfth
     - 2,949
     - not taken
     - not taken
   * - signoff-twelfth-base (release 3.0 database, release 3.1 build)
     - 6ad8938's stage inputs, release 3.0's build folder
     - ``signoff run --release``, SIGNOFF PASS
     - +26.4
     - 0
     - +6.3 (SS; +8.0 at FF)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,614 (56,298 cells)
     - signoff-twelfth
     - 2,949
     - 381 (mean register arrival at SS), skew 110
     - 62.8 (mean register arrival at SS)
   * - signoff-twelfth (release 3.1, ECO 1)
     - ECO 1 on release 3.0's final database
     - ``signoff run --release``, SIGNOFF PASS
     - +26.7
     - 0
     - +9.0 (FF; +13.8 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,619 (56,345 cells)
     - signoff-twelfth
     - 2,949
     - 380 (mean register arrival at SS), skew 110
     - 62.8 (mean register arrival at SS)
   * - signoff-thirteenth-base (release 3.0 database, new machine)
     - 6833f5a, 8 threads, empty build folder
     - ``make signoff`` (no ``--release``), SIGNOFF PASS
     - +31.4
     - 0
     - +8.1 (FF; +7.3 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,611 (56,278 cells)
     - signoff-thirteenth
     - not taken
     - 380 (mean register arrival at SS), skew 103
     - 62.8 (mean register arrival at SS)
   * - signoff-thirteenth (ECO 1 on that build)
     - 4c93ddd (ECO folder rule), stage inputs of 6833f5a
     - ``make signoff-eco1``, SIGNOFF FAIL on rebuilt alone (views are signoff-twelfth's)
     - +31.7
     - 0
     - +8.4 (FF; +17.1 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,616 (56,325 cells)
     - signoff-thirteenth
     - 2,929
     - 379 (mean register arrival at SS), skew 103
     - 62.8 (mean register arrival at SS)
   * - signoff-fourteenth-base (ECO 1 RTL, release 3.x tree, no spares)
     - ff74677 and 03c56a1, 8 threads
     - ``make final`` (no sign-off), flow's own extraction
     - +22.1
     - 0
     - +9.9 (FF)
     - 0
     - not run
     - not run
     - signoff-fourteenth (tree trials: runs/tree-trials.rst)
     - 2,842
     - 368 (mean register arrival at SS, flow's extraction)
     - not recorded
   * - signoff-fourteenth (release 4.0)
     - 24ab62d stage inputs, views and record at the release commit
     - ``signoff run --release``, SIGNOFF PASS (30 checks)
     - +32.5
     - 0
     - +9.3 (FF; +17.7 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,736 (57,218 cells)
     - signoff-fourteenth
     - 2,763
     - 289 (mean register arrival at SS), skew 52
     - 75.9 (mean register arrival at SS)
   * - signoff-fifteenth (release 4.1, ECO 2 in metal alone on release 4.0's final database)
     - ECO stage inputs of d717836 on release 4.0's database, views and record in 756c9be
     - ``signoff run signoff/smem_eco2.toml --release``, SIGNOFF PASS (31 checks); base configuration --release PASS (29)
     - +32.5
     - 0
     - +9.3 (FF; +17.7 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,736 (57,218 cells, 41 spares connected, 0 added)
     - signoff-fifteenth
     - 2,763 and 1 spare buffer
     - 289 (mean register arrival at SS), skew 52
     - 75.9 (mean register arrival at SS)
   * - signoff-fifteenth, second build (clean build of release 4.0 from an empty folder, then ECO 2)
     - d717836 and the target-check fix of 09fa5c4, 8 threads
     - ``make signoff-eco2``, SIGNOFF FAIL on rebuilt and record alone (views and rows are the release build's)
     - +36.7
     - 0
     - +4.0 (FF, a release 4.0 path of that build; +12.8 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,693 (56,828 cells, 40 spares connected, 0 added)
     - signoff-fifteenth
     - not recorded
     - 286 (mean register arrival at SS), skew 51
     - 75.9 (mean register arrival at SS)
   * - signoff-fifteenth, third build (``make signoff`` in one command from an empty folder, new machine)
     - 7d576fa, 8 threads
     - base SIGNOFF PASS (29); ECO 2 SIGNOFF FAIL on rebuilt alone (30 passed)
     - +38.3
     - 0
     - +8.0 (FF; +21.6 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,728 (57,159 cells, 41 spares connected, 0 added)
     - eco2-third-build
     - not recorded
     - 285 (mean register arrival at SS, sign-off's figure)
     - 76.0 (mean register arrival at SS, sign-off's figure)
   * - grade-plan (release 4.0's third-build database timed at 833 ps, nothing rebuilt)
     - 7d576fa
     - sign-off ``timing`` at 833 ps
     - -37.7
     - -756.8
     - +8.0 (FF)
     - not run
     - not run
     - 8,728
     - grade-plan
     - not recorded
     - not recorded
     - not recorded
   * - grade-trial-1 (the grade's RTL and constraints, spare groups without the tree stage's cells)
     - f12ce2c's RTL and SDC before review, 8 threads
     - final database (flow's own extraction)
     - +25.3
     - 0
     - +8.7 (FF)
     - 0
     - 0 (flow's check)
     - about 8,760 (flow's design area less the SRAMs and taps)
     - signoff-sixteenth (Trials)
     - 3,387
     - 301.9 (mean register arrival at SS, tree stage)
     - not recorded
   * - grade-trial-2 (spare groups cover the tree stage's cells, SRAM tap cost 0.2 ps per um)
     - as grade-trial-1, 8 threads
     - tree stage, stopped
     - +11.2 (tree stage estimate)
     - 0
     - -0.03 (tree stage estimate, before routing's hold repair)
     - not run
     - not run
     - not recorded
     - signoff-sixteenth (Trials)
     - 2,432 (tree stage)
     - 302.2 (mean register arrival at SS, tree stage)
     - 79.4 (tree stage)
   * - signoff-sixteenth (release 5.0, ``make signoff`` from an empty folder)
     - f12ce2c, 8 threads
     - 1.2 GHz and 1.1 GHz SIGNOFF PASS (``--release``)
     - +32.7 at 833 ps, +108.7 at 909 ps
     - 0
     - +9.7 (FF; +27.4 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,778 (58,704 cells)
     - signoff-sixteenth
     - 3,426
     - 289 (mean register arrival at SS, sign-off's figure), skew 56
     - 76.6 (mean register arrival at SS, own clock report)
   * - signoff-seventeenth, first pass (release 6.0 build, ``make signoff`` from an empty folder)
     - 3e32221, 8 threads
     - plain runs; 1.2 GHz ``--record`` run SIGNOFF FAIL on ``clocks`` (chain 5's head 50.9 ps from the mean)
     - +33.0 at 833 ps
     - 0
     - +8.8 (FF)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,100 (55,174 cells)
     - signoff-seventeenth
     - not recorded
     - 287 (mean register arrival at SS, sign-off's figure), skew 87
     - 75.9 (mean register arrival at SS, sign-off's figure)
   * - signoff-seventeenth (release 6.0, ``make signoff`` again from the ECO stage)
     - 7442c4c, 8 threads
     - 1.2 GHz and 1.1 GHz SIGNOFF PASS (``--release``)
     - +33.0 at 833 ps, +109.0 at 909 ps
     - 0
     - +9.6 (FF; +24.6 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,100 (55,175 cells)
     - signoff-seventeenth
     - 3,435
     - 287 (mean register arrival at SS, sign-off's figure), skew 87
     - 75.9 (mean register arrival at SS, own clock report)
   * - signoff-eighteenth (release 6.0, ``make signoff`` from an empty folder)
     - 5aa6a0e, 8 threads
     - 1.2 GHz and 1.1 GHz SIGNOFF PASS (``--release``)
     - +33.1 at 833 ps, +109.1 at 909 ps
     - 0
     - +9.6 (FF; +25.1 at SS)
     - 0
     - 0 (drc, lvs and routing pass)
     - 8,092 (55,095 cells)
     - signoff-eighteenth
     - 3,416
     - 287 (mean register arrival at SS, sign-off's figure), skew 86
     - 75.8 (mean register arrival at SS, own clock report)
