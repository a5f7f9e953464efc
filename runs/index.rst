Runs
====

Each row is one run of the flow on the full design. Timing is at the slow corner (SS, 0.63 V, 100 C) with
5% OCV, 3% setup uncertainty and ideal clocks, against the 960 MHz period of 1041.6 ps. Cells are counted by
Yosys after synthesis. Hold, overflow and DRC wait for the clock tree and routing.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - PMT_DEPTH
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - utilization
   * - place_r1
     - a84de48
     - placement
     - 32
     - 94,055
     - -278.6
     - -1,734.5
     - not run
     - 0 (trial global route)
     - not run
     - 50%
   * - place_r2
     - fe26be1
     - placement
     - 36
     - 95,576
     - -306.3
     - -2,359.9
     - not run
     - not run
     - not run
     - 51%
   * - place_r3
     - a9f70c9
     - placement
     - 36
     - 103,292
     - -178.1
     - -40.0
     - not run
     - not run
     - not run
     - 52%
   * - place_r4
     - c8063af
     - placement
     - 36
     - 102,148
     - -80.3
     - -0.7
     - not run
     - not run
     - not run
     - 50%
   * - place_r5
     - 0e53ac0
     - placement
     - 36
     - 102,622
     - -71.0
     - -0.8
     - not run
     - not run
     - not run
     - 50%
   * - place_r6
     - 0016882
     - placement
     - 36
     - 104,593
     - -54.5
     - -0.05
     - not run
     - not run
     - not run
     - 50%
   * - place_r7
     - d92bbad
     - placement
     - 36
     - 101,406
     - -26.0
     - -0.43
     - not run
     - not run
     - not run
     - 49%
   * - route_r1
     - 4a74a16
     - GDS (sign-off timing and layout groups)
     - 36
     - 124,723 placed
     - -76.8
     - -4.35
     - -20.1 ps (FF)
     - 0
     - 0
     - 53%
   * - signoff_r1
     - d92bbad, cbd105b
     - GDS, whole sign-off
     - 36
     - 101,382 synthesized, 117,787 placed
     - -54.6
     - -4.99
     - -59.3 ps (FF), 2,017 endpoints
     - 0
     - 0 (79,680 stock markers)
     - 52.5%
   * - eco_r1
     - 91a2872
     - GDS, ECO round on signoff_r1
     - 36
     - 120,854 placed (3,067 added)
     - -54.1
     - -0.08
     - -1.4 ps (1 endpoint, flow's report)
     - congested cells allowed in incremental global route
     - 0
     - 53%
   * - rtl_match_r1
     - 4537a11 with two uncommitted edits
     - placement, rtl check only
     - 36
     - not counted
     - -63.8
     - -0.30
     - not run
     - not run
     - not run
     - not counted
