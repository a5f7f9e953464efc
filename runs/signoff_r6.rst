signoff_r6: both revisions from an empty build folder, stages kept by digest
==========================================================================

The machine came back without its build cache, so every stage ran again from synthesis. This run is the first
``make signoff`` from an empty build folder with the stage digests (flow/stage.sh), and the first that builds
and signs off the 1.0 GHz revision beside the 960 MHz one.

How it was run
--------------

``make finish`` in the project's checkout with ``build`` linked to an empty cache folder, at 0d5d1af, then
``make signoff SIGNOFF_RECORD=--record`` at 0be9dbb with the base kept by its digests. 0d5d1af moved the ECO
settings from flow/config.mk, which every base step reads, to flow/eco_config.mk, which only the ECO and
hand-off steps read, so that ECO settings no longer redo the base. The base scripts are those of signoff_r5;
the ECO took three changes (below). Thread counts: 12 for the flow and the 960 MHz ECO, then 7 for the
960 MHz sign-off beside 8 for the 1.0 GHz round and its sign-off.

Wall time by stage, from the lines that flow/stage.sh prints:

.. list-table::
   :header-rows: 1

   * - stage
     - started
     - wall time
   * - synth
     - 13:51
     - 261 s
   * - floorplan
     - 13:55
     - 75 s
   * - place-only
     - 13:56
     - 753 s
   * - cts
     - 14:09
     - 1,117 s
   * - route
     - 14:27
     - 2,320 s
   * - finish
     - 15:06
     - 915 s
   * - eco1
     - 15:29
     - 2,692 s
   * - eco2
     - 16:14
     - 2,653 s
   * - eco (with the last swaps, supply connection and GDS)
     - 16:58
     - 2,986 s

The base (synthesis to the finished database) took 1 h 31 min at 12 threads, the three ECO rounds 2 h 19 min
in all, against about 2 h 40 min and another hour for the last swaps and GDS in signoff_r5.

ECO changes
-----------

- The ECO's sessions read the parasitics, then the constraints, then the parasitics again (eco/common.tcl,
  ``read_signoff_timing``). The constraints count the port budgets from the register nearest the mean clock
  arrival, which they choose as they are read, and the rounds had read them ahead of the parasitics.
- Before its detailed route, each round destroys the wires that join an M2 pin of a scan flop (SI, SE or D)
  at a point on a gcell line where the pin has no access point on that line. A router worker whose box starts
  there holds the wire's end but no access point, and stops with DRT-1231. 69, 31 and 30 such nets in the
  three rounds; on the routed base the same search, run alone in 23 s, found 70, among them every lock count
  pin of the earlier stops (``u_lock.entry[162].count_q[2]`` D, ``u_lock.entry[139].count_zero_q`` SI).
- A restart after DRT-1231, should one still come, destroys the wires of the net on the named pin only.

First ECO round (eco1)
----------------------

From the routed base and its extraction, read with the parasitics first: setup -68.3 ps at SS, hold -84.4 ps
at FF, as signoff_r5 read it with the constraints first. So the base's hold misses are real and do not come
from the order of reading: 616 of them end on SRAM input pins, 68 on data pins and 76 on scan inputs. The
round added 1,423 cells (1,379 HB4, 2 HB3, 42 buffers; signoff_r5: 1,446 and 1,402 HB4), resized 520 (505
threshold swaps in place) and moved 2; its own view then read setup -1.11 ps at SS and hold +2.1 ps at FF.
2,906 nets were rerouted with the 69 above. The detailed route ran 1,000 s without a stop, with 5,234, 164,
95, 6, 6 and 0 violations (signoff_r5: two DRT-1231 stops, then 5,220 kept to the last iteration).

Second and third rounds
-----------------------

- eco2, from eco1's extraction: setup -17.2 ps at SS, hold -2.0 ps at FF (signoff_r5: -16.4 and -4.3). One
  clock slew buffer, 16 HB4, 321 resized (267 threshold swaps); 132 nets and 31 rerouted; the route went
  2,301, 117, 35, 0 in 928 s (signoff_r5: one stop, 99 kept). Its swaps found setup +3.48 ps at SS and
  swapped nothing.
- eco, from eco2: setup +3.48 ps, hold +1.40 ps at FF, under the 5 ps hold margin. 2 HB4, 4 nets and 30
  rerouted, the route 80, 1, 2, 0 in 1,155 s. The swaps then made 2 cells LVT: setup +7.15 ps at SS and hold
  +3.34 ps at FF in the two-corner session.

The 1,400 hold cells of the first round stay. They answer real misses at the SRAM inputs that the tree
step leaves: its hold repair stopped on its pass limit (RSZ-0064, 1,794 buffers, worst still -168.3 ps on
``data_sram[14].u_sram.memory/wd_in[45]`` during the repair and -45.5 ps on ``data_sram[15]`` ``wd_in[62]``
after it, from the cts log). flow/post_cts.tcl calls the stock helper with its default of 10,000 passes,
where the ECO's repair allows 200,000. Raising it would move those cells into the tree step and its route,
and would redo the base; it was not done in this run.

Sign-off at 960 MHz
-------------------

``signoff run signoff/edisto_rfe.toml -j 7 --record`` from 17:51 to 18:39 (2,903 s), on the tree at 0e60943
(the bench of 3dea3b8 included), beside the 1.0 GHz round::

   PASS  lock, design, size, structure, bench, coverage, placement, grid, crossings, equiv, lvs, macros
   PASS  electrical   13 of 13 items passed
   PASS  parasitics, corners
   PASS  slack        42 of 42 items passed
   PASS  power, routing, ir, gatesim, exceptions
   PASS  clocks       16 of 16 items passed
   PASS  constrained, sdc, rtl, drc, mutants, goals
   SIGNOFF PASS edisto_rfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: signoff_r5 against signoff_r6
   :header-rows: 1

   * - figure
     - signoff_r5
     - signoff_r6
   * - setup at SS
     - +3.55 ps
     - +5.37 ps (``win_data[242]`` D)
   * - hold at FF, SS, TT
     - +3.88, +13.0, +8.4 ps
     - +2.97 ps (``u_fill.slot_rows_q[21][120]`` SI), +10.1, +8.4 ps
   * - port register skew (worst corner)
     - 42.2 ps
     - 46.4 ps, against 52.08
   * - clock pin slew at TT
     - 49.3 ps
     - 48.5 ps
   * - IR drop
     - 1.46%
     - 1.46% (10.2 mV)
   * - power at TT on the workload
     - 150.6 mW
     - 150.6 mW
   * - placed cells, utilization
     - 129,139, 54.3%
     - 129,087, 54.3%
   * - wire length
     - 988,957 um
     - 988,482 um
   * - mutants, all modules and control logic
     - 26 of 30, 19 of 20
     - 90%, 95%

runs/signoff.csv holds this run's figures.

Own checks at 960 MHz
---------------------

``make checks`` on the final database ("checks: all 6 passed"). It ran as a command of its own, since the
make that ran the sign-off was stopped in its checks while the 1.0 GHz round was started again (below)::

   PASS outline, utilization, slvt, pins
   RESET_X PASS (RTL) and RESET_X PASS (final netlist, eco/6_final.odb)
   SCAN SHIFT PASS: 17 chains, 19544 scan flops, 1670 shift cycles
   idle_mw 2.0064, load_mw 28.9757, idle_share_pct 6.92, PASS idle_power

   Clock latency at the slow corner, ps (extracted)
   core_clk   registers  late    19466   433.8   556.8   649.4   215.6
   core_clk   srams      late       24   525.9   574.2   669.9   144.0
   Clock latency at the fast corner, ps (extracted)
   core_clk   registers  late    19466   251.6   325.6   409.5   157.9
   core_clk   srams      late       24   307.2   359.3   442.1   134.9

Reuse by digest
---------------

A fresh clone of 0e60943 with ``build`` linked to this run's folder: ``make -n eco`` printed ``current`` for
every stage from synth to eco, in 5.6 s. With a blank line added to flow/eco_vt.tcl, the same dry run gave::

   eco1: current
   eco2: changed input flow/eco_vt.tcl
   eco2: would run
   eco: changed input build/flow/stages/eco2
   eco: changed input flow/eco_vt.tcl
   eco: would run

At c705d1f, after the records and the mutant proofs had landed, ``make -n signoff SIGNOFF_RECORD=--record``
found every stage of both revisions current (synth to eco, handoff, signoff-run, eco1g0-round-1,
eco1g0-signoff and eco1g0-handoff), so only the own checks would run again. The sign-off stage's digest holds its recipe, so a later ``make signoff`` without ``SIGNOFF_RECORD=--record``
runs the sign-off once more ("signoff-run: changed recipe, was --record").

The 1.0 GHz half
----------------

The same ``make signoff`` ran round 1 of the 1.0 GHz revision beside the 960 MHz hand-off and sign-off
(17:48 to 18:16). Its sign-off found the round's database with 6,042 nets without wires, and that make was
stopped at 18:45, in the 960 MHz own checks. After d47c13f and b087915 (runs/eco1g0_r1.rst), ``make
signoff-1g0 SIGNOFF_RECORD=--record`` redid the round (18:48 to 19:15, about 1,590 s), the sign-off
(2,076 s, SIGNOFF PASS) and the own checks, and ``make eco1g0-checks`` and ``make eco1g0-handoff`` (189 s)
ran beside that sign-off. ``make checks`` ran the 960 MHz own checks again from the start (18:47 to 19:12).

On its critical path, from the empty build folder to both sign-offs, the stages took 5 h 12 min: 1 h
31 min for the base, 2 h 19 min for the ECO rounds, 27 min for the 1.0 GHz round and 35 min for its
sign-off, with the 960 MHz hand-off, sign-off and checks beside them, and about 20 minutes for the 1.0 GHz
own checks and views after the sign-off. The lost first round, its stopped sign-off and the wait before
``make signoff`` started (15:22 to 15:29) are left out. Such a run has not gone through in one piece, and no release commit has been built from a
clean checkout.

Release bars
------------

``signoff run --release`` on both configurations at a459508 (the same database, stages and sources), each
with its own ``--out`` under build/signoff_release and 7 cores, side by side, from 20:16. The build was not
made from a clean checkout of one release commit, so these are no release 1.0.

- edisto_rfe: ``SIGNOFF PASS edisto_rfe: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults``. The record check passed against runs/signoff.csv ("record 21 of 21 items passed").
- edisto_rfe_1g0: did not end. The kernel's OOM killer stopped its signoff process (12.3 GB resident) at
  about 20:46, while both runs were in their layout checks side by side on the 47 GB machine; 21 checks had
  passed and none had failed. The two release runs must run one after the other.
