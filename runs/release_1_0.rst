release_1_0: both revisions from a clean checkout of f779130
=============================================================

Release 1.0 of Edisto-RFE is commit f779130. ``make release`` (``make signoff`` with ``signoff run
--release`` on both configurations) ran once, in one piece, in a fresh clone of that commit with nothing
changed in it (``git status`` empty before and after) and ``build`` linked to an empty folder. It built the
base, the three 960 MHz ECO rounds, the 1.0 GHz round, both sets of hand-off views, both sign-offs and both
sets of own checks, from 21:40:00 to 01:22:09: **3 h 42 min**, against the bound of six hours. No stage was
kept from an earlier build and no stop cut the run. Both configurations end in SIGNOFF PASS with the release
bars applied.

How it was run
--------------

- ``git clone`` of the project at f779130 into a new folder, ``build`` linked to a new empty cache folder,
  then ``make release`` in the background with its output in a log. Every stage printed "no digest" and ran.
- Thread counts as pinned in the Makefiles: 12 for the flow and the 960 MHz ECO, 7 for the 960 MHz sign-off,
  8 for the 1.0 GHz round and its sign-off.
- f779130 differs from the tree of signoff_r6 only in the Makefiles' sign-off recipes: both sign-off runs
  take ``$(SIGNOFF_RELEASE)``, and they take turns on a lock in the build folder (``flock``), since in
  signoff_r6 the two ``--release`` runs side by side ran out of the machine's 47 GB. The flow and ECO
  scripts are those of signoff_r6.
- Beside the run: two helper tasks on at most three cores until about 00:40 (a mutant proof and a replay of
  the tree step's hold repair, runs/mutants_r2.rst and runs/hold_tree_r1.rst), and from 00:37 a second
  flow build of a later commit at 12 threads (the tree step, route and finish of 3495d0e), which shared the
  cores with the 1.0 GHz sign-off and the own checks. The wall times after 00:37 are longer for it.

Wall time by stage, from the lines that flow/stage.sh prints (signoff_r6 beside it, whose base and ECO ran
beside other work):

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - wall time
     - signoff_r6
   * - synth
     - 21:40
     - 173 s
     - 261 s
   * - floorplan
     - 21:42
     - 44 s
     - 75 s
   * - place-only
     - 21:43
     - 415 s
     - 753 s
   * - cts
     - 21:50
     - 717 s
     - 1,117 s
   * - route
     - 22:02
     - 1,563 s
     - 2,320 s
   * - finish
     - 22:28
     - 581 s
     - 915 s
   * - eco1
     - 22:38
     - 1,809 s
     - 2,692 s
   * - eco2
     - 23:08
     - 1,888 s
     - 2,653 s
   * - eco (last swaps, supply connection, GDS)
     - 23:39
     - 1,853 s
     - 2,986 s
   * - 960 MHz hand-off views
     - 00:10
     - 120 s
     - 184 s
   * - 960 MHz sign-off (``--release``)
     - 00:12
     - 1,643 s
     - 2,903 s (``--record``)
   * - 960 MHz own checks
     - 00:40
     - about 17 min (ended 00:57)
     - not timed
   * - 1.0 GHz round 1
     - 00:10
     - 1,022 s
     - about 1,590 s
   * - 1.0 GHz sign-off (``--release``)
     - 00:27
     - 2,304 s, of which 746 s waiting for the lock
     - 2,076 s
   * - 1.0 GHz own checks
     - 01:06
     - about 14 min
     - not timed
   * - 1.0 GHz hand-off views
     - 01:20
     - 128 s
     - 189 s

The base took 58 min, the 960 MHz ECO 1 h 33 min, and the two revisions after it 1 h 11 min side by side.
The critical path ran through the 1.0 GHz half: round, wait for the lock, sign-off, checks, views.

Determinism
-----------

At the same thread counts this build repeats signoff_r6's: the synthesized netlist has the same checksum,
placement the same legalized wire length (806,222.3 um), the routed base the same final report (setup
-68.3 ps, hold -84.4 ps, TNS -8,204.7 and -23,508.1 ps), the ECO's final database the same report, and the
hand-off netlists of both revisions are the same files byte for byte. The GDS files differ in their
headers' dates. The layout picture, runs/images/release_1_0.png, is byte for byte that of signoff_r6.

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
     - -68.3 ps / -7.58 ns
     - -84.4 ps (TNS -23.1 ns)
     - setup -1.11 ps SS, hold +2.13 ps FF
     - 1,423 added (1,379 HB4), 520 resized (505 threshold swaps), 2 moved; 2,906 nets rerouted
   * - eco2
     - -17.2 ps / -0.22 ns
     - -1.98 ps
     - setup +7.50 ps SS, hold +3.44 ps FF
     - 17 added, 321 resized (267 threshold swaps); 132 nets rerouted; its swaps: 0
   * - eco
     - +3.48 ps / 0
     - +1.40 ps
     - setup +1.69 ps SS, hold +3.34 ps FF
     - 2 added; 4 nets rerouted; its swaps: 2 cells to LVT
   * - 1.0 GHz round 1
     - -32.2 ps / -5.45 ns, 537 endpoints (at 1.0 ns)
     - +3.3 ps
     - setup +5.12 ps SS after the swaps, hold +1.22 ps FF
     - 0 added, 0 moved, 0 resized, 2,426 threshold swaps (2,433 to LVT, 7 taken back for hold), 0 nets
       rerouted, 0 of 3,110 allowed; SLVT 0 (LVT 12,308 to 14,734)

::

   ECO cells: 1423 added, 520 resized (505 threshold swaps in place, wires kept), 2 moved, 0 removed
   ECO cells: 17 added, 321 resized (267 threshold swaps in place, wires kept), 0 moved, 0 removed
   ECO cells: 2 added, 0 resized (0 threshold swaps in place, wires kept), 0 moved, 0 removed
   Round cells: 0 added, 0 moved, 0 resized, 2426 threshold swaps, 0 removed, of 129087 standard cells
   Round added or moved: 0, 0.00% of the start's standard cells (limit 3110)
   Round nets without wires: 0

Sign-off
--------

``flock build/signoff.lock signoff run signoff/edisto_rfe.toml -j 7 --release``::

   PASS  mutants      2 of 2 items passed, 1638 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS edisto_rfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``flock build/signoff.lock signoff run signoff/edisto_rfe_1g0.toml -j 8 --release``::

   SIGNOFF PASS edisto_rfe_1g0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports give ``"release": true`` and an empty list of checks not run. The record check compares each
run's main figures with runs/signoff.csv, which signoff_r6 wrote, and passed; neither run wrote it. Main
figures from the reports:

.. list-table::
   :header-rows: 1

   * - figure
     - 960 MHz
     - 1.0 GHz
   * - setup at SS
     - +5.37 ps
     - +4.30 ps
   * - hold at FF / SS / TT
     - +2.97 / +10.1 / +8.4 ps
     - +1.22 / +10.7 / +8.4 ps
   * - port register skew
     - 46.4 ps (limit 52.08)
     - 46.4 ps (limit 50.0)
   * - clock pin slew
     - 48.5 ps
     - 48.6 ps
   * - static IR drop
     - 1.46% (10.2 mV)
     - 1.50% (10.5 mV)
   * - power (workload)
     - 150.6 mW
     - 154.6 mW
   * - placed cells
     - 129,087
     - 129,087
   * - mutants, all modules / control
     - 90% / 95%
     - 90% / 95%

The four survivors of the mutant draw are those of signoff_r6 (all#3, all#14, all#19, control#100).

Own checks
----------

``make checks`` inside ``make signoff``: "checks: all 6 passed" (targets with the SLVT share, the four-state
reset on the RTL and the final netlist, scan shift "17 chains, 19544 scan flops, 1670 shift cycles", idle
power, clock report). ``make eco1g0-checks``: "1.0 GHz checks: all 6 passed" (scripts/check_eco.tcl, targets,
reset on the netlist, scan shift, idle power 6.91%, clock report).

Hand-off
--------

Under build/handoff and build/handoff_1g0: GDS, abstract LEF, Liberty at the slow and fast corners (each in an
OpenROAD session with that corner alone and without the SDC's set_driving_cell), the final netlist, SPEF and
the SDC of both modes.

What this release still has
---------------------------

- The 960 MHz ECO's first round adds 1,423 cells, 1,379 of them HB4 hold cells, after route. The cause and a
  change at the tree step are in runs/hold_tree_r1.rst; the change (8f530eb) came after f779130 and is not
  in this release.
- Mutant all#19 survives without a proof (runs/mutants_r2.rst).
- The margins are thin: hold at FF +1.22 ps at 1.0 GHz, port register skew about 6 ps under the limit at
  960 MHz and 3.6 ps at 1.0 GHz.
