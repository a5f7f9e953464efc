hold_route_r1: the tree step's hold change through route and the 960 MHz ECO
=============================================================================

hold_tree_r1 changed the tree step (flow/post_cts.tcl, 8f530eb): data SRAM clock taps from their input
registers' branches within 40 um, and the hold repair run to its margin. It measured the change at the tree
step only. This run takes it on through route, finish and the 960 MHz ECO rounds, to see whether the routed
base still needs the 1,400 hold cells that every earlier build's first ECO round added.

How it was run
--------------

``make eco`` at 3495d0e (main after the merge of hold_tree_r1) in a clone of its own, with a build folder
that held only the synthesis, floorplan and placement results of release_1_0 and their stage digests. Those
three stages' inputs are the same at 3495d0e as at f779130, so flow/stage.sh found them current and began
at the tree step. Threads as pinned (12). The tree step and route ran beside the 1.0 GHz half of
release_1_0 (00:37 to 01:22), so their wall times are longer than alone.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - release_1_0 (f779130)
   * - cts
     - 906 s
     - 717 s
   * - route
     - 1,736 s
     - 1,563 s
   * - finish
     - 592 s
     - 581 s
   * - eco1
     - 1,664 s
     - 1,809 s

Tree step
---------

Every data SRAM's clock buffer now stands 20 to 40 um from its SRAM (``SRAM data_sram[14].u_sram.memory:
sram_clock_buffer_5 on clknet_leaf_7_assembler_clk, 24.1 um from the SRAM``); in release_1_0 they stood
76 to 229 um away. The step's closing reports, as in hold_tree_r1's replay::

   [INFO RSZ-0032] Inserted 2039 hold buffers.
   [INFO RSZ-0032] Inserted 649 hold buffers.
   worst slack max -26.8
   worst slack min 8.8
   tns max -1605.9
   tns min 0.0

Routed base
-----------

.. list-table::
   :header-rows: 1

   * - figure (flow's final report of the base)
     - release_1_0
     - this run
   * - setup WNS / TNS
     - -68.3 ps / -8.20 ns
     - -61.7 ps / -10.04 ns
   * - hold WNS / TNS
     - -84.4 ps / -23.5 ns
     - -23.3 ps / -0.60 ns
   * - instances but fill
     - 134,542
     - 129,110
   * - global route overflow
     - 0
     - 0 (M2 45.5%, M3 39.6%, M4 35.8%)
   * - detailed route
     - 0 violations
     - 0 violations (30,458, 3,507, 2,089, 23, 6, 6, 0)

First ECO round
---------------

The round's own reading (parasitics, constraints, parasitics, two corners)::

   before slow: setup -61.70664004444362 tns -10351.847420661337, hold -6.318334769539817 tns -7.0288775081391055
   before fast: setup 195.36117246490764 tns 0.0, hold -11.063122684415202 tns -329.8813457811308
   repaired slow: setup -2.8717028869701884 tns -13.896106543246873, hold 5.039024773152379 tns 0.0
   repaired fast: setup 178.25613278961316 tns 0.0, hold 0.5257738709877472 tns 0.0
   ECO cells: 315 added, 769 resized (699 threshold swaps in place, wires kept), 2 moved, 0 removed
   ECO added HB4xp67_ASAP7_75t_R: 278
   ECO nets rerouted: 763

Against release_1_0's first round: hold at FF before the round -11.1 ps against -84.4 ps, 315 cells added
against 1,423, 278 HB4 against 1,379, 763 nets rerouted against 2,906. The round resized more cells (769
against 520), since the base's setup TNS is worse. Its detailed route went 4,896, 211, 124, 0 with no
DRT-1231 stop. After the round the flow's report reads setup -8.4 ps and hold -7.0 ps, which the second
round takes up.

Second and third rounds
-----------------------

- eco2 (1,853 s): from setup -8.43 ps at SS and hold -7.01 ps at FF, 16 cells added, 553 resized (542
  threshold swaps), 61 nets rerouted; the route went 2,333, 66, 29, 1, 1, 0. Its swaps found nothing to do.
  Flow's report after it: setup +13.0 ps, hold +0.8 ps.
- eco (1,670 s): setup +13.05 ps at SS, hold +0.84 ps at FF in its view, under the 5 ps hold margin. The
  hold repair left its one endpoint (``u_fill.beat_data_q[202]$_DFFE_PP_/D``) at +0.84 ps with RSZ-0064 and
  added nothing; no swap, no cell added, the route (after the scan pin wire cleanup) 116, 3, 0.

Over the three rounds this base took 331 added cells (release_1_0: 1,442), 1,322 resized (release_1_0:
841) and 2 moved. The ECO took 1 h 26 min (release_1_0: 1 h 33 min).

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` started at 02:58 in the same build folder. The 1.0 GHz round on
this base made 2,652 threshold swaps (from WNS -27.3 ps, TNS -2.96 ns, 466 endpoints at 1.0 ns), but the
same endpoint's +0.84 ps hold at FF was under the round's 1 ps margin, so the round called the hold repair,
which added nothing (RSZ-0064) but had started the incremental global route, and the round then ran a
detailed route of the whole design. That detailed route grew to 26.9 GB and the kernel's OOM killer
stopped it at about 03:15, beside the 960 MHz sign-off (make reported Error 137). The 1.0 GHz checks then
failed for want of a database, and the round started again inside the same make.

960 MHz sign-off of this base, ``signoff run signoff/edisto_rfe.toml -j 7 --record`` at d3039d1 (whose
sign-off inputs are those of 3495d0e), 03:00:59 to 03:27:48::

   SIGNOFF PASS edisto_rfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release_1_0 (960 MHz)
     - this base
   * - setup at SS
     - +5.37 ps
     - +13.05 ps
   * - hold at FF / SS / TT
     - +2.97 / +10.1 / +8.4 ps
     - +2.57 / +5.13 / +3.91 ps
   * - port register skew (limit 52.08)
     - 46.4 ps
     - 39.9 ps
   * - clock pin slew
     - 48.5 ps
     - 48.7 ps
   * - static IR drop
     - 1.46%
     - 1.46%
   * - placed standard cells
     - 129,087
     - 122,544
   * - power (workload)
     - 150.6 mW
     - 150.4 mW

The record check is not applicable in a run with ``--record``, which wrote this base's figures into the
build's runs/signoff.csv.

``make checks`` on this base inside the same ``make signoff``: "checks: all 6 passed" (idle power 6.95%, scan
shift "17 chains, 19544 scan flops, 1670 shift cycles", the four-state reset on the RTL and the netlist,
targets). Its clock report at SS (late side, ps), against release_1_0's::

   release_1_0  core_clk   registers  late    19466   433.8   556.8   649.4   215.6
                core_clk   srams      late       24   525.9   574.2   669.9   144.0
   this base    core_clk   registers  late    19466   436.8   564.0   634.4   197.6
                core_clk   srams      late       24   476.4   516.1   561.7    85.3

The SRAMs, clocked 17 ps after the registers' mean in the release, are now clocked 48 ps before it, and
their spread fell from 144 to 85 ps. The 1.0 GHz round ran again to its end (03:41:33): 2,652 threshold
swaps from WNS -27.3 ps, TNS -2.96 ns, 466 endpoints, to +5.1 ps at SS and +0.8 ps hold at FF in its view,
0 added, moved or resized, 0 nets rerouted, no net without wires, SLVT 0% (LVT 15,337).

``make signoff`` itself ended with an error, since its 1.0 GHz half had failed once. The 1.0 GHz sign-off and
checks then ran as their own make targets in the same build folder, each stage found current but these two:

- ``make eco1g0-signoff SIGNOFF_RECORD=--record`` (03:41 to 04:06)::

     SIGNOFF PASS edisto_rfe_1g0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  setup +6.86 ps at SS, hold +1.40 ps at FF (+5.13 SS, +3.91 TT), port register skew 39.9 ps against 50.0,
  clock pin slew 48.7 ps, IR 1.50%, 122,544 cells, 2,652 threshold swaps and nothing added or moved.
- ``make eco1g0-checks``: "1.0 GHz checks: all 6 passed" (check_eco: 0 added or moved of 3,110 allowed,
  2,652 swapped, macros and grid unchanged; targets; reset on the netlist; scan shift; idle power 6.94%;
  clock report).

runs/signoff.csv now holds this base's figures from the two ``--record`` runs, since main builds it. Both
revisions of this base sign off, but not from one uninterrupted ``make signoff`` nor from a clean checkout,
so it is no release: release 1.0 (f779130) stays the released design until a ``make release`` of a commit
with this change passes.
