signoff_r3: the ECO stage's electrical, setup and hold repairs, to sign-off
==========================================================================

signoff_r2 failed sign-off on three checks: setup (-12.0 ps on the lock counts), slew on 20 pins and clock
pin slew on 24 registers. This run keeps signoff_r2's synthesis, placement, clock tree and route, and redoes
the ECO stage and everything after it.

How it was run
--------------

One clean clone in /work/final3, made at the first commit below and pulled forward to each later one, with
the build folder of signoff_r2 copied beside it
(synthesis to the routed and finished base database, kept because none of their inputs changed: the commits
since signoff_r2's 8e2bb9c change only the ECO scripts, the ECO settings at the end of flow/config.mk, the
CI targets, documents and signoff/pending). The files' dates were set back so that make kept those stages,
and each attempt ran ``make signoff FLOW_CORES=12 SIGNOFF_CORES=12 SIGNOFF_RECORD=--record -o finish``.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit
     - what happened
   * - a
     - bf55e9d
     - the ECO stage stopped at its legalization check (DPL-0033, site alignment): the port buffer
       ``input60``, moved beside its pin, stood off the site grid and the legalizer left it there
   * - b
     - 175eac9
     - the ECO stage aborted inside the timer in the new hold cell pass, which used path objects after the
       first cell change
   * - c
     - 398e648, pending emptied at 2b3349a
     - one ECO round to GDS and the hand-off views; the round's own estimate gave setup -0.8 ps, the
       finished database's extraction -33.6 ps (below); sign-off was stopped once that was known
   * - d
     - 3649f1a
     - attempt c's round kept as the first round (variant eco1), a second round (eco2) from eco1's
       extraction; stopped after its finishing steps to add the threshold swaps. make deleted eco2's
       6_final.odb on the stop, and the stock final report step wrote it again from the same 6_1_fill.odb.
   * - e
     - 8af570b
     - threshold swaps on eco2's routed database; stopped in sign-off once the extraction showed hold at
       FF short by 1.4 ps (below)
   * - f
     - d16bd65
     - eco2's swapped database kept, a third round (eco) for hold, the swaps again; stopped in the GDS step
       once the extraction showed hold at FF still -1.43 ps (below)
   * - g
     - d87fdf0, 0b9c9c5 and 7a1fec1
     - the swap step with a pass that mends hold by the launching register's leaf clock buffer, run on the
       third round's database three times: at 0b9c9c5 it swapped one more cell (its session read the worst
       setup at 2.99 ps) and found no leaf, since the pass looked for the register at the wrong end of the
       path; at 7a1fec1 it swapped the leaf. Then GDS, the hand-off views, sign-off and the own checks (below).
       eco2's swaps ran at 8af570b; the later swap script adds only the leaf pass, which is off for eco2
       (ECO_VT_HOLD_CLOCK=0), so eco2 was kept rather than swapped again

First ECO round (eco1, attempt c)
---------------------------------

From the flow's extraction of signoff_r2's routed database, before: setup -68.3 ps at SS, hold -84.4 ps at FF.

- Clock pin slew: 38 clock pins over 58 ps at SS on 11 nets got 15 BUFx12f buffers near them (for example
  ``clknet_1_0_0_fill_clk_regs``, the fill unit's one-level H-tree, whose register ``u_fill.side_slot_q[9]``
  read 159.8 ps 72.5 um from the driver; ``clknet_3_5__leaf__097684_``, three registers 82 um away at
  105.6 ps). After: 2 pins over 58 ps, the worst 60.6 ps (``axi_rready_q``). signoff_r2's record put the
  miss down to SRAM taps on register leaves; the nets read here are upper tree nets and leaves that reach far
  registers.
- Port buffers: ``input60`` (``axi_rdata[104]``, 382.9 ps at its input) and ``input308`` (``axi_rdata[98]``,
  293.0 ps) moved 172 and 173 um to their pins.
- Design repair at a 10% margin: 15 nets, 24 buffers; pins over 320 ps went from 20 (384.7 ps,
  ``_181768_/ENA``) to none.
- Setup repair with buffering, cloning and pin swaps open, 5 ps margin, 10% of the 433 failing endpoints,
  100 moves: 265 cells resized (256 threshold swaps), 4 buffers, worst +5.4 ps in the repair's own view.
- Hold repair: 992 endpoints, 1,399 HB4 cells (the repair's message says 95), 2 delay cells on leftovers.
- Hold cells stepped down on setup misses: 13 (HB4 to HB3).
- In the round's own view: setup -0.8 ps, hold +6.2 ps at SS and +3.7 ps at FF; 1,455 cells added, 263
  resized, 2 moved; 3,573 nets rerouted. The detailed route stopped twice with DRT-1231 on the same lock count
  pins as in signoff_r2 (``u_lock.entry[466].count_q[1]`` SI, ``u_lock.entry[130].count_q[4]`` SE) and ran
  a third time; its count stayed at 3,611 violations from the third iteration on, with iterations of no
  work, as signoff_r2's stayed at 5,341.

The finished database's extraction timed with sign-off's Liberty files and the functional constraints, one
corner a session (the same script reproduced signoff_r2's sign-off figures exactly: -11.97 ps setup, TNS
-251 ps, hold +0.84 ps at FF)::

   SS  setup -33.56 ps (u_lock.entry[226].count_q[3], TNS -0.94 ns), hold +4.1 ps
   TT  setup +136.3 ps, hold +3.0 ps, clock pins over 60 ps: 0
   FF  hold -6.09 ps (data_sram[3].u_sram.write_data[0]), 3 endpoints
   pins over 320 ps: none at any corner

The clock and slew repairs held; setup and hold did not. The round times the nets that it changes by
estimate, and 3,573 rerouted nets, the lock counts' among them, came out slower than estimated.

Second ECO round and threshold swaps (eco2, attempts d and e)
--------------------------------------------------------------

From eco1's own extraction in the round's two-corner session: setup -33.6 ps, hold -6.9 ps at FF.

- One more clock slew buffer (``axi_rready_q``'s net, 61.9 ps), one slew buffer, no port buffer.
- Setup repair at a 15 ps margin: 119 failing endpoints, 213 cells resized (208 threshold swaps), 1 buffer.
- Hold repair: 50 endpoints, 44 cells; 15 stepped down on setup misses.
- In the round's own view: setup +1.3 ps, hold +7.1 ps at SS and +2.5 ps at FF; 47 cells added, 215
  resized; 547 nets rerouted. Its detailed route ended with no violation (1,366, 60, 16, 0), where eco1's
  had stayed at 3,611.
- Its own extraction: setup -41.3 ps (TNS -1.29 ns), hold -1.4 ps at FF.
- Threshold swaps on that database (flow/eco_vt.tcl, 3 ps margin): 260 cells to LVT, none taken back for
  hold in shift. Setup +3.0 ps at SS (the worst ``u_rob.entry[15].error_q``), hold +6.8 ps at SS and
  -1.43 ps at FF on ``data_sram[3].u_sram.write_data[0]`` and -0.21 ps on ``write_data[2]``, whose path
  from ``u_fill.slot_rows_q[5][0]`` holds two RVT cells. Timed alone at FF with sign-off's Liberty, the
  same figures. An LVT or a larger capture flop made hold worse (-5.2 and -1.8 ps), so a delay cell is
  needed.

Each round's repair was met in its own view and missed by 30 to 40 ps in its extraction. The nets that a
round changes are timed by estimate while they wait for the router; the lock count and window paths, whose
cells the repairs resize, carry most of them.

Third ECO round and swaps (eco, attempts f and g)
-------------------------------------------------

From eco2's swapped database and its extraction: setup +2.0 ps, hold +9.8 ps at SS and -1.43 ps at FF on
two endpoints.

- No clock slew buffer, no port buffer; the design repair buffered 3 nets (6 buffers) at its 10% margin.
- No setup margin: 2 endpoints, 1 cell resized. Hold repair: 8 endpoints, 8 HB4 cells.
- In the round's own view: setup +7.7 ps, hold +6.8 ps at SS and +3.4 ps at FF; 14 cells added, 1 resized,
  27 nets rerouted; its detailed route ended with no violation (72, 1, 0).
- Its extraction: setup +2.0 ps, hold -1.43 ps at FF, on the same two endpoints as before. The round's hold
  repair put no cell on them: it judged them met on estimated nets near them.
- Swaps: 2 cells to LVT over the two runs, and the leaf buffer ``clkbuf_leaf_13__097668_``, which clocks
  ``u_fill.slot_rows_q[5][*]``, from BUFx12f LVT to RVT (hold -1.4 to +0.8 ps, setup unchanged).

The final database timed on its extraction with sign-off's Liberty files and the functional constraints, one
corner a session::

   SS  setup +3.05 ps, TNS 0, hold +7.0 ps
   TT  setup +151.9 ps, hold +7.5 ps, clock pins over 60 ps: 0
   FF  setup +208.3 ps, hold +0.80 ps (data_sram[1].u_sram.write_data[1])
   pins over 320 ps: none at any corner

The routed database after the last swaps, drawn by ``make picture``:

.. image:: images/signoff_r3.png

Sign-off
--------

``signoff run`` at 7a1fec1 (``--record``; runs/signoff.csv holds its 19 figures)::

   PASS  lock, design, coverage, size, bench, structure, placement, grid, crossings, equiv, macros
   PASS  lvs          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners, gatesim, power, mutants, rtl, drc, ir, routing, constrained, sdc, exceptions, goals
   FAIL  clocks       14 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.064561 ns (at most 0.05208), fill_lookup_entry[2]$_DFFE_PP_/CLK
              at 0.5711, mean 0.5066; 10 of 670 port registers over
         fail port_skew/func/TT/core_clk: 0.055862 ns (at most 0.05208), fill_lookup_entry[2]$_DFFE_PP_/CLK
              at 0.4287, mean 0.3729; 8 of 670 port registers over
   SIGNOFF FAIL edisto_rfe (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna,
         rebuilt, levels, faults, record

.. list-table:: signoff_r2's misses against signoff_r3
   :header-rows: 1

   * - check
     - signoff_r2
     - signoff_r3
   * - slack, setup at SS
     - -12.0 ps, 61 endpoints (lock counts)
     - +3.05 ps (``u_rob.entry[15].error_q``)
   * - slack, hold
     - +0.84 ps at FF
     - +0.80 ps at FF, +7.0 ps at SS
   * - electrical
     - 385 ps at SS on 20 pins (a gate enable, ``input60``)
     - pass, worst 312 ps at SS (``place17146/A``)
   * - clocks, clock pin slew at TT
     - 138 ps on 24 of 19,550 pins
     - 46.6 ps, none over 60
   * - clocks, port register skew at SS
     - 49.8 ps (``axi_arvalid`` early), pass
     - 64.6 ps (``fill_lookup_entry[2]`` late), 10 of 670 over: fail

Other figures: power 150.6 mW at TT on the workload; IR drop 1.46% on VDD and 1.15% on VSS at the tag SRAMs;
mutants 26 of 30 over all modules and 19 of 20 in control logic; rtl 375 of 375 outputs and 19,602 of
19,618 registers proved equal to the RTL. The port skew miss is the clock slew repair's: the register over
the limit on ``clknet_3_7_0_core_clk_regs`` gathered six neighbours at 55.5 ps and less into its group, and
the buffer clocks the fill unit's lookup entries, port registers, later than the window allows. The repair weighs slew
alone; a register on a port path needs its latency kept inside the window as well.

Margin at 1.0 GHz
-----------------

``make eco1g0-margin`` on the final database with the parasitics that this sign-off extracted::

   base_1g0 setup slow core_clk     wns    -37.3 tns   -12723.8 failing 893
   base_1g0 setup slow reg_clk      wns   4809.2 tns        0.0 failing 0
   base_1g0 setup slow path_delay   wns    184.8 tns        0.0 failing 0
   base_1g0 hold slow wns     10.9 tns        0.0
   base_1g0 hold fast wns      0.8 tns        0.0
   base cells 129161 RVT 116937 LVT 12224 SLVT 0 (0.00%)

The worst endpoint is ``u_rob.entry[15].error_q`` (-37.3 ps); signoff_r2's database missed by 52.3 ps on 925
endpoints. SLVT stays at 0%.

Own checks
----------

``make signoff`` went on to the own checks after the sign-off verdict; all six passed ("checks: all 6
passed"), and make ended with its error from the verdict alone::

   PASS outline, utilization, slvt, pins
   RESET_X PASS (RTL) and RESET_X PASS (final netlist, eco/6_final.odb)
   SCAN SHIFT PASS: 17 chains, 19544 scan flops, 1670 shift cycles
   idle_mw 2.0136, load_mw 28.9963, idle_share_pct 6.94, PASS idle_power

Clock latency of the registers, extracted, from the clock report of the final database (count, min, mean,
max, spread)::

   Clock latency at the slow corner, ps (extracted)
   core_clk   registers  late    19466   482.0   548.2   634.5   152.5
   core_clk   srams      late       24   515.9   563.9   654.9   139.0
   Clock latency at the fast corner, ps (extracted)
   core_clk   registers  late    19466   282.5   322.9   405.2   122.7
   core_clk   srams      late       24   306.8   356.2   437.7   130.9
