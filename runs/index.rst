Runs
====

Each row is one run of the flow on the full design, except bench_mixed_r1, which ran the RTL bench alone,
and eco_timing_r1, which read signoff_r6's final database. eco1g0_r1 is timed against the 1.0 GHz period.
Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 3% setup uncertainty and ideal clocks, against
the 960 MHz period of 1041.6 ps. Cells are counted by Yosys after synthesis. Hold, overflow and DRC wait for
the clock tree and routing.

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
   * - place_r8
     - fa28c80 with the scan enable tree of dafa59b
     - placement
     - 36
     - 101,406
     - -35.3
     - -0.41
     - not run
     - not run
     - not run
     - 50%
   * - place_r9
     - 5c0c162's RTL, port enables on the flops for every register
     - placement
     - 36
     - 103,710
     - -105.0
     - -15.75
     - not run
     - not run
     - not run
     - 50%
   * - place_r10
     - 5c0c162, ce64d6d
     - placement
     - 36
     - 103,699
     - -33.7
     - -0.44
     - not run
     - not run
     - not run
     - 50%
   * - place_r11
     - dafa59b, density 0.52
     - placement
     - 36
     - 103,699
     - -289.1 (reset arc)
     - -0.56
     - not run
     - not run
     - not run
     - 50%
   * - place_r12
     - dafa59b, density 0.60
     - placement
     - 36
     - 103,699
     - -247.6 (reset arc)
     - -0.75
     - not run
     - not run
     - not run
     - 50%
   * - rtl_match_r2
     - 7c39298 with rtl_match_r1's two edits
     - placement
     - 36
     - not counted
     - -63.8
     - -0.30
     - not run
     - not run
     - not run
     - not counted
   * - place_r13
     - bfe51f6's placement flow on place_r10's floorplan
     - placement and floorplan check
     - 36
     - 103,699
     - -22.8
     - -0.20
     - not run
     - not run
     - not run
     - 50%
   * - cts_r1
     - place_r8 with the first SRAM taps
     - clock tree
     - 36
     - 117,824 placed
     - -99.0
     - -32.5
     - -145.9 ps (FF), 12,850 hold cells
     - not run
     - not run
     - not counted
   * - cts_r2
     - place_r8 with delay chains trimmed
     - clock tree
     - 36
     - placed
     - -79.5
     - -0.16
     - -130.8 ps (FF), 12,554 hold cells
     - not run
     - not run
     - not counted
   * - cts_r3
     - place_r10
     - clock tree
     - 36
     - placed
     - -23.6
     - -1.35
     - -161.0 ps (FF), 13,648 hold cells
     - not run
     - not run
     - not counted
   * - cts_r4
     - place_r13, flow of bfe51f6
     - clock tree
     - 36
     - 126,301 placed
     - -28.0
     - -4.84
     - -97.9 ps (FF), 19,704 hold cells, repair stopped
     - not run
     - not run
     - not counted
   * - signoff_r2
     - 6951391 to placement, e227bf9 and 8e2bb9c after
     - GDS, ECO stage, sign-off: FAIL (slack, clocks, electrical)
     - 36
     - 103,699 synthesized, 129,075 standard cells after the ECO stage
     - -12.0 (sign-off, 61 endpoints)
     - -0.25 (sign-off)
     - met (+0.8 ps, sign-off); 21,052 hold cells after the tree, 68 in the ECO
     - 0
     - 0 (sign-off's drc and routing)
     - not counted
   * - signoff_r3
     - signoff_r2's build through the routed base; ECO at bf55e9d to 7a1fec1 (record)
     - GDS, three ECO rounds and threshold swaps, sign-off: FAIL (clocks: port register skew)
     - 36
     - 103,699 synthesized, 129,161 standard cells after the ECO
     - +3.05 (extraction, SS)
     - 0
     - +0.80 ps at FF (extraction); 1,399, 44 and 8 HB cells in the three rounds
     - 0
     - 0 in the last round's router; sign-off's drc, lvs and routing pass
     - not counted
   * - signoff_r4
     - signoff_r2's build through the routed base; ECO at 861d199, 67c37bb and d594196 (record)
     - GDS, three ECO rounds and threshold swaps, sign-off: PASS
     - 36
     - 103,699 synthesized, 129,147 standard cells after the ECO
     - +7.93 (sign-off, SS)
     - 0
     - +2.90 ps at FF (sign-off); 1,423, 11 and 23 HB cells in the three rounds
     - 0
     - 0 in the last round's router; sign-off's drc, lvs and routing pass
     - 54.3% (sign-off)
   * - signoff_r5
     - signoff_r2's build through the routed base; make signoff at 6d00bf9, resumed at 98fae00 and 65a3181
       (record)
     - GDS, three ECO rounds, threshold swaps, supply pins connected, hand-off views, sign-off: PASS; own
       checks pass
     - 36
     - 103,675 synthesized (sign-off's count), 129,139 standard cells after the ECO
     - +3.55 (sign-off, SS)
     - 0
     - +3.88 ps at FF (sign-off); 1,404, 44 and 4 HB cells in the three rounds
     - 0
     - 0 in the last round's router; sign-off's drc, lvs and routing pass
     - 54.3% (sign-off)
   * - bench_mixed_r1
     - 3890330 (record)
     - RTL bench only: ``test=mixed`` at seeds 1 to 200, 200 pass (13 failed with the bench of 39aba2e)
     - 36
     - not counted
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
   * - signoff_r6
     - make finish at 0d5d1af from an empty build folder, make signoff at 976028f, sign-off at 0e60943
       (record)
     - base, three ECO rounds with no DRT-1231 stop, hand-off views, sign-off: PASS; own checks pass
     - 36
     - 103,675 synthesized (sign-off's count), 129,087 standard cells after the ECO
     - +5.37 (sign-off, SS)
     - 0
     - +2.97 ps at FF (sign-off); 1,381, 16 and 2 HB cells in the three rounds
     - 0
     - 0 in each round's router; sign-off's drc, lvs and routing pass
     - 54.3% (sign-off)
   * - eco_timing_r1
     - 9d6b0a5 (record)
     - signoff_r6's final database read one corner a session: within 0.00 ps of sign-off on the twenty worst
       endpoints; 1.77 ps with both corners loaded, 8.86 ps with the constraints read first
     - 36
     - 129,087
     - +5.37 (SS)
     - 0
     - +2.97 ps at FF
     - not run
     - not run
     - not counted
   * - eco1g0_r1
     - b087915 (record)
     - 1.0 GHz round 1 on signoff_r6's database: 2,426 threshold swaps, no cell added or moved; sign-off:
       PASS; own checks pass
     - 36
     - 129,087
     - +4.30 (sign-off, SS, 1.0 ns)
     - 0
     - +1.22 ps at FF (sign-off); no HB cell
     - 0
     - no net rerouted
     - 54.3%
   * - hold_tree_r1
     - 8f530eb
     - clock tree step replayed from the base's placement (flow of f779130) with the SRAM taps on the input
       registers' branches and the hold repair run to its margin
     - 36
     - 129,110 instances at the tree step
     - -26.8 (estimate)
     - -1.61
     - +8.8 ps at FF (estimate), 15,620 hold cells, against -167.7 ps and 21,052 in the base's tree step
     - not run
     - not run
     - not counted
   * - release_1_0
     - f779130, clean clone, empty build folder, ``make release``
     - both revisions in one run of 3 h 42 min: base, three ECO rounds, 1.0 GHz round, views, both sign-offs
       with ``--release``: PASS (29 and 30 checks); own checks pass
     - 36
     - 103,675 synthesized, 129,087 standard cells in both revisions
     - +5.37 (960 MHz) and +4.30 (1.0 GHz), sign-off, SS
     - 0
     - +2.97 ps and +1.22 ps at FF (sign-off); 1,381, 16 and 2 HB cells in the three 960 MHz rounds
     - 0
     - 0 in each round's router; sign-off's drc, lvs and routing pass
     - 54.3%
   * - hold_route_r1
     - 3495d0e, from release_1_0's placement
     - tree step of hold_tree_r1, route, finish, three 960 MHz ECO rounds, the 1.0 GHz round; sign-off
       PASS at 960 MHz (28) and 1.0 GHz (29), own checks pass; not from one make signoff
     - 36
     - 129,110 instances but fill in the routed base (release_1_0: 134,542)
     - -61.7 (flow's report of the routed base); sign-off +13.05 (960 MHz) and +6.86 (1.0 GHz)
     - -10.04 (routed base), 0 at sign-off
     - routed base -23.3 ps (release_1_0: -84.4); first round added 315 cells, 278 HB4 (release_1_0: 1,423
       and 1,379); sign-off +2.57 and +1.40 ps at FF
     - 0
     - 0 after route and after the first round
     - not counted
   * - release_1_1
     - c94f425, clean clone, empty build folder, ``make release``
     - both revisions in one run of 4 h 28 min: base, three ECO rounds, 1.0 GHz round, views, both
       sign-offs with ``--release``: PASS (29 and 30 checks); own checks pass
     - 36
     - 103,675 synthesized, 122,544 standard cells in both revisions
     - +13.05 (960 MHz) and +6.86 (1.0 GHz), sign-off, SS
     - 0
     - +2.57 ps and +1.40 ps at FF (sign-off); 315, 16 and 0 cells added in the three 960 MHz rounds
     - 0
     - 0 in each round's router; sign-off's drc, lvs and routing pass
     - 53.4%
   * - clock_cause_r1
     - 24364f3 (flow of c94f425), empty build folder
     - release 1.1's base rebuilt to the routed database and read by branch, SRAM pin and hold class, one
       corner a session; power by group at TT
     - 36
     - 122,213 standard cells routed, 15,620 named hold
     - -61.7 (routed, SS, one corner)
     - -9.88
     - -11.1 ps at FF, 126 endpoints (routed)
     - 0
     - 0
     - not counted
   * - tree_r1
     - 5d8139e, from clock_cause_r1's placement
     - tree step, route, finish; scan chains relinked by clock latency, SRAM clock repeaters
     - 36
     - 113,245 routed, 6,680 hold
     - -79.4 (routed, SS); -38.1 at the tree step
     - -20.65
     - -27.3 ps at FF, 61 endpoints (routed)
     - 0
     - 0
     - not counted
   * - tree_r2
     - c98c500, from clock_cause_r1's placement
     - tree step, route, finish; early subtrees lifted, repeaters before the tap passes
     - 36
     - 113,072 routed, 6,398 hold
     - -77.2 (routed, SS); -42.5 at the tree step
     - -7.76
     - -16.9 ps at FF, 30 endpoints (routed)
     - 0
     - 0
     - not counted
   * - tree_r3
     - 52f8c87, from clock_cause_r1's placement
     - tree step; early trunk registers lifted, late leaves (none moved)
     - 36
     - 6,796 hold
     - -53.4 at the tree step
     - -5.04 at the tree step
     - +11.8 ps (tree step, margin 15)
     - not run
     - not run
     - not counted
   * - tree_r4
     - fdd1aa8, from clock_cause_r1's placement
     - tree step; scan links over 15 um buffered
     - 36
     - 6,820 hold
     - -48.3 at the tree step
     - -3.79 at the tree step
     - +14.8 ps (tree step)
     - not run
     - not run
     - not counted
   * - tree_r6
     - f2198d7, from clock_cause_r1's placement
     - tree step; SRAM taps up to the fourth net above the leaf (reverted in 8e5c38b)
     - 36
     - 7,183 hold
     - -32.5 at the tree step
     - -1.72 at the tree step
     - +14.8 ps (tree step)
     - not run
     - not run
     - not counted
   * - tree_r5
     - e94887e, from clock_cause_r1's placement
     - tree step, route, finish; scan output links buffered (the chain fault of tree_r2 still in it)
     - 36
     - 6,815 hold
     - -71.3 (routed, flow's two-corner report); -33.8 at the tree step
     - -15.16 (routed, two corners); -1.35 at the tree step
     - -30.7 ps (routed, two corners)
     - 0
     - 0
     - not counted
   * - tree_r7
     - d25bd58, from clock_cause_r1's placement
     - tree step, route, finish; the relink keeps its port buffers and checks every chain; scan shift passes
     - 36
     - 113,959 routed, 6,816 hold
     - -70.7 (routed, SS, one corner); -33.6 at the tree step
     - -13.20
     - -15.2 ps at FF, 50 endpoints (routed)
     - 0
     - 0
     - not counted
   * - signoff_r7
     - 390ece5 (70a486f and afafcad followed), tree_r7's base
     - three 960 MHz ECO rounds, 1.0 GHz round, views, both sign-offs with ``--record``: SIGNOFF FAIL at
       960 MHz (port register skew 68.1 ps, data SRAM 13's chip enable register) and at 1.0 GHz (the same,
       and hold -0.92 ps at FF on axi_rdata[231]); own checks pass; runs/signoff.csv not renewed
     - 36
     - 114,173 standard cells, 6,970 named hold
     - +12.58 (960 MHz) and +5.47 (1.0 GHz), sign-off, SS
     - 0
     - +1.52 ps and -0.92 ps at FF (sign-off); 208, 6 and 0 cells added in the 960 MHz rounds
     - 0
     - 0 in each round's router; sign-off's drc, lvs and routing pass
     - 52.29%
   * - signoff_r8
     - c6b408a (mended RTL 5a0e20f, stand-alone SDC a18ff84), new build folder from synthesis
     - base, three 960 MHz ECO rounds, views, 960 MHz sign-off with ``--record``: SIGNOFF FAIL on electrical
       alone (six clock buffer inputs on clock gate net _097350_, 326.2 ps against 320 at SS); 1.0 GHz half
       not ended at the last commit; runs/signoff.csv not renewed
     - 36
     - 103,402 after synthesis, 114,492 placed
     - +7.89 (960 MHz), sign-off, SS
     - 0
     - +4.00 ps at FF (sign-off); 93, 25 and 3 cells added in the 960 MHz rounds
     - 0
     - 0 in each round's router; sign-off's drc, lvs and routing pass
     - 52.16%
   * - signoff_r9
     - d08252b (signoff_r8's base and first two rounds, c6b408a; clock buffer input pass d6f360f, 0f5c4f7,
       d08252b)
     - clock buffer input pass, last 960 MHz round, 1.0 GHz round, views, both sign-offs with ``--record``:
       SIGNOFF PASS at 960 MHz (28 checks) and at 1.0 GHz (29 checks passed); runs/signoff.csv renewed
     - 36
     - 103,402 after synthesis, 114,511 placed
     - +8.18 (960 MHz), +3.59 (1.0 GHz), sign-off, SS
     - 0
     - +3.67 ps at FF at 960 MHz, +3.25 ps at 1.0 GHz (sign-off); 4 cells in the pass, 18 in the last round
     - 0
     - 0 in each router; sign-off's drc, lvs and routing pass
     - 52.17%
