release_1_1: both revisions from a clean checkout of c94f425
=============================================================

Release 1.1 of Edisto-RFE is commit c94f425. ``make release`` ran once, in one piece, in a fresh clone of
that commit with nothing changed in it (``git status`` empty before and after) and ``build`` linked to an
empty folder. It built the base, the three 960 MHz ECO rounds, the 1.0 GHz round, both sets of hand-off
views, both sign-offs and both sets of own checks, from 07:58:25 to 12:26:04: **4 h 28 min**, against the
bound of six hours. No stage was kept from an earlier build and no stop cut the run. Both configurations end
in SIGNOFF PASS with the release bars applied.

A first ``make release`` of 6930947 (the same flow, without the mutant proof commits) ran from an empty
build folder from 04:22 the same day. Its 960 MHz half ended in SIGNOFF PASS with ``--release`` (29
passed) and "checks: all 6 passed"; a session stop then ended every run during its 1.0 GHz sign-off, and
when work resumed the build cache was gone, so nothing of it could be resumed. Its stage times are in
the table below for comparison. This release was then run again from the start, at the newest commit,
whose changes after 6930947 are the proof of mutant all#19 and its record (scripts/ and runs/ only; no
file that ``make release`` reads).

Against release 1.0 (f779130) the release has two changes of the flow and none of the RTL:

- The tree step clocks each data SRAM from its input registers' branch and runs the hold repair to its
  margin (flow/post_cts.tcl, 8f530eb; cause in runs/hold_tree_r1.rst). The 960 MHz ECO's first round now
  adds 315 cells instead of 1,423.
- A 1.0 GHz round whose repairs change no net keeps its routing (eco/round_1.tcl, 6930947). On this base
  the round's hold repair is called for one endpoint at +0.84 ps, under the round's 1 ps margin, and adds
  nothing (RSZ-0064). Before the change the round still ended the incremental global route and ran a
  detailed route of the whole design, which grew to 26.9 GB and was stopped by the OOM killer beside the
  960 MHz sign-off in hold_route_r1. The round now prints "no net changed; routing kept as it is", and its
  check that no net is left without wires still runs. Tried first on hold_route_r1's build folder at three
  threads: the round script took 6 min 22 s with a peak of 5.7 GB, and ``signoff run
  signoff/edisto_rfe_1g0.toml --only timing`` on its result read setup +6.86 ps and hold +1.40 ps, as
  before the change.

How it was run
--------------

- ``git clone`` of the project at c94f425 into a new folder, ``build`` linked to a new empty cache folder,
  then ``make release`` in the background with its output in a log. Every stage printed "no digest" and ran.
- Thread counts as pinned in the Makefiles: 12 for the flow and the 960 MHz ECO, 7 for the 960 MHz sign-off,
  8 for the 1.0 GHz round and its sign-off.
- Nothing else ran on the machine beside it but editing of documents. The CI dry run (README) ran after it,
  from 14:12 (1,112 s, "ci: 4 passed, 0 failed").
- Most stages took longer than in the first run of 6930947 and in release_1_0 (route 2,144 s against 1,389
  and 1,563 s) on this machine as it was after the stop, with the same thread counts and the same
  results: the routed base reads setup -61.7 ps, TNS -10,036.3 ps, hold -23.3 ps, TNS -602.5 ps, as in
  the first run and in hold_route_r1.

Wall time by stage, from the lines that flow/stage.sh prints, with the first run of 6930947 (cut by the
stop) and release_1_0 beside it:

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - wall time
     - first run of 6930947
     - release_1_0
   * - synth
     - 07:58
     - 184 s
     - 166 s
     - 173 s
   * - floorplan
     - 08:01
     - 50 s
     - 43 s
     - 44 s
   * - place-only
     - 08:02
     - 523 s
     - 395 s
     - 415 s
   * - cts
     - 08:11
     - 771 s
     - 687 s
     - 717 s
   * - route
     - 08:23
     - 2,144 s
     - 1,389 s
     - 1,563 s
   * - finish
     - 08:59
     - 703 s
     - 534 s
     - 581 s
   * - eco1
     - 09:11
     - 2,544 s
     - 1,674 s
     - 1,809 s
   * - eco2
     - 09:53
     - 2,044 s
     - 1,838 s
     - 1,888 s
   * - eco (last swaps, supply connection, GDS)
     - 10:27
     - 1,790 s
     - 1,745 s
     - 1,853 s
   * - 960 MHz hand-off views
     - 10:57
     - 154 s
     - 115 s
     - 120 s
   * - 960 MHz sign-off (``--release``)
     - 11:00
     - 2,255 s
     - 1,616 s
     - 1,643 s
   * - 960 MHz own checks
     - 11:38
     - about 20 min (ended about 11:58)
     - about 16 min
     - about 17 min
   * - 1.0 GHz round 1
     - 10:57
     - 1,551 s
     - 984 s
     - 1,022 s
   * - 1.0 GHz sign-off (``--release``)
     - 11:23
     - 2,736 s, of which 865 s waiting for the lock
     - not finished (stop)
     - 2,304 s, of which 746 s waiting for the lock
   * - 1.0 GHz own checks
     - 12:09
     - about 14 min (12:09 to 12:23)
     - not run
     - about 14 min
   * - 1.0 GHz hand-off views
     - 12:23
     - 139 s, ended 12:26:04
     - not run
     - 128 s

The base took 1 h 13 min (07:58:25 start of synthesis to 09:11:25), the 960 MHz ECO 1 h 46 min, and the two
revisions after it 1 h 28 min side by side; ``make release`` printed "EXIT 0" at 12:26:04.

Determinism
-----------

The base and the 960 MHz ECO repeat hold_route_r1 (3495d0e), which built the same tree step from
release_1_0's placement: the routed base reads setup -61.7 ps, TNS -10,036.3 ps, hold -23.3 ps, TNS
-602.5 ps in the flow's final report, the rounds print the same before and after figures and cell counts, and the 960 MHz sign-off gives the
same figures as hold_route_r1's ``--record`` run. The 1.0 GHz round makes the same 2,652 swaps; it now keeps
the routing that hold_route_r1's round had rebuilt in a whole-design detailed route, and sign-off reads the
same slacks.

ECO rounds
----------

From the rounds' own lines (two-corner sessions on the round's starting extraction; sign-off's one-corner
reading is below):

.. list-table::
   :header-rows: 1

   * - round
     - before: setup WNS / TNS at SS
     - before: hold at FF
     - after (round's view)
     - cells
   * - eco1
     - -61.7 ps / -10.35 ns
     - -11.1 ps (TNS -0.33 ns)
     - setup -2.87 ps SS, hold +0.53 ps FF
     - 315 added, 769 resized (699 threshold swaps), 2 moved; 763 nets rerouted
   * - eco2
     - -8.43 ps / -0.05 ns
     - -7.01 ps
     - setup +14.86 ps SS, hold +0.81 ps FF
     - 16 added, 553 resized (542 threshold swaps); 61 nets rerouted
   * - eco
     - +13.05 ps / 0
     - +0.84 ps
     - unchanged
     - 0 added, 0 resized, 0 moved; 0 nets rerouted
   * - 1.0 GHz round 1
     - -27.3 ps / -2.96 ns, 466 endpoints (at 1.0 ns)
     - +0.84 ps
     - setup +5.1 ps SS, hold +0.84 ps FF
     - 0 added, 0 moved, 0 resized, 2,652 threshold swaps (2,660 to LVT, 8 taken back for hold), 0 nets
       rerouted, 0 of 3,110 allowed; SLVT 0 (LVT 12,685 to 15,337)

::

   ECO cells: 315 added, 769 resized (699 threshold swaps in place, wires kept), 2 moved, 0 removed
   ECO cells: 16 added, 553 resized (542 threshold swaps in place, wires kept), 0 moved, 0 removed
   ECO cells: 0 added, 0 resized (0 threshold swaps in place, wires kept), 0 moved, 0 removed
   eco_before setup slow core_clk     wns    -27.3 tns    -2962.5 failing 466
   Threshold pass 1: 3910 cells on failing paths, 2660 RVT to LVT, 0 LVT to SLVT, setup 5.098588238661522 tns 0.0
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Round cells: 0 added, 0 moved, 0 resized, 2652 threshold swaps, 0 removed, of 122544 standard cells
   Round added or moved: 0, 0.00% of the start's standard cells (limit 3110)
   Round routing: the incremental route started, but no net changed; routing kept as it is
   Round nets without wires: 0

Over the three 960 MHz rounds 331 cells were added (release_1_0: 1,442).

Sign-off
--------

``flock build/signoff.lock signoff run signoff/edisto_rfe.toml -j 7 --release``::

   PASS  mutants      2 of 2 items passed, 2235 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS edisto_rfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``flock build/signoff.lock signoff run signoff/edisto_rfe_1g0.toml -j 8 --release``::

   PASS  equiv        6 of 6 items passed, 340 s
   PASS  frozen       6 of 6 items passed, 489 s
   PASS  mutants      2 of 2 items passed, 1848 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS edisto_rfe_1g0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``"release": true`` and an empty list of checks not run. The record check compares each
run's main figures with runs/signoff.csv, which hold_route_r1's two ``--record`` runs wrote, and passed;
neither run wrote it. Main figures from the reports:

.. list-table::
   :header-rows: 1

   * - figure
     - 960 MHz
     - 1.0 GHz
     - release_1_0 (960 MHz / 1.0 GHz)
   * - setup at SS
     - +13.05 ps
     - +6.86 ps
     - +5.37 / +4.30 ps
   * - hold at FF / SS / TT
     - +2.57 / +5.13 / +3.91 ps
     - +1.40 / +5.13 / +3.91 ps
     - +2.97 / +1.22 ps at FF
   * - port register skew
     - 39.9 ps (limit 52.08)
     - 39.9 ps (limit 50.0)
     - 46.4 / 46.4 ps
   * - clock pin slew
     - 48.7 ps
     - 48.7 ps
     - 48.5 / 48.6 ps
   * - static IR drop
     - 1.46% (10.2 mV)
     - 1.50% (10.5 mV)
     - 1.46% / 1.50%
   * - power (workload)
     - 150.4 mW
     - 154.3 mW
     - 150.6 / 154.6 mW
   * - placed cells
     - 122,544
     - 122,544
     - 129,087
   * - mutants, all modules / control
     - 90% / 95%
     - 90% / 95%
     - 90% / 95%

Own checks
----------

``make checks`` inside ``make release``: "checks: all 6 passed" (targets with 0 SLVT and 12,685 LVT of
122,544 cells, the four-state reset on the RTL and the final netlist, scan shift "17 chains, 19544 scan
flops, 1670 shift cycles", idle power 6.95% (2.00 of 28.78 mW), clock report), printed at about 11:58. ``make eco1g0-checks``:
"1.0 GHz checks: all 6 passed" (scripts/check_eco.tcl: eco_cells, eco_macros and eco_grid pass; targets
with 0 SLVT and 15,337 LVT of 122,544 cells; the four-state reset; scan shift "17 chains, 19544 scan
flops, 1670 shift cycles"; idle power 6.94% (2.08 of 30.02 mW); the clock report, whose figures equal the
960 MHz revision's below, since the round touched no clock cell).

Clock report of the 960 MHz revision (late side, ps)::

   SS  core_clk   registers  late    19466   436.8   564.0   634.4   197.6
       core_clk   srams      late       24   476.4   516.1   561.7    85.3
       reg_clk    registers  late       84   146.1   157.4   170.2    24.1
   FF  core_clk   registers  late    19466   255.3   331.4   396.8   141.5
       core_clk   srams      late       24   285.9   313.9   339.1    53.1
       reg_clk    registers  late       84    86.8    91.6    96.0     9.2

Hand-off
--------

Under build/handoff and build/handoff_1g0: GDS, abstract LEF, Liberty at the slow and fast corners (each in an
OpenROAD session with that corner alone and without the SDC's set_driving_cell), the final netlist, SPEF and
the SDC of both modes. The layout picture is runs/images/release_1_1.png, made by ``make picture`` from the
960 MHz revision's final database of this build.

What this release still has
---------------------------

- The margins stay thin: hold at FF +1.40 ps at 1.0 GHz and +2.57 ps at 960 MHz. One endpoint,
  ``u_fill.beat_data_q[202]`` D, stays at +0.84 ps hold at FF in the rounds' two-corner view, under their
  margins; the hold repair leaves it (RSZ-0064) and no round takes it up another way.
- The data SRAMs are clocked 48 ps before the registers' mean at SS, against the plan's 90 ps, and the
  registers' mean insertion is 564.0 ps against the plan's 500.
- The 1.0 GHz round calls a hold repair that adds nothing. Its incremental global route is started and then
  left unfinished, since nothing changed; the database is written with the routing of the 960 MHz revision.
