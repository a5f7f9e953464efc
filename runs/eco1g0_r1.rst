eco1g0_r1: the 1.0 GHz revision, round 1 on signoff_r6's 960 MHz database
=========================================================================

Round 1 of the 1.0 GHz ECO (eco/round_1.tcl, make stage eco1g0-round-1) on a copy of the final 960 MHz
database of signoff_r6 and that database's own extraction, which equals sign-off's SPEF but for the date
line. It ran twice at 8 threads. The first run, inside signoff_r6's ``make signoff`` beside the 960 MHz
sign-off (17:48 to 18:16, 1,706 s), left nets without wires (below). The second ran at b087915 from 18:48,
through ``make signoff-1g0 SIGNOFF_RECORD=--record``.

In the second run threshold swaps alone closed setup, so the round added, moved and resized no cell and rerouted no net: the
wires, the extraction, the clock tree, the grid and the fill of the base stand as they were, and only the
threshold implant of 2,428 cells changed.

What the round did
------------------

- Before, in the round's session (both corners loaded, parasitics read before the constraints), at 1.0 ns::

     eco_before setup slow core_clk     wns    -32.2 tns    -5446.4 failing 537
     eco_before hold slow wns     10.9 tns        0.0
     eco_before hold fast wns      3.3 tns        0.0
     before cells 129087 RVT 116779 LVT 12308 SLVT 0 (0.00%)

- Threshold pass 1 took the cells on the worst path to each endpoint under the 5 ps margin, RVT to LVT. No
  SLVT was needed, so sizing and buffering had nothing to do::

     Threshold pass 1: 3751 cells on failing paths, 2433 RVT to LVT, 0 LVT to SLVT, setup 5.120126565425313 tns 0.0

- Hold, with a margin of 1 ps since no cell was added or resized (ECO_SWAP_HOLD_MARGIN, which covers the
  two-corner reading, eco_timing_r1): seven of those swaps lay on hold paths under the margin
  (``u_fill.stage_place[1].data_q[49]`` D and its neighbours) and went back to RVT, where setup kept its
  margin. No hold repair was then needed in either mode::

     Hold by threshold, edisto_rfe_func.sdc: 7 cells back to their threshold before, hold 1.2240764006916343
     Hold by threshold, edisto_rfe_shift.sdc: 0 cells back to their threshold before, hold 5.9663940693273565
     eco_repaired setup slow core_clk     wns      5.1 tns        0.0 failing 0
     eco_repaired hold slow wns     10.9 tns        0.0
     eco_repaired hold fast wns      1.2 tns        0.0

- Changes against the 3% bound (3,110 cells, 3% of the frozen netlist's 103,675 standard cells, the smaller
  of that and the start's 129,087)::

     Round cells: 0 added, 0 moved, 0 resized, 2426 threshold swaps, 0 removed, of 129087 standard cells
     Round added or moved: 0, 0.00% of the start's standard cells (limit 3110)
     Round nets rerouted: 0
     Round nets without wires: 0
     repaired cells 129087 RVT 114353 LVT 14734 SLVT 0 (0.00%)

  The count leaves out taps, fill and decap.

Before and after
----------------

Before is the 960 MHz database timed at 1.0 ns in the round's session, with signoff_r6's figures where
sign-off measured them; after is the 1.0 GHz sign-off and own checks.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup at SS, WNS
     - -32.2 ps, 537 endpoints (round's session)
     - +4.30 ps (sign-off)
   * - setup at SS, TNS
     - -5.45 ns (round's session)
     - 0
   * - hold at FF
     - +3.3 ps (round's session)
     - +1.22 ps (sign-off; +10.7 at SS, +8.4 at TT)
   * - cells added, moved, resized
     - 
     - 0, 0, 0 of 3,110 allowed
   * - threshold swaps
     - 
     - 2,426 RVT to LVT
   * - SLVT share
     - 0%
     - 0% (LVT 12,308 to 14,734 of 129,087 cells)
   * - idle power
     - 6.92% at 960 MHz (signoff_r6)
     - 6.91% (2.09 of 30.23 mW at 1.0 GHz)
   * - IR drop
     - 1.46% (signoff_r6)
     - 1.50% (10.5 mV)
   * - power at TT on the workload
     - 150.6 mW at 960 MHz
     - 154.6 mW

Sign-off
--------

``signoff run signoff/edisto_rfe_1g0.toml -j 8 --record`` from 19:15 to 19:49 (2,076 s), through
``make signoff-1g0`` at b087915::

   PASS  lock, design, size, structure, bench, coverage, placement, grid, crossings, equiv, frozen, lvs
   PASS  corners      11 of 11 items passed
   PASS  parasitics, slack, electrical, power, gatesim, ir, routing, drc, mutants, clocks, exceptions,
         constrained, sdc, rtl, goals
   SIGNOFF PASS edisto_rfe_1g0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Own checks (``make eco1g0-checks``, "1.0 GHz checks: all 6 passed")::

   cells_added 0, cells_moved 0, cells_resized 0, cells_swapped 2426, cells_added_or_moved_limit 3110
   PASS eco_cells, eco_macros, eco_grid
   PASS outline, utilization, slvt (slvt_share_pct 0.00), pins
   RESET_X PASS (final netlist, eco1g0_r1/6_final.odb)
   SCAN SHIFT PASS: 17 chains, 19544 scan flops, 1670 shift cycles
   idle_mw 2.0901, load_mw 30.2285, idle_share_pct 6.91
   Clock latency at the slow corner: core_clk registers late 19466, mean 556.8 ps, spread 215.6
   Clock latency at the fast corner: core_clk registers late 19466, mean 325.6 ps, spread 157.9

The hand-off views (``make eco1g0-handoff``, 189 s) are under build/handoff_1g0. The round ran its repairs in
a two-corner session; the database read one corner a session gives sign-off's figures exactly
(eco_timing_r1). The layout is that of signoff_r6 (runs/images/signoff_r6.png), since no cell moved and no
wire changed.

The first run
-------------

The first run (0be9dbb's script) had started the incremental global route before the threshold passes, as
the 960 MHz rounds do, and skipped the detailed route because no net had changed its pins. Its round ended
with 2,428 swaps and "Round nets rerouted: 0", but its database had 6,042 signal nets without wires, against
none in the start database (counted with the count that eco/open_nets.tcl now makes), among them the clock
net ``clknet_leaf_204_lookup_clk_regs``: the nets of the swapped cells. Of the round's steps only the
incremental global route acts on wires, so its end is taken to have removed them; the 960 MHz rounds always
route in detail after it, which hides this. Its extraction held 123,566 nets against 129,608. Sign-off,
stopped once this was found, had already read the timing of that database::

   data_sram[15].u_sram.memory wd_in[63]   hold at FF   -34.8 ps (VIOLATED)
   axi_rdata[43] input path                setup at SS   -9.0 ps (VIOLATED)

d47c13f starts the incremental global route only ahead of a repair that may add or resize cells, routes in
detail whenever it started, and makes the round fail on any net left without wires. The bad input
tests/cases/eco_open_nets.tcl, run on a copy of the first run's database, fails with "6042 nets are left
without wires" (exit status 1) and passes on the 960 MHz final database (0). b087915 raised the hold margin
of a round of swaps alone from 0 to 1 ps, after eco_timing_r1 showed the two-corner session reading hold
up to 0.73 ps better than sign-off.
