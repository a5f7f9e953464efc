signoff_r9: signoff_r8's layout with its slow clock buffer inputs repaired, signed off at both periods
=====================================================================================================

signoff_r8 (the mended design laid out from synthesis) failed the 960 MHz sign-off on slew alone: ten leaf
buffer inputs on each of the clock gate nets ``_097350_`` and ``_097348_``, 112 to 146 um from the one tree
buffer that drove them, reached 326.2 ps at SS (331.2 at FF) against 320 ps. No ECO step read those pins:
the clock slew repair reads register and clock gate clock pins, and the design repair leaves clock nets to
the tree. This run keeps signoff_r8's base and its first two 960 MHz ECO rounds and adds, ahead of the last
round, a pass that gives such inputs a repeater (d6f360f, 0f5c4f7, d08252b), then runs the last round, the
1.0 GHz round and both sign-offs with ``--record``.

How it was run
--------------

- In the project's checkout over signoff_r8's build folder (same machine). The base and the first two
  rounds were not run again: their digests changed with flow/eco.tcl, flow/eco_electrical.tcl and
  flow/eco_config.mk, but the new code runs only where ECO_CLOCK_INPUT_REPAIR is 1, which only the new pass
  sets, and the one branch that changed for every round (a round without its source's extraction now
  stops instead of extracting in its own session) is not taken by eco1 and eco2, whose sources are
  extracted. Their digests were taken over with ``STAGE_ADOPT=1 make eco2`` after each of the first two
  starts' commits, and again by the ``STAGE_ADOPT=1 make eco`` below.
- First start (d6f360f, 03:31): the repeaters were made inside the last round after the extraction had
  been read again, and ``repair_design`` stopped on ``EST-0104 inconsistent parasitics state`` at 03:38.
  Trials on signoff_r8's final database had shown that the estimator times a net made before a second read
  of the extraction as if it had no wire (31 ps of slew at a leaf input against 131 ps by estimate), so
  the repeaters could not be made before that read in the same session either.
- Second start (0f5c4f7, 03:49): the repair became a pass of its own (``eco_tree``: the round's script with
  ECO_CLOCK_INPUT_REPAIR=1, no timing repair, routed), and the last round started from its database and
  extracted it in its own session. That round's detailed route began with 3,784,564 markers, reported
  4,410 broken nets and crashed (04:30); the cause inside the tools was not traced. The pass itself had
  ended routed with 0 violations (20.7 min). It ran under the log name 5_4_eco_tree, where the recipe now
  gives 5_4_eco; the script reads its log only to restart the router after DRT-1231, which did not occur.
- Third start (d08252b, 04:37): the pass ends in the stock finishing steps like every round, and a round
  stops without its source's extraction. The pass's routed database from the second start was kept, and
  the remaining commands of the eco stage were run as ``make -n eco`` printed them (the pass's net naming
  and finishing steps, then the last round, its swaps, supply connection and GDS); the stage's digest was
  then taken over with ``STAGE_ADOPT=1 make eco``. ``make eco`` from an empty build folder runs the pass
  and the rest in one recipe; that has not been run.
- After the ECO: the 960 MHz sign-off with ``--record`` (it took the sign-off lock first), the 960 MHz views
  beside it, then the 960 MHz own checks; ``make signoff-1g0 SIGNOFF_RECORD=--record`` 90 s later, its
  round and sign-off waiting for the lock.
- Thread counts as pinned: 12 for the 960 MHz rounds, 8 for the 1.0 GHz round and its sign-off, 7 for the
  960 MHz sign-off.

Wall time by stage, from the lines that flow/stage.sh prints and the logs' times:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
   * - clock buffer input pass, its script (second start)
     - 04:10
     - 20.7 min, of which 804 s detailed route
   * - the pass's net naming and finishing steps (third start)
     - 04:47
     - about 9 min
   * - last round (eco), its swaps, supply connection and GDS
     - 05:27
     - about 40 min, of which 823 s detailed route
   * - 960 MHz hand-off views (with the stand-alone SDC and its check)
     - 05:38
     - 644 s
   * - 960 MHz sign-off (``--record``), which took the lock first
     - 06:05
     - 2,248 s
   * - 1.0 GHz round, with its net naming, finishing steps and GDS
     - 06:29
     - 3,610 s from its start at 05:28, most of it waiting for the lock (its script began at 06:05)
   * - 1.0 GHz sign-off (``--record``)
     - 07:05
     - about 37 min

The clock buffer input pass
---------------------------

On eco2's swapped database, read with its own extraction (both corners loaded, slews the worst of them):

- "Clock buffer inputs over 300 ps: 18 on 2 nets". ``clknet_1_1_0__097350_``: ``eco_clock_repeater_0`` in
  series at (69.8, 153.4) um for its 10 far loads, 9 of them over 300 ps, worst 331.2 ps, group centre
  130.5 um from the driver. ``clknet_1_1_0__097348_``: ``eco_clock_repeater_1`` at (64.9, 153.1) for 10
  loads, 9 over, worst 324.9 ps.
- The leaf that stays on each driver's net is clocked earlier with the lighter net, and
  ``u_fill.slot_entry_q[1][4]``, a port register under ``_097348_``, went to 55.0 ps before the mean; the port
  register balance gave it a series buffer (``eco_port_clock_3``), and the offset read 36.4 ps after.
- The pass also ran the rounds' usual steps: one early port register buffer (``u_fill.stage_place[1].data_q[69]``,
  -44.0 ps), no clock pin over 58 ps, no late port register. 4 cells added (all BUFx12f_ASAP7_75t_L), 8
  nets rerouted, 39 nets with a wire off its pin's access point rerouted with them, 0 violations after the
  detailed route.

The last round, from the pass's database and extraction: "Slew before: clock pins over 58 ps 0, pins over
320 ps 0"; port register offset 39.5 ps; setup +4.96 ps at SS; hold +1.31 ps at SS and -14.14 ps at FF
(TNS -58.1 ps, "12 hold misses on scan pins"; which leaves their registers hang on was not read). Its hold repair added 18 HB4xp67_ASAP7_75t_R and rerouted 36 nets (36 more off their access
points), 0 violations after the detailed route; routed and extracted: setup +5.0 ps at SS, hold +3.3 ps at
FF; the swaps found nothing to swap.

960 MHz sign-off
----------------

``signoff run signoff/edisto_rfe.toml -j 7 --record``::

    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst clkbuf_leaf_23_fill_clk_regs_lift_1_0/A 0.2919 ns (at most 0.32)
            slew/func/FF: 0 pins over; worst clkbuf_leaf_23_fill_clk_regs_lift_1_0/A 0.2971 ns (at most 0.32)
    PASS  clocks       16 of 16 items passed
            port_skew/func/SS/core_clk: 0.039531 ns (at most 0.05208), u_fill.slot_entry_q[1][4]$_DFFE_PP_/CLK at 0.5159, mean 0.5554
    SIGNOFF PASS edisto_rfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report)
     - signoff_r9
     - signoff_r8
   * - setup at SS
     - +8.18 ps
     - +7.89 ps
   * - hold at FF / SS / TT
     - +3.67 / +11.28 / +9.32 ps
     - +4.00 / +11.28 / +9.32 ps
   * - worst slew (limit 320 ps)
     - 297.1 ps at FF (the fill unit's lifted leaf)
     - 331.2 ps at FF (fails)
   * - port register skew (limit 52.08 ps)
     - 39.5 ps
     - 36.1 ps
   * - register clock arrival at SS / FF (sign-off's clock skew)
     - 555.4 / 329.6 ps (136.4 ps)
     - 555.7 / 330.0 ps (121.1 ps)
   * - clock pin slew
     - 50.5 ps
     - 50.5 ps
   * - power (clock network, leakage)
     - 150.62 mW (12.98, 3.14)
     - 150.62 mW (12.98, 3.14)
   * - IR drop
     - 1.46% (10.19 mV)
     - 1.46% (10.19 mV)
   * - cells after synthesis / placed
     - 103,402 / 114,511
     - 103,402 / 114,492
   * - standard-cell area, utilization
     - 16,581.2 um2, 52.17%
     - 16,578.8 um2, 52.16%
   * - bench window and first-row cycles
     - 32 and 20
     - 32 and 20
   * - mutants over all modules / control
     - 90% / 95%
     - 90% / 95%

The 960 MHz own checks (``make checks``) passed targets (outline, utilization, SLVT, pins), the
four-state reset check on the RTL and on the final netlist, the scan shift (17 chains, 19,625 flops) and
idle power (6.91%, 2.00 of 28.9 mW). The own clock report (``make checks``, each corner in a
session of its own) printed, in ps::

    corner  sinks       side   count    min    mean    max  spread
    SS      registers   early  19547  457.4   510.8  587.7   130.3
            registers   late   19547  538.0   600.1  680.5   142.5
            srams       early     24  427.5   477.6  522.5    95.1
            srams       late      24  499.6   557.1  605.8   106.2
    FF      registers   late   19547  320.2   353.9  430.4   110.2
            srams       late      24  298.5   334.1  358.4    60.0
    TT      register clock pin slew: mean 16.9, max 50.5; SRAM clock pin slew 18.1 to 19.3

Its late mean at SS (600.1 ps) stands 44.7 ps over sign-off's clock arrival (555.4 ps), which is the
average of the report's early and late means; on release 1.1 the report's late mean equalled sign-off's
figure (564.0 ps). Not traced in this run; the README and the integration notes give sign-off's figures.
"checks: all 6 passed".

The hand-off views: "check_handoff_sdc: PASS" for func and shift (393 of 397 inputs and 392 of 392
outputs with a maximum and a minimum delay); the functional file counts ``core_clk`` from
``u_pmt.u_key[3]`` and ``reg_clk`` from ``reg_rst_sync_n``.

The layout picture of the final 960 MHz database is runs/images/signoff_r9.png (``make picture
PICTURE_ODB=build/flow/results/asap7/edisto_rfe/eco/6_final.odb PICTURE=runs/images/signoff_r9.png``).

1.0 GHz round and sign-off
--------------------------

Round 1, from the new final 960 MHz database: WNS -26.4 ps, TNS -4.15 ns, 432 failing endpoints at SS; hold
+11.2 ps at SS and +3.3 ps at FF. Threshold pass 1 made 1,856 cells LVT (setup -16.2 ps on one endpoint),
pass 2 four more, pass 3 made 16 cells SLVT and reached +5.04 ps, TNS 0; the hold step took 6 cells back to
their threshold (hold +3.25 ps at FF in the round's view) and added no delay cell. 1,870 threshold swaps,
0 added, moved or resized, no net rerouted; 16 SLVT cells (0.01%). signoff_r8's round had needed no SLVT
(1,871 swaps to +5.1 ps).

``signoff run signoff/edisto_rfe_1g0.toml -j 8 --record``::

    SIGNOFF PASS edisto_rfe_1g0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every check passed, frozen and equiv against the frozen netlist included.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report)
     - signoff_r9 at 1.0 GHz
     - release 1.1 at 1.0 GHz
   * - setup at SS
     - +3.59 ps
     - +6.86 ps
   * - hold at FF / SS / TT
     - +3.25 / +8.92 / +9.32 ps
     - +1.40 / +5.13 / +3.91 ps
   * - worst slew (limit 320 ps)
     - 297.1 ps at FF
     - met
   * - port register skew (limit 50.0 ps)
     - 39.5 ps
     - 39.9 ps
   * - register clock arrival at SS / FF (sign-off's clock skew)
     - 555.4 / 329.6 ps (136.4 ps)
     - 564.0 / 331.4 ps
   * - power (clock network, leakage)
     - 154.52 mW (13.53, 3.14)
     - 154.3 mW
   * - IR drop
     - 1.50% (10.51 mV)
     - 1.50% (10.5 mV)
   * - cells added or moved by the rounds (limit 3,102)
     - 0 (1,870 threshold swaps)
     - 0 (2,652 threshold swaps)

``make eco1g0-checks``: "1.0 GHz checks: all 6 passed": ECO cells (0 added or moved, limit 3,102), macros
and grid unchanged, targets (SLVT 0.01%, 16 cells), reset on RTL and netlist, scan shift (17 chains,
19,625 flops), idle power 6.90% (2.08 of 30.17 mW); the clock report read the same figures as at 960 MHz.
``make eco1g0-handoff``: "check_handoff_sdc: PASS" for func and shift; the functional file counts
``core_clk`` from ``u_fill.slot_rows_q[2][92]`` and ``reg_clk`` from ``reg_rst_sync_n`` (615 s).

runs/signoff.csv is renewed from the two ``--record`` runs and committed with this record. The specification's clock tree
notes, an input of the 960 MHz sign-off, changed after that run (the 1.0 GHz sign-off started after the
change), so ``make signoff-run SIGNOFF_RECORD=--record`` ran again at 6adc3d4 (07:34 to 08:06): SIGNOFF
PASS, 28 passed, the same figures, and runs/signoff.csv unchanged. ``make -n signoff
SIGNOFF_RECORD=--record`` then found every stage current.
