# Edisto-RFE

Edisto-RFE is the reference fetch engine of one encoder core of a cloud video encoder. The motion search sends it
candidate motion vectors, and for each one it returns a 32x32 luma window of a reference frame, one 32-pixel row a
cycle. A cache of 512 tiles of 8x8 pixels in 16 data SRAMs and 8 tag SRAMs sits in front of memory, a
pending-miss table merges overlapping misses so that each tile is read once over AXI4, and a reorder window of 16
candidates releases windows in the order they complete, so that a miss never stalls a later hit. The block is
built flat in ASAP7 and is to close at 960 MHz, then at 1.0 GHz by timing ECO on the routed database.

![routed layout of signoff_r6, cells coloured by unit](runs/images/signoff_r6.png)

## Status

**Release 1.0 is commit f779130** (tag release-1.0, runs/release_1_0.rst). `make release` ran once, in one
piece, in a fresh clone of that commit with an empty build folder: the base, the three 960 MHz ECO rounds,
the 1.0 GHz round, both sets of hand-off views, both sign-offs and both sets of own checks in 3 h 42 min at
the pinned thread counts. `signoff run --release` gave **SIGNOFF PASS** on both configurations:
`signoff/edisto_rfe.toml` (960 MHz) with 29 checks passed, `signoff/edisto_rfe_1g0.toml` (1.0 GHz) with 30,
frozen and equiv against the frozen netlist included, and the record check against runs/signoff.csv passed
in both. All six own checks of each revision passed ("checks: all 6 passed", "1.0 GHz checks: all 6
passed"). The build repeats signoff_r6 and eco1g0_r1 exactly (same netlists, same reports), so the figures
below are those of the release run and equal theirs. One ECO round closed the 1.0 GHz revision by 2,426
threshold swaps to LVT, with no cell added, moved or resized and no net rerouted.

Commits after f779130 on main add records, proof scripts and a change to the tree step
(flow/post_cts.tcl, 8f530eb, runs/hold_tree_r1.rst) that is not in the release and not yet signed off: a
`make signoff` at main builds a different base from the released one (Open).

| target | limit | 960 MHz (release_1_0 at f779130, as signoff_r6) | 1.0 GHz (release_1_0 at f779130, as eco1g0_r1) |
| --- | --- | --- | --- |
| window throughput, all hits (bench_window_cycles) | at most 32 cycles | 32 | 32 (same RTL) |
| first row after acceptance (bench_first_row_cycles) | at most 20 cycles | 20 | 20 (same RTL) |
| setup at SS, 5% OCV, 30 ps uncertainty | 1041.6 ps / 1000 ps | +5.37 ps (signoff_r5: +3.55) | +4.30 ps (base at 1.0 ns: -32.2 ps, 537 endpoints) |
| hold at SS, TT, FF, 8 ps uncertainty | met | +2.97 ps at FF, +10.1 SS, +8.4 TT (signoff_r5: +3.88 FF) | +1.22 ps at FF, +10.7 SS, +8.4 TT |
| port shares 40%, 55%, 45% (port register skew) | 52.08 ps / 50.0 ps | met, 46.4 ps worst | met, 46.4 ps worst against 50.0 |
| slew, capacitance, fanout | Liberty's and the SDC's | met at every corner | met at every corner |
| clock pin slew at TT | at most 60 ps | 48.5 ps | 48.6 ps |
| clock insertion at SS, extracted | plan: about 500 ps | 556.8 ps mean for the registers at SS (spread 215.6), 325.6 at FF (make checks) | the same tree: 556.8 ps at SS, 325.6 at FF (make eco1g0-checks) |
| signal routing | M1 to M7 | M2 to M7, no router violation, drc and lvs pass | the base's wires, no net rerouted; drc and lvs pass |
| static IR drop | 2% a rail | 1.46% (10.2 mV) | 1.50% (10.5 mV) |
| SLVT share of cells | at most 25% | 0% (0 of 129,087; 12,308 LVT) | 0% (14,734 LVT), scripts/check_targets.tcl |
| idle standard-cell power | at most 15% of full load | 6.92% (2.01 of 28.98 mW, make checks) | 6.91% (2.09 of 30.23 mW, make eco1g0-checks) |
| cells added or moved by the ECO rounds | at most 3% (3,110 cells) | not applicable | 0 added, 0 moved, 0 resized, 2,426 threshold swaps (scripts/check_eco.tcl) |
| starting utilization, outline | 50%, about 1.3:1, die at most 55,800 um2 | core 266.8 x 205.2 um (1.30:1), die 55,774 um2, 54.3% placed | same outline |
| standard cells (estimate) | about 50,000 in the plan, corrected to 103,268 after trial synthesis (Edisto-RFE specification, Sizes and margins) | 103,675 after synthesis, 129,087 placed after the ECO | 129,087 (threshold swaps only) |

Figures are sign-off's (the reports of release_1_0's two `--release` runs, equal to signoff_r6's and
eco1g0_r1's) unless named; the own checks' figures come from the same run (runs/release_1_0.rst). The flat design
is the only level, so there is no flat timing across a hierarchy to run.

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
| `make signoff` | every stage of both revisions whose digest changed: the base, the three ECO rounds, then the 960 MHz hand-off views, `signoff run` and own checks beside the 1.0 GHz round, its sign-off, own checks and views; the two sign-off runs take turns (release_1_0 from an empty build folder: 58 min to the finished base, 1 h 33 min for the ECO rounds, 1 h 11 min for the two revisions side by side at 7 and 8 threads, 3 h 42 min in all) |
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

`build/` may be a link to a cache folder. The last CI on record (stop 12) took 1,126 s against the bound of 20
minutes; the two before it 1,175 s and 1,392 s. The placed database's three checks now run side by side and the placement check loads the slow
corner alone: a dry run of `.ci/run` from a fresh clone with an empty HOME at commit bc9f2de took 1,178 s
("ci: 4 passed, 0 failed"; synthesis 4:46, floorplan and placement 11:26, the checks 3:22, the function half
done well before), with one core of the machine busy elsewhere. The placement check alone at 398e648 took
165 s against 202 s. A dry run the same way at 2263ac9, with the machine otherwise idle, took 957 s ("ci: 4
passed, 0 failed"). A dry run the same way at a227651 took 1,062 s ("ci: 4 passed, 0 failed"). A dry run the same way at c705d1f, with the bench and mutant tests of this session, took 1,173 s ("ci: 4 passed, 0 failed"). That is under the bound
here; CI's own machine has been slower.

The own checks cover what `signoff` does not measure: `scripts/check_targets.tcl` (outline, utilization, SLVT
share, pin sides and order), `scripts/reset_x.sh` (four-state Icarus simulation in which no control output is
unknown after reset, on the RTL and the final netlist), `scripts/scan_shift.py` (shift through all 17 chains of
the final netlist), `scripts/idle_power.sh` (idle against full-load standard-cell power from the workload's two
phases), `scripts/clock_report.tcl` (insertion delay and spread, a corner at a time) and, for the 1.0 GHz
revision, `scripts/check_eco.tcl` (cells added or moved by the ECO rounds within 3%, macros and power grid
unchanged). The floorplan check in CI also bounds the scan enable tree's loads and span a driver. Each was seen
to fail on a bad input kept in `tests/cases/`. The ECO's last step (`flow/eco_connect.tcl`), which fails if a supply pin is on no supply
net, was seen to fail on the copy that `tests/cases/eco_connect_open_supply.tcl` damages.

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

Closed: release 1.0 (f779130, release_1_0: `make release` from a clean checkout with an empty build folder
in 3 h 42 min, SIGNOFF PASS with `--release` at 960 MHz and at 1.0 GHz, all own checks of both revisions),
the RTL at full size, the bench (both figures met), coverage (100% of lines
and branches, in CI), mutants (at the bar over all modules and in control logic), the two Murphi models with
the pending-miss update stage, placed timing within 2.2% of the period with the reset arcs at +124 and
+177 ps (place_r13), the minimum reset lengths (Edisto-RFE interface, Reset) with the bench and the
four-state check held to them on the RTL and the final netlist, the scan shift through all 17 chains, the
drain write rule (Edisto-RFE interface, Drain writes) with seeds 1 to 200 of `test=mixed` passing outside
CI (bench_mixed_r1), and the ECO's timing read as sign-off reads it, one corner a session (eco_timing_r1).
Open:

- The 1.0 GHz revision has 1.22 ps of hold at FF and 4.30 ps of setup at SS. Its round's first run left
  6,042 nets without wires, which sign-off read as hold -34.8 ps at FF (runs/eco1g0_r1.rst); the round now
  fails on any such net.
- Main is ahead of the release: the tree step's change (8f530eb, below) is not in release 1.0. Both
  revisions of its base sign off (hold_route_r1), but no `make release` of it has run.
- A 1.0 GHz round that only swaps thresholds still starts the incremental route when a hold endpoint sits
  under its 1 ps margin, even if the hold repair adds nothing, and then routes the whole design in detail
  (26.9 GB on hold_route_r1's base). Beside the 960 MHz sign-off that ran out of memory once.
- The 960 MHz ECO's first round still adds about 1,400 hold cells (1,379 HB4) in every build so far. The
  routed base misses hold by 84.4 ps at FF on 760 endpoints, 616 of them SRAM inputs. Cause (hold_tree_r1):
  the tree step took each data SRAM's clock tap from another branch than its write registers', up to 230 um
  away, so the data SRAMs were clocked up to 180 ps after those registers at FF, and the hold repair then
  ended on its default pass limit. flow/post_cts.tcl now takes the taps from the input registers' branches
  within 40 um and runs the hold repair to its margin (8f530eb); replayed at the tree step it met hold
  (+8.8 ps at FF, estimate) with 5,432 fewer hold cells, and setup TNS after the tree step's 50-move repair
  was -1.61 ns against -0.87. Built on through route and the first ECO round (hold_route_r1, 3495d0e): the
  routed base reads hold -23.3 ps against -84.4, and the first round added 315 cells (278 HB4) against
  1,423 (1,379 HB4), 331 over the three rounds against 1,442, with setup +13.05 ps at SS and hold
  +0.84 ps at FF in the last round's view (one endpoint left under the round's 5 ps margin, RSZ-0064). Its
  sign-offs pass at both periods (SIGNOFF PASS, 28 and 29 checks, with `--record`; both revisions' own
  checks pass): 960 MHz setup +13.05 ps at SS, hold +2.57 ps at FF, port register skew 39.9 ps; 1.0 GHz
  setup +6.86 ps, hold +1.40 ps at FF, 2,652 threshold swaps; 122,544 cells against 129,087; the SRAMs
  are now clocked 48 ps before the registers' mean at SS. runs/signoff.csv holds these figures. It is no
  release yet: the 1.0 GHz round was stopped once by the OOM killer (an unneeded detailed route of 26.9 GB
  beside the 960 MHz sign-off) and its half was run again as separate make targets, so it did not come from one `make
  signoff` of a clean checkout. Release 1.0 does not have the change.
- The ECO's repair sessions load both corners and read up to 1.77 ps better than sign-off (eco_timing_r1).
  Their margins cover it, and sign-off judges each round one corner at a time.
- Port register skew has about 6 ps of margin at 960 MHz (46.4 ps against 52.08) and 3.6 ps at 1.0 GHz
  (against 50.0, release_1_0); the ECO acts only on
  the early side by rule (ECO_PORT_EARLY), and a late port register is reported, not repaired.
- Clock tree: the mean insertion is about 550 ps at SS against the plan's 500, and the data SRAMs are clocked
  40 to 170 ps after their registers instead of 90 ps before, after three attempts (cts_r1, cts_r4 and
  cts_r5, signoff_r2), in release 1.0; main's tree step clocks them 48 ps before the registers' mean
  (hold_route_r1), still short of 90. The data SRAM clock pins read 100 to 260 ps of slew at SS; sign-off does not judge
  macro clock pins, and the ECO leaves them as they are.
- The design has about 103,700 cells after synthesis against the plan's estimate of about 50,000 (Edisto-RFE
  specification, Pending-miss depth).
- CI took 1,126 s on its own machine at its last run (stop 12), close to the bound of 20 minutes.
- The bench keeps both frames open for a candidate accepted while a drain write that a reset cut is
  pending, and checks only their order and the drain's gap between them. No bench run has reached that
  case (bench_mixed_r1).
- Of the five survivors of the mutant draw at 39aba2e, the backpressure run now catches the reorder room
  term of ``cand_ready`` (3dea3b8; 27 of 30 over all modules in signoff_r6). The quad order hold branch,
  the assembler gate's test enable and r_valid's reset are proved equivalent to the RTL by
  `scripts/mutant_proof.sh` (ABC's PDR, an unbounded proof), from the all-zero start with every input free
  and the register port side cut out (runs/mutants_r1.rst); a power-up state in which flops without a reset
  hold other values is not covered, and sign-off still counts them as survivors. The tag error term
  (``hit_tag[2]`` in ``u_error``) is not proved: its run timed out at 7,200 s. Its miter is proved under an
  invariant of the RTL, but that invariant and the tag clear condition it rests on are not proved yet
  (runs/mutants_r2.rst).
