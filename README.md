# Edisto-RFE

Edisto-RFE is the reference fetch engine of one encoder core of a cloud video encoder. The motion search sends it
candidate motion vectors, and for each one it returns a 32x32 luma window of a reference frame, one 32-pixel row a
cycle. A cache of 512 tiles of 8x8 pixels in 16 data SRAMs and 8 tag SRAMs sits in front of memory, a
pending-miss table merges overlapping misses so that each tile is read once over AXI4, and a reorder window of 16
candidates releases windows in the order they complete, so that a miss never stalls a later hit. The block is
built flat in ASAP7 and is to close at 960 MHz, then at 1.0 GHz by timing ECO on the routed database.

![routed layout of signoff_r9 at 960 MHz, cells coloured by unit](runs/images/signoff_r9.png)

## Status

**Release 1.1 is commit c94f425** (tag release-1.1, runs/release_1_1.rst). `make release` ran once, in one
piece, in a fresh clone of that commit with an empty build folder: the base, the three 960 MHz ECO rounds,
the 1.0 GHz round, both sets of hand-off views, both sign-offs and both sets of own checks in 4 h 28 min at
the pinned thread counts. `signoff run --release` gave **SIGNOFF PASS** on both configurations:
`signoff/edisto_rfe.toml` (960 MHz) with 29 checks passed, `signoff/edisto_rfe_1g0.toml` (1.0 GHz) with 30,
frozen and equiv against the frozen netlist included, and the record check against runs/signoff.csv passed
in both. All six own checks of each revision passed ("checks: all 6 passed", "1.0 GHz checks: all 6
passed"). Against release 1.0 (f779130, runs/release_1_0.rst) it has the tree step that clocks each data
SRAM from its input registers' branch (runs/hold_tree_r1.rst), so the 960 MHz ECO adds 331 cells instead of
1,442, and a 1.0 GHz round that keeps its routing when its repairs change no net. One ECO round closed the
1.0 GHz revision by 2,652 threshold swaps to LVT, with no cell added, moved or resized and no net rerouted.

It also has the proof that the last mutant survivor, all#19, is equivalent to the RTL (runs/mutants_r3.rst).

**Main at commit d08252b is signed off at both periods (signoff_r9, runs/signoff_r9.rst), with three
repairs that release 1.1 lacks;** later commits change documents and run records only. A parked candidate is no longer woken by its own give-back or its own
resume (5a0e20f; in release 1.1 such a candidate with no R beat in sight was retried about every 15 cycles),
a drain write keeps its target and value on the core side until it applies, so a port reset just after the
port forwarded it can no longer replace or drop it (5a0e20f, 53a523c), and the hand-off SDC files stand
alone, with every port delay and its reference pin as plain values (a18ff84). The bench has a test for each
RTL fault that fails on release 1.1's RTL (`park_once` in `test=cold_then_hits`, `drains_cut_after_forward`
in `test=reg_reset`; 23d3647, 6d99351). signoff_r8 laid the mended design out from synthesis at c6b408a and
failed the 960 MHz sign-off on slew alone (ten leaf clock buffer inputs on each of two clock gate nets, up to
331.2 ps against 320, which no ECO step read). signoff_r9 keeps that base and its first two ECO rounds and
adds a pass ahead of the last round that gives such inputs a repeater (d6f360f, 0f5c4f7, d08252b).
`signoff run --record` gave **SIGNOFF PASS** on both configurations: `signoff/edisto_rfe.toml` (960 MHz)
with 28 checks passed, `signoff/edisto_rfe_1g0.toml` (1.0 GHz) with 29 checks passed, and runs/signoff.csv is
renewed from those two runs. The own checks of both revisions pass ("checks: all 6 passed", "1.0 GHz checks: all 6 passed"). It is not a release: the
base and first two rounds were built at c6b408a and taken over by their digests (the new step runs only in
the new pass), the pass's routed database came from a stopped start and the rest of its stage was run as
`make -n eco` printed it, and `make release` (a clean checkout and an empty build folder, about 4.5 hours)
has not been run on main. The views to integrate are main's (`make handoff`, `make eco1g0-handoff`): release
1.1's RTL carries the two faults.

Release 1.1 stays the tagged release. Release 1.2 (the clock tree to its plan) was not made; its base failed
sign-off at both periods in signoff_r7 (port register skew 68.1 ps, and hold -0.92 ps at FF at 1.0 GHz), and
main carries its tree step and the ECO's move of late port registers (70a486f, d12d3e2, 3140220). The table
gives signoff_r9's figures; release 1.1's are in runs/release_1_1.rst.

| target | limit | 960 MHz (signoff_r9 at d08252b) | 1.0 GHz (signoff_r9 at d08252b) |
| --- | --- | --- | --- |
| window throughput, all hits (bench_window_cycles) | at most 32 cycles | 32 | 32 (same RTL) |
| first row after acceptance (bench_first_row_cycles) | at most 20 cycles | 20 | 20 (same RTL) |
| setup at SS, 5% OCV, 30 ps uncertainty | 1041.6 ps / 1000 ps | +8.18 ps (release 1.1: +13.05) | +3.59 ps (960 MHz database at 1.0 ns: -26.4 ps, 432 endpoints, in the round's view) |
| hold at SS, TT, FF, 8 ps uncertainty | met | +3.67 ps at FF, +11.28 SS, +9.32 TT (release 1.1: +2.57 FF) | +3.25 ps at FF, +8.92 SS, +9.32 TT (release 1.1: +1.40 FF) |
| port shares 40%, 55%, 45% (port register skew) | 52.08 ps / 50.0 ps | met, 39.5 ps worst (u_fill.slot_entry_q[1][4] at SS) | met, 39.5 ps worst against 50.0 |
| slew, capacitance, fanout | Liberty's and the SDC's | met at every corner, worst slew 297.1 ps at FF against 320 | met at every corner, worst slew 297.1 ps at FF |
| clock pin slew at TT | at most 60 ps | 50.5 ps | 50.5 ps |
| clock insertion at SS, extracted | plan: about 500 ps | 555.4 ps mean for the registers at SS, 329.6 at FF (sign-off's clock arrival; its clock skew 136.4 ps) | the same tree: 555.4 ps at SS, 329.6 at FF |
| signal routing | M1 to M7 | M2 to M7, no router violation, drc and lvs pass | the 960 MHz wires, no net rerouted; drc and lvs pass |
| static IR drop | 2% a rail | 1.46% (10.19 mV) | 1.50% (10.51 mV) |
| SLVT share of cells | at most 25% | 0% (0 of 114,511; 10,899 LVT) | 0.01% (16 of 114,511; 12,737 LVT), scripts/check_targets.tcl |
| idle standard-cell power | at most 15% of full load | 6.91% (2.00 of 28.94 mW, make checks) | 6.90% (2.08 of 30.17 mW, make eco1g0-checks) |
| cells added or moved by the ECO rounds | at most 3% (3,102 cells) | not applicable | 0 added, 0 moved, 0 resized, 1,870 threshold swaps (scripts/check_eco.tcl) |
| starting utilization, outline | 50%, about 1.3:1, die at most 55,800 um2 | core 266.8 x 205.2 um (1.30:1), die 55,774 um2, 52.17% placed | same outline |
| standard cells (estimate) | about 50,000 in the plan, corrected to 103,268 after trial synthesis (Edisto-RFE specification, Sizes and margins) | 103,402 after synthesis, 114,511 placed after the ECO | 114,511 (threshold swaps only) |

Figures are sign-off's (the reports of signoff_r9's two `--record` runs) unless named; the own checks'
figures come from the same run (runs/signoff_r9.rst). The flat design is the only level, so there is no flat
timing across a hierarchy to run.

## Tools

The project needs the installed `signoff` command (the sign-off of every check it names), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and, for `make model` only, rumur (Debian package
`rumur`). The layout picture uses KLayout's Python module with numpy and the DejaVu Sans font (Debian package
`fonts-dejavu-core`). Nothing else is fetched.

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the CI: `make ci` |
| `make ci` | lock, design, bench, coverage and mutants through `signoff`, the flow through placement with its checks, the floorplan and scan chain check, and `signoff --early` on the placed database |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models and their fault runs (outside CI, about 14 minutes) |
| `make synth floorplan place cts route finish eco` | the flow stages, results under `build/flow` |
| `make handoff` | GDS, abstract LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC under `build/handoff` |
| `make signoff` | every stage of both revisions whose digest changed: the base, the three ECO rounds (the last with the clock buffer input pass ahead of it), then the 960 MHz hand-off views, `signoff run` and own checks beside the 1.0 GHz round, its sign-off, own checks and views; the two sign-off runs take turns (release_1_1 from an empty build folder: 1 h 13 min to the finished base, 1 h 46 min for the ECO rounds, 1 h 28 min for the two revisions side by side at 7 and 8 threads, 4 h 28 min in all) |
| `make checks` | the own checks alone on the final database |
| `make release` | `make signoff` with `signoff run --release` on both configurations; the two sign-off runs take turns (a lock in the build folder), since side by side they ran out of memory. Run it from a clean checkout with an empty build folder |
| `make signoff-960`, `make signoff-1g0` | either half of `make signoff` after the ECO; `make eco1g0-timing` reads the last round's database one corner a session, and `make eco_timing_compare` sets the ECO's reading of the final 960 MHz database beside sign-off's |
| `make picture` | the layout picture of the placed database (or of `PICTURE_ODB`) in `PICTURE`, with cells coloured by unit, macros named and fill left out |
| `make adopt` | writes the stage digests for a build folder made before they existed, without running anything (below) |

Stages are reused by content, never by file dates. Each flow stage, ECO round, set of hand-off views and
sign-off run keeps a digest in `build/flow/stages/NAME`: the recipe as make expands it (so thread counts,
variants and margins count), a checksum of every script, constraint, configuration and RTL file that it
reads, the digest of the stage before it, ORFS with its platform, and the tool versions. `flow/stage.sh`
redoes the stage when any of these differs or a result is missing, prints which line changed, and writes
the digest only after the stage succeeded. A fresh checkout over a kept build folder therefore redoes
nothing, and a change to one ECO script redoes its round and every stage after it. The thread counts are pinned
(12 for the flow and the 960 MHz ECO, 7 and 8 for the two halves after it). Settings given on the command
line, such as `SIGNOFF_RECORD=--record`, must be given again to reuse what they built, and `make -n TARGET`
shows what would be redone. The own checks and the placement checks run every time. A build folder from
before the digests, whose results are known to match the current commit, is taken over once by `make adopt`
with the settings of later runs, which writes the digests through the base's sign-off and fails on a
missing result.

`build/` may be a link to a cache folder. CI must end within 20 minutes. A dry run of `.ci/run` from a fresh
clone of d08252b with an empty HOME, under nice beside the finishing steps of a 12-thread ECO round, printed
"ci: 4 passed, 0 failed" after 996 s; the commits after it change documents and run records only. The last dry run on an idle machine, at c94f425, took 1,112 s. Earlier dry runs took 957 to 1,178 s. CI on its own machine took 731 s at its last landing (stop 17) and
1,126 s at stop 12.

The own checks cover what `signoff` does not measure: `scripts/check_targets.tcl` (outline, utilization, SLVT
share, pin sides and order), `scripts/reset_x.sh` (four-state Icarus simulation in which no control output is
unknown after reset, on the RTL and the final netlist), `scripts/scan_shift.py` (shift through all 17 chains of
the final netlist), `scripts/idle_power.sh` (idle against full-load standard-cell power from the workload's two
phases), `scripts/clock_report.tcl` (insertion delay and spread, a corner at a time) and, for the 1.0 GHz
revision, `scripts/check_eco.tcl` (cells added or moved by the ECO rounds within 3%, macros and power grid
unchanged). The floorplan check in CI also bounds the scan enable tree's loads and span a driver. Each was seen
to fail on a bad input kept in `tests/cases/`. The ECO's last step (`flow/eco_connect.tcl`), which fails if a supply pin is on no supply
net, was seen to fail on the copy that `tests/cases/eco_connect_open_supply.tcl` damages.
The placement's supply check (`flow/check_supply.tcl`, a session for each supply net) was seen to fail on
both nets, on its count of open supply pins and on the grid check, with the copy of the placed database that
`tests/cases/check_supply_open.tcl` damages.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | the Verilog, one module a file |
| tb/ | the top-level testbench, its AXI and register models, overwriting SRAM models |
| model/ | the reference model used by the bench, and the Murphi models |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS configuration and hook scripts: synthesis, scan swap and stitching, floorplan, pins, power grid, clock tree, routing, ECO, hand-off, checks, and a static drop estimate for grid changes |
| scripts/ | the own checks, the layout picture, the drop map and the feed point generator |
| tests/ | benches of the own checks, and the bad inputs that each was seen to fail on |
| signoff/ | sign-off configuration, the specification's limits, feed points, pending items |
| doc/ | specification, interface, design review, integration notes |
| eco/ | the 1.0 GHz ECO round scripts and their make targets |
| runs/ | the table of runs and a record of each run that decided something |

## Closed and open

Closed: release 1.1 (c94f425, release_1_1: `make release` from a clean checkout with an empty build folder
in 4 h 28 min, SIGNOFF PASS with `--release` at 960 MHz and at 1.0 GHz, all own checks of both revisions),
which replaces release 1.0 (f779130, release_1_0); the RTL at full size, the bench (both figures met),
coverage (100% of lines and branches, in CI), mutants (at the bar over all modules and in control logic, and
every survivor of the draw on the RTL of 5a0e20f either killed by a test or proved equivalent, below), the
two Murphi models with the pending-miss update stage, placed timing within 2.2% of the period with the reset arcs at
+124 and +177 ps (place_r13), the minimum reset lengths (Edisto-RFE interface, Reset) with the bench and the
four-state check held to them on the RTL and the final netlist, the scan shift through all 17 chains, the
drain write rule (Edisto-RFE interface, Drain writes) with seeds 1 to 200 of `test=mixed` passing outside
CI (bench_mixed_r1), the ECO's timing read as sign-off reads it, one corner a session (eco_timing_r1), the
960 MHz ECO's hold cells (the tree step clocks each data SRAM from its input registers' branch: 331 cells
added over the three rounds against 1,442 in release 1.0, runs/hold_tree_r1.rst and hold_route_r1), and a
1.0 GHz round whose repairs change no net keeps its routing (6930947; in hold_route_r1 such a round ran an
unneeded whole-design detailed route of 26.9 GB and was stopped by the OOM killer). Main at d08252b: the
mended design with SIGNOFF PASS at 960 MHz and at 1.0 GHz by `signoff run --record` (signoff_r9), with the
clock buffer inputs that signoff_r8 left over the slew limit repaired by the new pass.
Open:

- Main (signoff_r9) is signed off but is not a release: its base and first two ECO rounds come from
  signoff_r8's build (c6b408a) by digest, the clock buffer input pass's routed database from a stopped
  start, and no `make release` from a clean checkout and an empty build folder has run on it (about 4.5
  hours). `make eco` from an empty build folder has not run the new pass and the last round in one recipe.
- In a trial on signoff_r8's database, clock repeaters made before a round reads its extraction again were
  timed after that read as if their nets had no wire (31 ps of slew at a leaf input that the estimate put at
  131 ps; runs/signoff_r9.rst). The rounds' other clock buffers (the clock slew repair's and the port
  register balance's) are made the same way, so their groups are likely timed alike for the rest of their
  round; not measured. Each round's result is extracted and signed off anew, so this would cost repair
  quality, not sign-off; the clock buffer input pass avoids it by ending routed, before the last round.
- A round that extracted its unfinished source in its own session began its detailed route with 3,784,564
  markers and crashed (signoff_r9's second start); rounds now stop without their source's finished
  extraction. The cause inside the tools was not traced.
- The own clock report (`scripts/clock_report.tcl`) reads the registers' late mean at SS as 600.1 ps on
  signoff_r9's final database, where sign-off gives 555.4 ps (its early mean, 510.8 ps, and the late one
  average to sign-off's figure); on release 1.1 the report's late mean equalled sign-off's. Not traced; the
  table gives sign-off's figure.
- The hand-off SDC names one reference pin a clock, chosen at the slow corner; sign-off chooses one at each
  corner, so at FF port slacks read with the delivered file differ from sign-off's by a few ps (Edisto-RFE
  integration notes, Views). Its check's bad inputs (the old copied file, a dropped port delay, a stripped
  reference pin) were made by hand and are not kept in tests/cases/.
- Thin margins: hold at FF is +3.67 ps at 960 MHz and +3.25 ps at 1.0 GHz on main (signoff_r9), +2.57 and +1.40
  ps in release 1.1. One endpoint,
  `u_fill.beat_data_q[202]` D, stays at +0.84 ps hold at FF in the rounds' two-corner view, under their
  margins; the hold repair leaves it (RSZ-0064) and no round takes it up another way.
- The ECO's repair sessions load both corners and read up to 1.77 ps better than sign-off (eco_timing_r1).
  Their margins cover it, and sign-off judges each round one corner at a time.
- Port register skew is 39.9 ps against 52.08 ps at 960 MHz and 50.0 ps at 1.0 GHz (release_1_1). On the new
  base it is 68.1 ps (signoff_r7, data SRAM 13's chip enable register, the tree's latest leaf) and fails
  sign-off at both periods; until 70a486f the ECO acted only on the early side (ECO_PORT_EARLY). The move of
  late port registers (70a486f, with its setup rule in d12d3e2 and 3140220) moved SRAM 13's, 3's and 7's
  chip enable registers in fix2's first round, and fix2's 960 MHz sign-off gave **SIGNOFF PASS** (28
  checks) with port register skew 35.8 ps, but setup +3.62 ps at SS and hold +1.20 ps at FF, under
  release 1.1's +13.05 and +2.57 ps: the fix cost the setup margin, cause not traced (runs/signoff_r7.rst).
  fix2's 1.0 GHz round and sign-off were lost with their machine. signoff_r8, with the same fix on the
  mended design, reads 36.1 ps at 960 MHz, and signoff_r9 39.5 ps: the clock buffer input pass clocked the
  leaf that stays on each repaired net earlier, and one port register of the fill unit went to 55.0 ps early
  before the pass gave it a series buffer.
- Release 1.2 (the clock tree to its plan) was not made: its base failed sign-off at both periods
  (signoff_r7, above). Main carries the same tree step on the mended design and passes (signoff_r9), but no
  `make release` has run on it.
- Setup margins on main are under release 1.1's: +8.18 ps at 960 MHz and +3.59 ps at 1.0 GHz (signoff_r9)
  against +13.05 and +6.86 ps. Hold at FF is above them (+3.67 and +3.25 ps against +2.57 and +1.40). The
  new tree gave the setup margin away (signoff_r7: +12.58 ps at 960 MHz on its base), and no step has taken
  it back. signoff_r7's hold miss at FF at 1.0 GHz (-0.92 ps on axi_rdata[231] to u_fill.beat_data_q[231],
  where sign-off's reference register for the input delays moved 2.4 ps between the two revisions) does
  not recur in signoff_r9, whose round ran afafcad's margin and delay cell step (no delay cell was needed).
- Clock tree goals missed on tree_r7's routed base (extracted, SS): mean register insertion 550.1 ps against
  the plan's 500, limited by the builder's delay chains (up to nine buffers after a unit gate), which no
  attempt has shortened; data SRAMs 70.5 ps ahead of their input registers against 90, limited by the taps'
  reach and the pin repeater (tree_r6's higher taps reached 81.1 ps for 370 more hold cells); 6,816 hold
  cells against at most 6,000, of which 5,010 are on functional register paths whose capture clock is up to
  45 ps later at FF. The specification's expected figures are corrected to these, with the reasons
  (Edisto-RFE specification, Clock tree). The spread (138.2 ps) and the SRAM clock pin slew (19.5 ps at TT)
  meet the plan before the ECO; release 1.1's ECO rounds added about 35 ps of early tail to its spread
  (clock_cause_r1), and that has not been read on the new base.
- Power is not recovered by the new tree: full-load standard-cell power at TT on the routed base is
  28.96 mW against 28.71 mW, because the hold cells cost 0.16 mW and the 142 clock cells added by the
  lifts, repeaters and link buffers 0.29 mW; on the final databases 29.01 mW against release 1.1's 28.78 mW
  at 960 MHz and 30.26 against 30.02 mW at 1.0 GHz (signoff_r7). The clock network is 44.7% of standard-cell power
  (scripts/power_groups.tcl).
- The late-leaf step of the tree moves nothing: the five late leaves it finds hang on nets that also feed
  tree cells (tree_r3).
- The new base's routed setup is -70.7 ps and -13.20 ns at SS against -61.7 ps and -9.88 ns on release 1.1's
  base, on the same lock counter and retry paths; the tree step's setup TNS after its 50-move repair is
  -1.53 ns (release 1.1: -1.61).
- The design has about 103,700 cells after synthesis against the plan's estimate of about 50,000 (Edisto-RFE
  specification, Pending-miss depth).
- CI has come close to its bound of 20 minutes (dry runs from a fresh clone 1,112 to 1,178 s on this
  machine; 792 to 1,082 s on CI's own). Its longer half is one chain, synthesis, floorplan, placement and the
  placement check, each mostly on one thread, while the function checks end about 8 minutes earlier. The
  placement check's two grid checks now run as sessions of their own beside it (3f240b1), which took the
  longest placed check from 123 s to 41 s at one thread under load. A dry run of `.ci/run` from a fresh
  clone of d18cbae with an empty HOME, under nice beside a 12-thread ECO run, printed "ci: 4 passed, 0
  failed" after 769 s; it has not been timed on an idle machine.
- The bench keeps both frames open for a candidate accepted while a drain write that a reset cut is
  pending, and checks only their order and the drain's gap between them. No bench run has reached that
  case (bench_mixed_r1).
- Mutants: the draw on the mended RTL (5a0e20f) has five survivors. The equal cold pairs of
  `test=cold_then_hits` catch control#90, entry 0's order bit of a reorder entry allocated as it is freed
  (d1feef0). The quad order hold branch (all#3), the assembler gate's test enable (all#14) and r_valid's reset
  (control#99) are proved equivalent to the RTL by `scripts/mutant_proof.sh` (ABC's PDR, runs/mutants_r1.rst),
  and the tag error term (all#19, ``hit_tag[2]`` in ``u_error``) in three steps by
  `scripts/mutant_proof_19.sh` (tag clear condition by 4-step induction, the lookup core's lemma set on one
  freely chosen tag word by 1-step induction, the assumed miter by PDR, runs/mutants_r3.rst). All four proofs
  exit 0 at 53a523c, in 574, 379, 103 and 562 s (runs/mutants_r4.rst). What these proofs leave unchecked:
  every model starts from the all-zero state, so a power-up state in which flops without a reset hold other
  values is not covered; the arguments that the tracked tag word and the cut models only add behaviours, and
  that steps A, B and C chain, are written out but not machine-checked; the SAT answers come without a
  checkable certificate; and the error-flag difference that the assumed miter first failed on was found by a
  bounded run outside the script. Sign-off's mutant check still counts those four as survivors; it passes its
  bars (90% over all modules, 95% in control logic) with them.
