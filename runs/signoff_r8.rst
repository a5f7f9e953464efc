signoff_r8: a new layout of the mended RTL, signed off at both periods
======================================================================

The whole flow from synthesis, on a new build folder, for three repairs that need a new layout: a parked
candidate woken by its own give-back or its own resume (5a0e20f), a drain write whose fields the register
port could replace after a port reset (5a0e20f, 53a523c), and hand-off SDC files that stand alone
(a18ff84). Both sign-offs ran with ``--record``, so this run renews runs/signoff.csv.

How it was run
--------------

- In the project's checkout with ``build`` linked to an empty cache folder (the machine had been replaced,
  and no earlier build folder was left). ``make eco`` started at 21:49 at 53a523c; the stages from synthesis
  to the first 960 MHz round ran from there. The tests and the hand-off SDC (6d99351, a18ff84) landed during
  the run; neither is read by a flow stage before the hand-off.
- The first start of ``make eco`` at 21:43 (at 5a0e20f) was stopped during synthesis to take a comment
  correction in rtl/rfe_reg_bridge.v, and part of it went on running beside the second start: both
  placements wrote the same files, and the second failed on a missing log. The placement results were
  deleted and placement ran again from the floorplan, alone (22:08 to 22:17).
- eco2 stopped at 23:57 at its clock slew repair: ``ODB-0370 Attempt to disconnect term CLK of dont_touch
  instance _181142_``, a clock gate that eco1 had kept from its repairs and that a slow clock net fed.
  c6b408a lifts the flag for the move and restores it. eco1 had moved no dont_touch cell (the same
  disconnect would have stopped it), so its result is the one that c6b408a's script gives; its digest was
  taken over with ``STAGE_ADOPT=1 make eco1`` rather than spending 36 minutes on the same round, and eco2
  ran again from its start.
- After the ECO: the 960 MHz sign-off with ``--record`` first (it took the sign-off lock), the 960 MHz
  views beside it, then the 960 MHz own checks; ``make signoff-1g0 SIGNOFF_RECORD=--record`` 90 s later
  (the 1.0 GHz round, its sign-off, checks and views), its round and sign-off waiting for the lock.
- Thread counts as pinned: 12 for the flow and the 960 MHz rounds, 8 for the 1.0 GHz round and its
  sign-off, 7 for the 960 MHz sign-off.

Wall time by stage, from the lines that flow/stage.sh prints:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - wall time
   * - synth
     - 21:53
     - 233 s
   * - floorplan
     - 21:54
     - 57 s
   * - place (second start)
     - 22:17
     - 540 s
   * - cts
     - 22:33
     - 913 s
   * - route
     - 23:03
     - 1,838 s
   * - finish
     - 23:16
     - 750 s
   * - eco1
     - 23:51
     - 2,139 s
   * - eco2 (second start, c6b408a)
     - 01:17
     - 2,202 s
   * - eco (last swaps, supply connection, GDS)
     - 01:52
     - 2,082 s
   * - 960 MHz hand-off views (with the stand-alone SDC and its check)
     - 02:01
     - 509 s
   * - 960 MHz sign-off (``--record``), which took the lock first
     - 02:22
     - about 29 min

The 1.0 GHz round started when the 960 MHz sign-off gave up the lock (02:22) and ended about 02:40; its
sign-off, own checks and views had not ended at the last commit. They never ended: the session stopped during the
1.0 GHz sign-off, and signoff_r9 replaced this run. The 960 MHz own checks (``make checks``)
passed targets (outline, utilization, SLVT, pins), the four-state reset check on the RTL and on the final
netlist, the scan shift (17 chains, 19,625 flops) and idle power (6.91%); the clock report was still
running at the last commit.

960 MHz sign-off
----------------

``signoff run signoff/edisto_rfe.toml -j 7 --record``::

    FAIL  electrical   7 of 13 items passed, 434 s
            fail slew/func/SS: 6 pins over; worst clkbuf_leaf_10__097350_/A 0.3262 ns (at most 0.32), clkbuf_leaf_11__097350_/A 0.325 ns (at most 0.32)
            fail slew/func/TT: 3 pins over; worst clkbuf_leaf_10__097350_/A 0.3226 ns (at most 0.32), ...
            fail slew/func/FF: 11 pins over; worst clkbuf_leaf_10__097350_/A 0.3312 ns (at most 0.32), ...
            (the same in shift)
    SIGNOFF FAIL edisto_rfe (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, size, placement, structure, coverage, bench (16 of 16), grid,
crossings, equiv, macros, lvs, parasitics, slack (42 of 42), corners, power, routing, ir, clocks (16 of
16), sdc, rtl, drc, mutants, goals.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's report)
     - signoff_r8
     - release 1.1 (c94f425)
   * - setup at SS
     - +7.89 ps
     - +13.05 ps
   * - hold at FF / SS / TT
     - +4.00 / +11.28 / +9.32 ps
     - +2.57 / +5.13 / +3.91 ps
   * - port register skew (limit 52.08 ps)
     - 36.1 ps
     - 39.9 ps
   * - register clock arrival at SS / FF (sign-off's clock skew)
     - 555.7 / 330.0 ps (121.1 ps)
     - 564.0 / 331.4 ps (own clock report: spread 197.6 ps)
   * - clock pin slew
     - 50.5 ps
     - 48.7 ps
   * - power (clock network, leakage)
     - 150.62 mW (12.98, 3.14)
     - 150.41 mW
   * - IR drop
     - 1.46% (10.2 mV)
     - 1.46% (10.2 mV)
   * - cells after synthesis / placed
     - 103,402 / 114,492
     - 103,675 / 122,544
   * - standard-cell area, utilization
     - 16,578.8 um2, 52.16%
     - 17,237.9 um2, 53.4%
   * - bench window and first-row cycles
     - 32 and 20
     - 32 and 20
   * - mutants over all modules / control
     - 90% / 95%
     - at the bars

The slew misses are the inputs of the leaf buffers that the clock gate net ``_097350_`` (270 sinks, an
H-tree from its gate) feeds. They stand from the tree on: the first round's log reads "pins over 320 ps
13 365.4" after its repair and the later rounds "11 331.2 clkbuf_leaf_10__097350_/A" before and after.
The rounds' design repair does not work on clock nets and their clock slew step reads only clock pins
(CLK), so nothing took them up. Not fixed in this run; a fix (a stronger gate or a split of that net in
the tree step or in the rounds) needs the ECO rounds again and both sign-offs.

runs/signoff.csv is rewritten by the ``--record`` run in the build's checkout but not committed, since the
run failed.

ECO rounds (the rounds' two-corner views)
-----------------------------------------

- Routed base: setup -76.5 ps, TNS -7.17 ns at SS; hold -21.7 ps at SS and -50.1 ps at FF (the flow's
  view, which times scan inputs at the functional period).
- eco1: 7 clock slew buffers, 1 early port register buffer, 3 late port registers moved (SRAM 11's chip
  enable, SRAM 9's write enable and u_asm.ring_q[116]); port register offset 72.5 -> 63.3 ps; 93 added,
  614 resized (607 threshold swaps), 5 moved, 214 nets rerouted. Routed: setup -10.96 ps, hold -14.79 ps
  at FF.
- eco2: 2 clock slew buffers, 1 port register buffer, 2 late port registers moved (u_asm.ring_q[32] and
  [58]); offset 60.9 -> 43.7 ps; 25 added, 28 resized (24 swaps), 2 moved, 74 nets rerouted. Routed:
  setup -1.07 ps, then +4.59 ps after its swaps; hold +0.93 ps at FF.
- eco: 1 port register buffer; offset 36.1 ps; 3 added, 6 nets rerouted; routed setup +4.59 ps at SS,
  hold +3.67 ps at FF.
- 1.0 GHz round 1 (ended about 02:40): WNS -26.4 ps, TNS -4.16 ns, 433 failing endpoints at SS -> +5.1 ps,
  TNS 0; hold +11.3 ps at SS, +3.7 -> +3.2 ps at FF; 1,871 threshold swaps, 0 added, moved or resized (limit
  3,102, 3% of the frozen netlist's 103,402); the hold step by delay cell added none (no pin under its
  3 ps margin). Its sign-off, own checks and views had not ended at the last commit. The slew misses of
  the 960 MHz revision are on clock nets, which the round keeps, so that sign-off is expected to fail
  electrical in the same way; not seen.

The layout picture of the final 960 MHz database is runs/images/signoff_r8.png (``make picture
PICTURE_ODB=build/flow/results/asap7/edisto_rfe/eco/6_final.odb PICTURE=runs/images/signoff_r8.png``).

Hand-off SDC
------------

``make handoff`` wrote both modes' files and read each back without the helper: "check_handoff_sdc: PASS"
for func and shift, 393 of 397 inputs and 392 of 392 outputs with a maximum and a minimum delay (the four
without are the two clocks and the two resets). Reference pins at SS: func ``core_clk``
``u_lock.entry[171].count_q[0]``, ``reg_clk`` ``reg_rst_sync_n``; shift ``fill_lookup_entry[0]`` and
``reg_rdata[29]``.

Function checks outside the run
-------------------------------

- ``signoff run ... --only lock,design,bench,coverage,mutants -j 2`` at 6d99351 (tests merged): all
  pass; survivors 3, 14, 19 and 99, all proved equivalent (runs/mutants_r4.rst); control#90, new in this
  draw, is caught by ``test=cold_then_hits`` (d1feef0).
- The new tests fail on release 1.1's RTL (33e8d2d's rtl/) and pass on the mended RTL: ``park_once``
  read "PARKS +20 in 300 cycles and +133 in the next 2000, expected +1 and +0" and, on its own-resume
  part, "PARKS +25, then +163 once one entry was freed, expected +1 and +1"; ``drains_cut_after_forward``
  read "register 0c (GEOMETRY) reads 00100010, expected 04380780", "reads 02d00500, expected 04380780"
  and, for the base, "register 20 (REF_BASE_LO) reads 026e10c0, expected 2468acc0". With only the
  own-resume wake put back (tests/cases/bench_park_own_resume.patch) the second part fails with "PARKS
  +1, then +154". PMT_DEPTH 24 was run only in throwaway builds outside sign-off, which cannot set it.
- CI dry run: ``.ci/run`` from a fresh clone of 6d99351 with an empty HOME, niced beside eco1: "ci: 4
  passed, 0 failed", 1,020 s.
