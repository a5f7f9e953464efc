signoff_r4: ECO clock repairs that keep the port registers inside their window
==============================================================================

signoff_r3 failed sign-off on one item, the port register skew of the clocks check (64.6 ps from the mean at
SS and 55.9 at TT against 52.08). Its ECO's clock pin slew repair had put a buffer in series ahead of each
group of over-limit registers, and its second round gathered the first round's buffer into a group of its
own, so six port registers of the fill unit came two buffers late; ``axi_arvalid`` and
``u_axi.skid_valid_q``, 49.8 ps early in signoff_r2's tree, came 57.2 ps early. This run keeps signoff_r2's
synthesis, placement, clock tree and route (the base), and redoes the ECO stage and everything after it with:

- twin clock buffers: where a buffer drives the over-limit registers' net, the new buffer hangs on that
  buffer's input net at the same level of the tree; only register and clock gate pins are gathered, never
  a buffer; a register that earlier groups have brought under the limit is passed over;
- a series buffer for each port register clocked more than 40 ps early in the stage's own reading
  (ECO_PORT_EARLY);
- the clock buffers made by odb, the estimator's list of changed nets cleared by a full placement estimate
  before the resizer runs, and the extraction read back (861d199).

How it was run
--------------

One clean clone in /work/final4 at each commit below, with a copy of signoff_r3's build folder from which
every ECO variant, the hand-off views and the sign-off output were deleted, so that synthesis to the routed
and finished base were kept (none of their inputs changed since signoff_r2's 8e2bb9c: the commits since
change the ECO scripts, the ECO settings at the end of flow/config.mk, CI targets, documents and
signoff/pending). The files' dates were set back so that make kept those stages, and each attempt ran
``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_RECORD=--record -o finish``.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - what happened
   * - a
     - aeb8a8b
     - the first ECO round stopped at its design repair with EST-0104 (inconsistent parasitics state): the
       nets that the odb-made clock buffers changed stood on the estimator's list of changed nets
   * - b
     - 861d199
     - the first round to its finished database (kept below); the second round stopped at its clock slew
       repair, where odb refused a buffer name that the first round had used
   * - c
     - 67c37bb
     - eco1 kept; the second round, its finishing steps and its threshold swaps; stopped at the start of the
       third round once that round read the fill unit's port registers 52.1 ps after the mean (below)
   * - d
     - d594196
     - eco1 and eco2 kept from attempts b and c, which ran the ECO scripts of 861d199 and 67c37bb: under
       d594196's script they would have left the clock gates RVT and kept the wires of threshold swaps, so
       the database differs from what one run at d594196 would give. The third round set the gates back to
       RVT; then its swaps, GDS, the hand-off views, sign-off and the own checks. So signoff_r4, too, is not
       one uninterrupted ``make signoff``

First ECO round (eco1, attempt b)
---------------------------------

From signoff_r2's routed database and its extraction, in the round's two-corner session: setup -68.3 ps at
SS, hold -84.4 ps at FF; port registers from -55.3 ps (``axi_arvalid``) to +43.0 ps
(``u_fill.beat_data_q[7]`` at FF) of the mean.

- Clock pin slew: 38 clock pins over 58 ps at SS on 11 nets; 12 twin buffers (signoff_r3: 15 in series).
  Seven over-limit registers on ``clknet_3_7_0_core_clk_regs`` fell to 38 to 40 ps once the twin for the two
  far ``u_fill.beat_resp_q`` registers took its load, and were passed over; three on
  ``clknet_2_2_0__097685_`` likewise (57 ps). No clock pin over 58 ps after.
- Early port registers: ``axi_arvalid`` and ``u_axi.skid_valid_q`` (-54.0 ps), ``u_fill.stage_place[1].data_q[90]``
  (-54.3), ``u_fill.slot_rows_q[1][124]`` (-48.5) and ``u_fill.slot_word_q[1][2]`` (-45.4) got four series
  buffers. Port registers after: -35.7 to +43.0 ps in the session's reading.
- Port buffers ``input60`` and ``input308`` moved to their pins; design repair at a 10% margin, 26 buffers on
  17 nets; no pin over 320 ps after.
- Setup repair at a 5 ps margin: 512 cells resized (497 threshold swaps), 2 buffers. Hold repair: 368
  buffers as the repair counts them; 1,421 HB4 and 2 HB3 cells added in all, 3 delay cells on leftovers.
- In the round's own view: setup -0.97 ps, hold +7.7 ps at SS and +2.4 ps at FF; 1,467 cells added, 509
  resized, 2 moved; 4,240 nets rerouted. The detailed route stopped twice with DRT-1231 on the same lock count
  pins as before (``u_lock.entry[466].count_q[1]`` SI, ``u_lock.entry[130].count_q[4]`` SE) and then stayed at
  5,062 violations of its own count from the fifth iteration on (signoff_r3's first round: 3,611).
- Its extraction, one corner a session with sign-off's Liberty files: setup -8.09 ps at SS; port registers at
  most 43.9 ps from the mean at SS, 43.7 at TT, 43.3 at FF (643 registers that a data port reaches or that
  reach one).

Second ECO round (eco2, attempts b and c)
-----------------------------------------

Attempt b stopped at this round's clock slew repair: odb refused the name ``eco_clock_slew_0``, which eco1
had used (67c37bb gives each buffer a free name; eco1 made no name twice, so its result was kept).

From eco1's extraction: setup -8.1 ps, hold -2.2 ps at FF.

- One twin buffer (``clknet_leaf_12__097680_``, two registers 84 um away at 67.3 ps), no port register
  buffer.
- Setup repair at a 15 ps margin: 475 cells resized (468 threshold swaps). Hold repair: 11 HB4 cells.
- In the round's own view: setup -3.06 ps, hold +2.1 ps at SS and +0.26 ps at FF; 12 cells added, 474 resized;
  1,096 nets rerouted; the detailed route ended with no violation (2,114, 136, 24, 0).
- Its extraction: setup -1.93 ps at SS, hold -8.4 ps at FF (two-corner reading). Threshold swaps: 3 cells,
  setup +3.46 ps at SS, hold -0.77 ps at FF.

The third round's first start read this database at a mean register latency of 501.7 ps at SS against eco1's
509.9, with ``fill_lookup_entry[2]`` 52.1 ps after it. Per-register latency from eco1's and eco2's
extractions, one corner a session: every leaf of ``lookup_clk_regs`` (the lock table, behind
``u_lookup_gate.icg``) came 17.5 ps earlier, and the only cell on that path that changed was the gate, RVT to
LVT. Three clock gates were LVT by then (lookup, fill, assembler). The run was stopped there (attempt c) and
the ECO changed at d594196: gates back to RVT, clock gates and clock net drivers dont_touch for the repairs,
passed over by the swaps, and no reroute for a threshold swap in place.

Third ECO round and swaps (eco, attempt d)
------------------------------------------

From eco2's swapped database and its extraction, after the three clock gates went back to RVT (two-corner
reading): setup -2.16 ps at SS, hold +6.9 ps at SS and -0.99 ps at FF; mean register latency 514.9 ps at SS;
port registers from -35.6 ps (``win_data[140]``) to +38.9 ps (``fill_lookup_entry[2]``) at SS and +41.8 ps
(``u_fill.beat_data_q[7]``) at FF.

- No clock slew buffer, no port register buffer, no port buffer to move.
- 2,305 clock gates and clock net drivers kept from the repairs.
- Setup repair, no margin: 2 threshold swaps, +7.70 ps. Hold repair: 23 HB4 cells.
- In the round's own view: setup +7.7 ps, hold +11.7 ps at SS and +3.7 ps at FF; 23 cells added, 2 resized
  (threshold swaps in place, wires kept), 46 nets rerouted; its detailed route ended with no violation
  (41, 1, 0).
- Swaps: none needed, no leaf clock buffer swapped.

Before the gates went back to RVT, a scratch run of a late-side rule on the same database moved the nine
port registers of ``clknet_3_7_0_core_clk_regs`` that read more than 46 ps late to their buffer's input net.
In that session's estimate the upper net then gave them 185 ps of clock pin slew and put the two
``u_fill.beat_resp_q`` registers on the twin below it 81.7 ps late, so the rule was not landed; a late port
register is reported and not repaired.

The final database timed on its extraction with sign-off's Liberty files and the functional constraints, one
corner a session::

   SS  setup +7.93 ps, port registers at most 38.9 ps from the mean (514.9 ps)
   TT  setup +125.1 ps, port registers at most 41.0 ps from the mean (377.5 ps)
   FF  setup +188.3 ps, port registers at most 41.8 ps from the mean (302.9 ps)

The routed database after the last round, drawn by ``make picture``:

.. image:: images/signoff_r4.png

Sign-off
--------

``signoff run`` at d594196 (``--record``; runs/signoff.csv holds its figures), from ``make signoff``::

   PASS  lock, design, coverage, size, bench, placement, structure, grid, crossings, equiv
   PASS  electrical   13 of 13 items passed
   PASS  parasitics, lvs, corners, macros, gatesim, power, mutants, drc, rtl, ir, routing
   PASS  slack        42 of 42 items passed
   PASS  constrained, exceptions, sdc, goals
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS edisto_rfe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: signoff_r3's misses and margins against signoff_r4
   :header-rows: 1

   * - check
     - signoff_r3
     - signoff_r4
   * - clocks, port register skew at SS
     - 64.6 ps (``fill_lookup_entry[2]``), 10 of 670 over: fail
     - 38.9 ps (``fill_lookup_entry[2]`` at 553.8, mean 514.9), none over
   * - clocks, port register skew at TT
     - 55.9 ps, 8 of 670 over: fail
     - 41.1 ps, none over
   * - clocks, port register skew at FF
     - 49.3 ps
     - 41.8 ps (``u_fill.beat_data_q[7]``)
   * - clocks, clock pin slew at TT
     - 46.6 ps
     - 48.7 ps (``fill_lookup_entry[2]``), none over 60
   * - slack, setup at SS
     - +3.05 ps
     - +7.93 ps (``fill_done_entry[2]`` to ``u_rob.entry[11].error_q``)
   * - slack, hold
     - +0.80 ps at FF
     - +2.90 ps at FF (``u_fill.beat_data_q[199]`` to ``u_fill.stage_place[0].data_q[199]``), +12.2 ps at SS
   * - electrical, slew at SS
     - 312 ps
     - 310 ps (``clkbuf_leaf_8__097668_/A``), none over 320

Other figures: power 150.6 mW at TT on the workload; IR drop 1.46% on VDD and 1.15% on VSS at the tag SRAMs;
mutants 26 of 30 over all modules and 19 of 20 in control logic; rtl 375 of 375 outputs and 19,602 of 19,618
registers proved equal to the RTL; 129,147 placed cells, utilization 54.3%; drc, lvs and routing with no
violation.

Margin at 1.0 GHz
-----------------

``make eco1g0-margin`` on the final database with the parasitics that this sign-off extracted::

   base_1g0 setup slow core_clk     wns    -32.4 tns    -4684.8 failing 484
   base_1g0 setup slow reg_clk      wns   4809.2 tns        0.0 failing 0
   base_1g0 setup slow path_delay   wns    182.1 tns        0.0 failing 0
   base_1g0 hold slow wns      6.9 tns        0.0
   base_1g0 hold fast wns      1.1 tns        0.0
   base cells 129147 RVT 116692 LVT 12455 SLVT 0 (0.00%)

The worst endpoints are ``u_rob.entry[11].error_q`` (-32.4 ps), ``result_error`` (-27.6) and the gate enable
``_181768_/ENA`` (-26.3); signoff_r3's database missed by 37.3 ps on 893 endpoints (TNS -12.7 ns). SLVT
stays at 0%.

Own checks
----------

``make signoff`` went on to the own checks after the verdict; all six passed ("checks: all 6 passed") and
make ended without error::

   PASS outline, utilization, slvt, pins
   RESET_X PASS (RTL) and RESET_X PASS (final netlist, eco/6_final.odb)
   SCAN SHIFT PASS: 17 chains, 19544 scan flops, 1670 shift cycles
   idle_mw 2.0032, load_mw 28.9714, idle_share_pct 6.91, PASS idle_power

Clock latency of the registers, extracted, from the clock report of the final database (count, min, mean,
max, spread)::

   Clock latency at the slow corner, ps (extracted)
   core_clk   registers  late    19466   433.9   557.4   649.2   215.3
   core_clk   srams      late       24   527.4   574.6   669.7   142.3
   Clock latency at the fast corner, ps (extracted)
   core_clk   registers  late    19466   251.7   325.8   409.5   157.8
   core_clk   srams      late       24   307.7   359.4   442.1   134.4

The registers' spread grew from 152.5 ps (signoff_r3) to 215.3 ps at SS; the earliest register is now 433.9
ps against 482.0. Not read further here: sign-off's clocks check judges port registers and clock pin slew,
and both pass.
