signoff_r7: both revisions on tree_r7's base, with runs/signoff.csv renewed
============================================================================

The 960 MHz ECO rounds, the 1.0 GHz round, both sets of hand-off views, both sign-offs with ``--record`` and
both sets of own checks, on the routed base of tree_r7 (runs/tree_r5.rst), which rebuilds the clock tree
step to the plan. This is the run whose two ``--record`` sign-offs renew runs/signoff.csv for release 1.2.
It is not the release run: release 1.2 is ``make release`` from a clean checkout of the commit that
carries this record, with an empty build folder.

How it was run
--------------

- A fresh clone of main at 390ece5, with ``build`` linked to tree_r7's build folder. The stages from
  synthesis to the finished base and the first 960 MHz round came from that folder, and ``make -n signoff``
  of 390ece5 found each of them current by its digest (their inputs are those of 390ece5: tree_r7's
  flow at d25bd58, and flow/eco.tcl of 1d8fb5f, with which the first round ran to its end in 1,691 s).
- eco2 first started at 02:54 beside a rebuild of release 1.1's ECO rounds in another build folder; at
  03:15 the two rounds' whole-design detailed routes (27 GB each) met, and the OOM killer stopped eco2's
  OpenROAD. The release 1.1 rebuild was stopped and not taken up again, and eco2 ran again from its start.
  Nothing else heavy ran beside this run after that.
- The chain then was: ``make eco``; ``make handoff`` beside ``make eco1g0`` (the 1.0 GHz round); then
  ``make signoff SIGNOFF_RECORD=--record``, which found the round and the views current and ran the two
  sign-offs (taking turns on the lock), the own checks of both revisions and the 1.0 GHz views. The round
  ran before the sign-offs, not beside them as in ``make signoff``, so that a whole-design detailed route
  of the round could not meet a sign-off in memory; this round rerouted nothing (below), so ``make
  release`` can keep the side-by-side order.
- Thread counts as pinned: 12 for the ECO rounds, 8 for the 1.0 GHz round and its sign-off, 7 for the
  960 MHz sign-off.

Wall time by stage, from the lines that flow/stage.sh prints (the base's stages ran in tree_r7, whose record
gives them):

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
   * - eco1 (at 1d8fb5f's flow/eco.tcl, in tree_r7's clone)
     - 01:56
     - 1,691 s
   * - eco2 (second start)
     - 03:50
     - 2,072 s
   * - eco (last swaps, supply connection, GDS)
     - 04:26
     - 2,126 s
   * - 960 MHz hand-off views
     - 04:28
     - 144 s
   * - 1.0 GHz round 1
     - 04:44
     - 1,106 s
   * - 1.0 GHz sign-off (``--record``), which took the lock first
     - 05:13
     - about 29 min
   * - 1.0 GHz own checks and views
     - 05:37
     - views 175 s
   * - 960 MHz sign-off (``--record``), after the lock
     - 05:45
     - about 31 min
   * - 960 MHz own checks
     - 06:08
     - about 23 min; ``make signoff`` ended with status 2, since both sign-offs failed

Result
------

**Neither revision is signed off.** ``signoff run signoff/edisto_rfe.toml -j 7 --record``::

   PASS  slack        42 of 42 items passed, 444 s
   FAIL  clocks       13 of 16 items passed, 1623 s
   SIGNOFF FAIL edisto_rfe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/edisto_rfe_1g0.toml -j 8 --record``::

   FAIL  slack        40 of 42 items passed, 490 s
   FAIL  clocks       13 of 16 items passed, 1740 s
   SIGNOFF FAIL edisto_rfe_1g0 (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed in both (lock, design, coverage, bench, size, placement, structure, grid, crossings,
equiv, macros, parasitics, electrical, corners, lvs, power, ir, routing, gatesim, rtl, drc, mutants,
exceptions, constrained, sdc, goals; frozen in the 1.0 GHz run). The two ``--record`` runs rewrote
runs/signoff.csv in the run's clone; that file is not committed, since its figures are those of failing runs,
and runs/signoff.csv stays release 1.1's.

The failures, from the reports:

- ``port_skew/func/{SS,TT,FF}/core_clk``, both revisions: "0.068077 ns (at most 0.05),
  data_sram[13].u_sram.chip_enable$_SDFF_PP0_/CLK at 0.5871, mean 0.519; 1 of 673 port registers over" at
  SS (0.065 at TT, 0.062 at FF; the 960 MHz limit is 0.05208). The register reaches the SRAM's chip enable and
  is reached from a data port; it sits at the south edge on the assembler gate's leaf 23 with SRAM 13's and
  15's write and chip enable registers, behind the builder's nine delay buffers (delaybuf_63 to 71, 170 ps)
  and a 270 um wire through a BUFx24 and a BUFx12f repeater (133 ps), the latest leaf of that gate (631.2 ps
  at SS with the late derate, in a one-corner session on this database). The ECO's port register step
  buffered early registers only. Fixed in 70a486f (below), not yet signed off.
- ``hold/func/FF`` at 1.0 GHz: "-0.000924 ns (at least 0), axi_rdata[231] to
  u_fill.beat_data_q[231]$_DFFE_PP_/D; 1 of 40837 endpoints miss". The 960 MHz sign-off reads +1.52 ps on
  the same path. The two reports differ only in the launch: each sign-off session refers the AXI inputs'
  delays to the register nearest the mean at its corner, u_rob.entry[9].error_q at 960 MHz (283.2 ps at FF on
  the early path) and u_fill.slot_rows_q[5][79] at 1.0 GHz (280.8 ps), so the input arrives 2.4 ps earlier.
  The round's two-corner view read the endpoint at +0.80 ps, under its 1 ps margin, and its hold repair
  stopped there (RSZ-0064) although the path has 131.7 ps of setup at SS at 1.0 GHz (one-corner session).
  Fixed in afafcad (below), not yet signed off.

Figures from the reports, against release 1.1's (runs/release_1_1.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - 960 MHz
     - 1.0 GHz
     - release 1.1 (960 MHz / 1.0 GHz)
   * - setup at SS
     - +12.58 ps
     - +5.47 ps
     - +13.05 / +6.86 ps
   * - hold at FF
     - +1.52 ps
     - -0.92 ps
     - +2.57 / +1.40 ps
   * - port register skew at SS
     - 68.1 ps (limit 52.08)
     - 68.1 ps (limit 50.0)
     - 39.9 / 39.9 ps
   * - clock pin slew at TT
     - 50.0 ps
     - 50.0 ps
     - 48.7 / 48.7 ps
   * - static IR drop
     - 1.46%
     - 1.50%
     - 1.46% / 1.50%
   * - power (workload), total
     - 150.65 mW
     - 154.59 mW
     - 150.41 / 154.34 mW
   * - of it clock network (sign-off's split)
     - 13.07 mW
     - 13.62 mW
     - not kept
   * - of it leakage
     - 3.14 mW
     - 3.14 mW
     - not kept
   * - placed standard cells
     - 114,173
     - 114,173
     - 122,544
   * - standard-cell area
     - 16,649.5 um2
     - 16,649.5 um2
     - 17,237.9 um2
   * - placed utilization (make checks)
     - 52.29%
     - 52.29%
     - 53.4%
   * - ECO cells
     - 214 added, 736 resized, 1 moved over the three rounds
     - 2,673 threshold swaps, no cell added or moved, no net rerouted
     - 331 added over the rounds / 2,652 swaps

Own checks and power by group
-----------------------------

``make checks``: "checks: all 6 passed" (utilization 52.29%, 12,615 LVT and 0 SLVT cells, the four-state
reset on the RTL and the final netlist, scan shift "17 chains, 19544 scan flops, 1670 shift cycles", idle
power 6.91% (2.01 of 29.01 mW), clock report). ``make eco1g0-checks``: "1.0 GHz checks: all 6 passed" (idle
power 6.91%, 2.09 of 30.26 mW). These pass on databases that sign-off does not pass.

Standard-cell power by group at TT on the workload's load window (scripts/idle_power.sh for the activity,
then scripts/power_groups.tcl, on each final database with its SPEF), against release 1.1's routed base
(clock_cause_r1; release 1.1's final databases were not rebuilt, since their rebuild was the run that met
eco2 in memory):

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 960 MHz
     - 1.0 GHz
     - release 1.1's routed base
   * - clock buffers and inverters
     - 12.97 (3,558 cells)
     - 13.52
     - 12.65 (3,404 cells)
   * - registers
     - 11.91
     - 12.43
     - 11.91
   * - hold cells
     - 0.06 (6,970 cells)
     - 0.06
     - 0.16 (15,620 cells)
   * - clock gates
     - 0.10
     - 0.10
     - 0.10
   * - other standard cells
     - 3.97
     - 4.15
     - 3.90
   * - all standard cells
     - 29.01
     - 30.26
     - 28.71 (final: 28.78 and 30.02 in release 1.1's own checks)
   * - standard-cell leakage
     - 0.045
     - 0.048
     - 0.043

The clock network costs 0.32 mW more than release 1.1's at 960 MHz, the hold cells 0.10 mW less: standard-cell
power is 0.23 mW (0.8%) higher, and power is not recovered. Area is: 8,371 fewer standard cells (6.8%) and
588 um2 less standard-cell area (3.4%).

Clock report of the 960 MHz revision (late side, with the 5% late derate, ps), against release 1.1's::

   release 1.2 candidate (signoff_r7)            release 1.1 (release_1_1)
   SS  registers  19466  508.9  561.7  631.2  122.2    436.8  564.0  634.4  197.6
       srams         24  483.2  525.0  578.8   95.7    476.4  516.1  561.7   85.3
   FF  registers  19466  300.6  328.6  393.1   92.5    255.3  331.4  396.8  141.5
       srams         24  288.2  313.4  342.7   54.5    285.9  313.9  339.1   53.1
   TT  registers  19466  377.9  410.7  478.2  100.3    (not read)
       register clock pin slew at TT: mean 16.8, max 50.0; SRAM clock pin slew at TT: 18.1 to 19.5

The spread at SS falls from 197.6 to 122.2 ps and at FF from 141.5 to 92.5 ps; the mean stays at 561.7 ps
against the plan's 500; the SRAMs' lead over the registers' mean is 36.7 ps at SS against release 1.1's
47.9 (the clock report counts all 24 SRAMs against all registers; tree_r7's reading against the data SRAMs'
own input registers was 70.5 ps). The port register that failed is the tree's latest leaf.

ECO rounds
----------

From the rounds' own lines (two-corner sessions):

.. list-table::
   :header-rows: 1

   * - round
     - before: setup WNS / TNS at SS
     - before: hold at FF
     - after (round's view)
     - cells
   * - eco1
     - -59.6 ps / -7.91 ns
     - -15.2 ps (SS -17.3)
     - setup +0.16 ps, hold +0.07 ps at FF
     - 208 added, 601 resized (558 threshold swaps), 1 moved; 473 nets rerouted
   * - eco2
     - -8.53 ps / -0.05 ns
     - +0.78 ps
     - setup +15.05 ps, hold +0.78 ps
     - 6 added, 135 resized (128 threshold swaps); 34 nets rerouted
   * - eco
     - +12.96 ps / 0
     - +0.78 ps
     - unchanged
     - none; 0 nets rerouted
   * - 1.0 GHz round 1
     - -27.4 ps / -4.14 ns, 513 endpoints (at 1.0 ns)
     - +0.80 ps
     - setup +5.47 ps, hold +0.80 ps at FF
     - 2,673 threshold swaps (2,680 RVT to LVT, 7 taken back for hold), 0 added, 0 moved, 0 of 3,110
       allowed; SLVT 0 (LVT 12,615 before)

::

   ECO cells: 208 added, 601 resized (558 threshold swaps in place, wires kept), 1 moved, 0 removed
   ECO cells: 6 added, 135 resized (128 threshold swaps in place, wires kept), 0 moved, 0 removed
   ECO cells: 0 added, 0 resized (0 threshold swaps in place, wires kept), 0 moved, 0 removed
   eco_before setup slow core_clk     wns    -27.4 tns    -4142.9 failing 513
   Threshold pass 1: 3955 cells on failing paths, 2680 RVT to LVT, 0 LVT to SLVT, setup 5.470401931094181 tns 0.0
       final |       0 |       0 |            0 |    +0.0% |   0.799 |   0.000 | u_fill.beat_data_q[231]$_DFFE_PP_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Round cells: 0 added, 0 moved, 0 resized, 2673 threshold swaps, 0 removed, of 114173 standard cells

The last 960 MHz round changed nothing but still ran a whole-design detailed route (767 s); the 1.0 GHz
round's "routing kept" rule has no twin there. Not changed.

Fixes that followed
-------------------

- 70a486f, d12d3e2 and 3140220, flow/eco.tcl and flow/eco_electrical.tcl: a port register more than 40 ps
  after the mean (ECO_PORT_LATE; any loaded corner) moves to a leaf net of its own clock gate and inversion
  whose registers lie within 30 ps of the mean at every loaded corner, the nearest whose setup pays for it:
  the D pin's slack must cover the clock's shift and 0.5 ps for each um of the move (the tree's own
  repeated wire to SRAM 13's registers cost 133 ps over 270 um), and the outputs' slack the move. The
  register is legalized and rerouted with the round's moved cells, and one that no leaf takes is left with a
  line. The first form (70a486f: bound 35 ps, no setup rule) ran as fix1: its first round also moved the fill
  unit's two AXI response registers, 35.1 ps late behind a slew buffer of that round, 124 um from their port
  paths, and setup at SS fell to -121.6 ps on u_fill.beat_resp_q[1], so fix1 was stopped there. The last form
  runs as fix2; its first round moved SRAM 13's, 3's and 7's chip enable registers 161.0, 36.0 and 87.8 um,
  and read the latest port register at +35.8 ps.
- afafcad, eco/round_1.tcl and eco/eco.mk: the 1.0 GHz round's swaps-only hold margin goes from 1 to 3 ps
  (this round's view read 1.72 ps better than sign-off at FF), each register pin that the hold repair leaves
  under the margin with at least 100 ps of setup gets one HB1xp67 by insert_buffer -load_pins (a delay cell
  that leaves setup under the round's margin stops the round), and the round runs under the sign-off lock,
  since a round that adds a cell ends in a whole-design detailed route. In a one-corner session at FF on
  this run's 1.0 GHz database, the step gave u_fill.beat_data_q[231] D +35.95 ps and put HB1 on eight pins
  under 3 ps.

Both run as fix2 from this run's base, in a fresh clone of main at 3140220 over a copy of this run's build
folder (the base and the stages before eco1 current by digest). What fix2 had read when this record was
written, from the rounds' own lines and the flow's final report of each round (two corners; the flow leaves
``scan_en`` free, so it times scan inputs at the functional period, which sign-off does not):

- eco1 (2,251 s): three chip enable registers moved (above), latest port register +35.8 ps; repaired setup
  +0.16 ps and hold +0.07 ps at FF in its view; 209 added, 603 resized (560 threshold swaps), 4 moved, 491
  nets rerouted. Routed: setup -115.4 ps on data_sram[13].u_sram.chip_enable's SI, whose scan link from its
  chain neighbour at the south edge is now 161 um long, and hold -0.15 ps on u_fill.beat_data_q[231] D.
- eco2 (2,091 s): 10 added, 147 resized (138 threshold swaps), 44 nets rerouted. Routed: setup +0.99 ps on
  u_lock.entry[1].count_q[4] D (signoff_r7's eco2: +13.0 ps), hold +0.67 ps at FF.
- eco (1,766 s): nothing changed; repaired setup +3.62 ps in its view.
- 960 MHz sign-off (``signoff run signoff/edisto_rfe.toml -j 7 --record``, from 08:12)::

     PASS  slack        42 of 42 items passed, 397 s
     PASS  clocks       16 of 16 items passed, 1239 s
     SIGNOFF PASS edisto_rfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  Setup +3.62 ps at SS (ret_line[22] to u_lock.entry[1].count_q[3] D), hold +1.20 ps at FF (axi_rdata[231]
  to u_fill.beat_data_q[231] D), port register skew 35.8 ps (limit 52.08; "0 of 673 port registers over"),
  clock pin slew 49.5 ps, IR drop 1.46%, power 150.66 mW, 114,178 placed cells, 52.29% utilization. The
  port window is mended; setup falls 8.96 ps under signoff_r7's and 9.43 ps under release 1.1's +13.05 ps,
  and hold 1.37 ps under release 1.1's +2.57 ps. Those stay open. Its own checks had started.
- The 1.0 GHz round, its sign-off, checks and views had not ended. runs/signoff.csv is not renewed from the
  960 MHz half alone.

The move cost the 960 MHz setup margin: the lock counter paths, release 1.1's critical family, end at
+3.62 ps where signoff_r7 read +12.58 ps; the cause (the first round's repair taking another course after
the three moves) is not traced.

The layout picture is runs/images/signoff_r7.png (``make picture`` of the 960 MHz final database).
