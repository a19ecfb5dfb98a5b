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
   * - rate-depth1..4
     - 3527c49
     - RTL simulation
     -
     -
     -
     -
     -
     -
     - rate-by-depth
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

