signoff_r5: the ECO stage rebuilt by make signoff at the final scripts
=====================================================================

signoff_r4 signed off a database whose first two ECO rounds had been kept from attempts at 861d199 and
67c37bb, whose scripts made three clock gates LVT and rerouted the wires of threshold swaps. This run
rebuilds all three ECO rounds, the swaps, GDS, the hand-off views, sign-off and the own checks with one
set of ECO scripts, from the same base as signoff_r2 to signoff_r4.

How it was run
--------------

The clean clone in /work/final4, pulled to each commit below. From its build folder every ECO variant, the
hand-off views, the sign-off output and the own checks' output were moved away, so that synthesis to the
routed and finished base (signoff_r2's) were kept: none of their inputs changed since 8e2bb9c (the commits
since change the ECO scripts, the ECO settings at the end of flow/config.mk, the ECO recipes in flow/flow.mk,
the hand-off script, CI targets, documents and signoff/pending). The files' dates were set back so that make
kept those stages, and each part ran ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_RECORD=--record
-o finish``.

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - what happened
   * - a
     - 6d00bf9
     - the three ECO rounds (eco1, eco2 with its swaps, eco), each once; the last round's swaps then stopped
       with ODB-0368 on a leaf clock buffer swap for hold (below)
   * - b
     - 98fae00
     - make went on from the last round's swaps, with the leaf swap off; GDS, the hand-off views and
       ``signoff run``: SIGNOFF FAIL on grid and ir, 26 passed (below). Stopped in the own checks
   * - c
     - 65a3181
     - the last step's stamp deleted by hand, since its recipe and a new script (flow/eco_connect.tcl)
       changed; make went on from the last round's swaps: the supply pins connected, GDS, the hand-off
       views, ``signoff run`` and the own checks

The ECO rounds ran once, in part a. Their scripts and settings (flow/eco.tcl, flow/eco_electrical.tcl,
flow/name_nets.tcl, flow/eco_vt.tcl and flow/config.mk) are the same at 6d00bf9 and at 65a3181; 98fae00 and
65a3181 change only the recipe of the last step, which had not ended, and add the script that it runs. So
the database is the one that ``make signoff`` at 65a3181 builds from this base, though it was built in
three parts and not in one uninterrupted run.

First ECO round (eco1)
----------------------

From signoff_r2's routed database and its extraction, in the round's two-corner session: setup -68.3 ps at
SS, hold -84.4 ps at FF. The base's fill unit gate ``u_fill_gate.icg`` was LVT and went back to RVT; port
registers from -44.3 ps (``axi_arvalid``) to +41.6 ps (``u_fill.beat_data_q[7]`` at FF) of the mean (514.1 ps
at SS).

- Clock pin slew: 38 clock pins over 58 ps at SS on 11 nets; 12 twin buffers, none over after.
- Early port registers: ``axi_arvalid`` (-43.0 ps), ``u_axi.skid_valid_q`` (-42.9) and
  ``u_fill.stage_place[1].data_q[90]`` (-43.2) got two series buffers (signoff_r4: four). Port registers after:
  -37.4 to +41.5 ps.
- Port buffers ``input60`` and ``input308`` moved to their pins; design repair, 26 buffers on 17 nets.
- 2,302 clock gates and clock net drivers kept dont_touch from the repairs (new at d594196).
- Setup repair at a 5 ps margin, hold repair: 1,446 cells added (1,402 HB4, 2 HB3), 512 resized (497 threshold
  swaps in place, wires kept), 2 moved. In the round's own view: setup -1.11 ps, hold +10.4 ps at SS and
  +2.1 ps at FF.
- 2,952 nets rerouted. The detailed route stopped twice with DRT-1231 on the same lock count pins as in
  signoff_r2 to signoff_r4, and the third start went 10,256, 5,392, 5,292 and then stayed at 5,220
  violations to its last iteration.

Second ECO round (eco2)
-----------------------

From eco1's extraction: setup -16.4 ps at SS, hold -4.3 ps at FF (two-corner reading).

- No clock slew buffer, no port register buffer. Port registers -37.8 to +41.8 ps of the mean.
- Setup repair at a 15 ps margin, hold repair: 44 cells added (42 HB4, 2 HB3), 565 resized (427 threshold
  swaps); own view setup +0.12 ps, hold +3.4 ps at FF. 268 nets rerouted.
- The detailed route went 2,839 and 113, then stopped with DRT-1231 on ``u_lock.entry[139].count_zero_q`` SI;
  the second start went 2,953, 212, 145 and stayed at 99 violations.
- Swaps on its extraction: setup -4.63 to +2.62 ps at SS, 6 cells to LVT.

Third ECO round (eco) and its last step
---------------------------------------

From eco2's swapped database and its extraction: setup +3.98 ps at SS, hold -4.33 ps at FF (two-corner
reading); 3 data and 2 scan hold misses.

- No clock slew buffer, no port register buffer; no gate to restore.
- 4 cells added (3 HB4, 1 HB3), none resized; own view setup +2.62 ps, hold +3.4 ps at FF. 8 nets rerouted;
  the detailed route ended with no violation (29, 0), which also cleared eco2's 99.
- Swaps, part a: none for setup; the leaf clock buffer swap for hold (ECO_VT_HOLD_CLOCK=1) then stopped with
  ODB-0368 on ``clkbuf_leaf_11__097676_``, which the rounds had left dont_touch. The swap read hold -4.33 ps
  at FF in its two-corner session; the same database read with FF alone, as sign-off reads it, gave
  +3.88 ps (``scan_in[10]`` to ``u_fill.slot_rows_q[21][120]`` SI). 98fae00 turned the leaf swap off.
- Supply pins, part b: sign-off's grid check found 4,320 supply pins on no net of their kind, those of
  2,160 clock buffers, and ir could not count their current. The routed base leaves those pins open, every
  round keeps the clock cells dont_touch from its first repairs, and global_connect passes over dont_touch
  cells. In signoff_r4 only the third round kept them, and rounds 1 and 2 had connected them. 65a3181 adds
  the last step flow/eco_connect.tcl: clock cells released from dont_touch, global_connect, and a failure
  if any supply pin is still open (on a copy of part b's database: 2,302 cells released, 4,320 open pins
  before, 0 after). On the bad input that tests/cases/eco_connect_open_supply.tcl makes of part c's final
  database (one logic cell, ``_097760_``, with its VDD pin disconnected and set dont_touch), the step stopped
  as it should: "ECO: 1 supply pins are not on a supply net of their kind", exit status 1.

The routed database after the last step, drawn by ``make picture``:

.. image:: images/signoff_r5.png

Sign-off
--------

Part b, at 98fae00, on the database before the last step::

   FAIL  grid   6 of 7 items passed: 4320 supply pins are on no net of their kind
   FAIL  ir     error: the current of 2160 clock buffers cannot be counted
   PASS  every other check; slack 42 of 42, clocks 16 of 16, electrical 13 of 13, lvs, drc, routing
   SIGNOFF FAIL edisto_rfe (not signed off): 26 passed; failed: grid, ir

Part c, ``signoff run`` at 65a3181 (``--record``; runs/signoff.csv holds its figures), from ``make signoff``::

   PASS  lock, design, size, bench, coverage, placement, structure, grid, crossings, equiv, macros, lvs
   PASS  electrical   13 of 13 items passed
   PASS  parasitics, corners
   PASS  slack        42 of 42 items passed
   PASS  gatesim, power, mutants, drc, rtl, ir, routing, exceptions, constrained
   PASS  clocks       16 of 16 items passed
   PASS  sdc, goals
   SIGNOFF PASS edisto_rfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: signoff_r4 against signoff_r5
   :header-rows: 1

   * - check
     - signoff_r4
     - signoff_r5
   * - slack, setup at SS
     - +7.93 ps
     - +3.55 ps (``axi_rdata[175]`` to ``u_fill.beat_data_q[175]``)
   * - slack, hold
     - +2.90 ps at FF, +12.2 at SS
     - +3.88 ps at FF (``scan_in[10]`` to ``u_fill.slot_rows_q[21][120]`` SI), +13.0 at SS, +8.4 at TT
   * - clocks, port register skew at SS
     - 38.9 ps (``fill_lookup_entry[2]``)
     - 40.1 ps (``u_regs.clear_started_q`` at 554.5, mean 514.5), none of 670 over 52.08
   * - clocks, port register skew at TT
     - 41.1 ps
     - 42.2 ps (``u_regs.clear_started_q``)
   * - clocks, port register skew at FF
     - 41.8 ps
     - 41.9 ps (``u_fill.beat_data_q[7]``)
   * - clocks, clock pin slew at TT
     - 48.7 ps
     - 49.3 ps (``u_fill.slot_word_q[14][0]``), none over 60
   * - electrical, slew at SS
     - 310 ps
     - 310 ps (``clkbuf_leaf_8__097668_/A``), none over 320
   * - ir
     - 1.46% VDD, 1.15% VSS
     - 1.46% VDD (10.2 mV at ``u_tag.macro[0]``), 1.15% VSS (8.06 mV at ``u_tag.macro[3]``)
   * - grid
     - pass
     - pass; 0 supply pins off their net (part b: 4,320)

Other figures: power 150.6 mW at TT on the workload; mutants 26 of 30 over all modules and 19 of 20 in
control logic; rtl 375 of 375 outputs and 19,602 of 19,618 registers proved equal to the RTL; 129,139 placed
cells, utilization 54.3%; drc, lvs and routing with no violation; wire length 988,957 um.

Own checks
----------

``make signoff`` went on to the own checks after the verdict; all six passed ("checks: all 6 passed") and
make ended without error (``EXIT 0``; part c took 62 minutes, 11:14:57 to 12:16:56)::

   PASS outline, utilization, slvt, pins
   RESET_X PASS (RTL) and RESET_X PASS (final netlist, eco/6_final.odb)
   SCAN SHIFT PASS: 17 chains, 19544 scan flops, 1670 shift cycles
   idle_mw 2.0069, load_mw 28.9785, idle_share_pct 6.93, PASS idle_power

Clock latency of the registers, extracted, from the clock report of the final database (count, min, mean,
max, spread)::

   Clock latency at the slow corner, ps (extracted)
   core_clk   registers  late    19466   433.8   556.9   649.3   215.5
   core_clk   srams      late       24   525.9   574.3   669.8   143.9
   Clock latency at the fast corner, ps (extracted)
   core_clk   registers  late    19466   251.6   325.7   409.5   157.8
   core_clk   srams      late       24   307.3   359.3   442.0   134.8

Hand-off views
--------------

Written by part c from the final database, each timing model in a session with its own corner alone and
from a copy of the functional SDC without its ``set_driving_cell`` line (6d00bf9; the stage's log says
"1 set_driving_cell line(s) left out" at each corner). The zero input slew that earlier views set over the
driving cell had not removed it: on signoff_r4's database the fast model gave ``axi_arvalid`` a
clock-to-output of 439.0 ps with it and 426.4 ps without, and ``axi_arready`` a hold constraint of 226.6
against 219.2 ps. In part c's views ``axi_arvalid`` has a clock-to-output of 427.2 ps in the fast model and
746.3 ps in the slow one at the smallest load, so the fast model does not carry the slow corner's delays.

Noticed, not followed up
------------------------

- After each DRT-1231 stop the router's restart settled at a count of its own and kept it to its last
  iteration (5,220 in eco1, 99 in eco2); the next round's route cleared both, and the last round ended at
  none. Why the restart stops improving was not found.
- The ECO's two-corner sessions read hold at FF 8.2 ps worse than one corner alone on the same database
  (-4.33 against +3.88 ps); within one session of the swaps the reading after the SDC was read again gave
  +3.42 ps. Sign-off reads one corner at a time.
- Setup at SS has 3.55 ps of margin on ``axi_rdata[175]``, a port input path, against 7.93 ps in
  signoff_r4.
- The registers' clock spread at SS is 215.5 ps, as in signoff_r4.

Margin at 1.0 GHz
-----------------

``make eco1g0-margin`` on the final database with the parasitics that this sign-off extracted (12:17 to
12:20)::

   base_1g0 setup slow core_clk     wns    -26.5 tns    -4298.2 failing 493
   base_1g0 setup slow reg_clk      wns   4809.1 tns        0.0 failing 0
   base_1g0 setup slow path_delay   wns    184.4 tns        0.0 failing 0
   base_1g0 hold slow wns     10.8 tns        0.0
   base_1g0 hold fast wns     -4.3 tns      -14.1
   base cells 129139 RVT 116589 LVT 12550 SLVT 0 (0.00%)

The worst endpoints are lock counts (``u_lock.entry[115].count_zero_q`` -26.5 ps, ``u_lock.entry[28].count_q[4]``
-26.3), ``retry_valid`` (-24.8) and ``u_rob.entry[15].x0_q[9]`` (-22.9); signoff_r4's database missed by
32.4 ps on 484 endpoints (TNS -4.68 ns). The script times both corners in one session, whose hold reading
at FF is the -4.33 ps above; sign-off, one corner at a time, read +3.88 ps at FF on this database, and hold
does not depend on the period. SLVT stays at 0%.
