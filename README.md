# Edisto-RFE

Edisto-RFE is the reference fetch engine of one encoder core of a cloud video encoder. The motion search sends it
candidate motion vectors, and for each one it returns a 32x32 luma window of a reference frame, one 32-pixel row a
cycle. A cache of 512 tiles of 8x8 pixels in 16 data SRAMs and 8 tag SRAMs sits in front of memory, a
pending-miss table merges overlapping misses so that each tile is read once over AXI4, and a reorder window of 16
candidates releases windows in the order they complete, so that a miss never stalls a later hit. The block is
built flat in ASAP7 and is to close at 960 MHz, then at 1.0 GHz by timing ECO on the routed database.

![routed layout of signoff_r5, cells coloured by unit](runs/images/signoff_r5.png)

## Status

The block is **signed off at 960 MHz** by `make signoff` at 65a3181 (runs/signoff_r5.rst): `signoff run`
gave SIGNOFF PASS, 28 checks passed and none open, and all six own checks passed (targets, the four-state
reset check on the RTL and the final netlist, the scan shift through 17 chains, idle power at 6.93%, the
clock report). The run kept signoff_r2's synthesis, placement, clock tree and route (the base), whose inputs
have not changed since, and rebuilt the three ECO rounds, the swaps, GDS, the hand-off views, sign-off and
the own checks. It ran in three parts: the rounds ran once at 6d00bf9 and make stopped at the last swaps
(ODB-0368); at 98fae00 it went on to SIGNOFF FAIL on grid and ir, since 2,160 clock buffers had their supply
pins on no net; at 65a3181, with a last step that connects them, to SIGNOFF PASS. The ECO scripts are the
same at the three commits, so this is the database that `make signoff` at 65a3181 builds from the base.
Setup +3.55 ps at SS, hold +3.88 ps at FF, port registers at most 40.1 / 42.2 / 41.9 ps from the mean at SS /
TT / FF against 52.08, clock pin slew 49.3 ps at TT. The commits after 65a3181 change only records, documents and a test
input (tests/cases/). The flat design is the only level, so there is no flat timing across a hierarchy to run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| window throughput, all hits (bench_window_cycles) | at most 32 cycles | 32 | signoff_r5, sign-off's bench |
| first row after acceptance (bench_first_row_cycles) | at most 20 cycles | 20 | signoff_r5, sign-off's bench |
| core clock setup at SS, placed, ideal clocks | within about 5% of 1041.6 ps | -22.8 ps (2.2%) | place_r13, signoff_r2's placement, kept by signoff_r5 |
| core clock setup at SS, routed, extracted | 960 MHz (1041.6 ps) | +3.55 ps at SS (signoff_r4: +7.93; signoff_r2: -12.0 ps on 61 endpoints) | signoff_r5, sign-off's slack check |
| hold at SS, TT and FF | 8 ps uncertainty | met in every mode and corner, +3.88 ps at FF | signoff_r5, sign-off's slack check |
| slew, capacitance, fanout | Liberty's and the SDC's | met at every corner, worst 310 ps against 320 (signoff_r2: 385 ps on 20 pins) | signoff_r5, sign-off's electrical check |
| clock insertion at SS, extracted | plan: about 500 ps | 557 ps mean for the registers at SS, 326 at FF, on the final database (signoff_r1 635) | signoff_r5, scripts/clock_report.tcl |
| clock pin slew at TT | at most 60 ps | 49.3 ps, no pin over (signoff_r2: 138 ps on 24 pins) | signoff_r5, sign-off's clocks check |
| core clock after ECO | 1.0 GHz | no round on the base; the base at 1.0 ns: -26.5 ps, 493 endpoints, SLVT 0% | signoff_r5, make eco1g0-margin |
| starting utilization, outline | 50%, about 1.3:1, die at most 55,800 um2 | core 266.8 x 205.2 um (1.30:1), die 268.974 x 207.36 um (55,774 um2) | scripts/check_targets.tcl, flow/config.mk |
| signal routing | M1 to M7 | M2 to M7, no overflow, no router violation after the last ECO round | signoff_r5 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass; the last ECO round's router ended with no violation | signoff_r5 |
| SLVT share of cells | at most 25% | 0% (0 of 129,139 cells; 12,550 LVT) | signoff_r5, eco/margin.tcl's count |
| static IR drop | 2% a rail | 1.46% VDD, 1.15% VSS (ir passes) | signoff_r5 |
| idle standard-cell power | at most 15% of full load | 6.93% (2.01 mW idle of 28.98 mW) | signoff_r5, scripts/idle_power.sh |
| standard cells (estimate) | about 50,000 | 103,675 after synthesis (sign-off's count), 129,139 after the ECO | signoff_r2 synthesis, signoff_r5 |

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
| `make signoff` | every stage from a clean checkout, the hand-off views, `signoff run` and the own checks (at 12 threads: about two hours to the finished base, 2 h 40 min for the three ECO rounds, one hour for the last swaps, GDS, the views, sign-off and the checks) |
| `make checks` | the own checks alone on the final database |
| `make eco1g0-round-1 eco1g0-signoff eco1g0-timing eco1g0-checks eco1g0-handoff` | the 1.0 GHz revision: ECO round 1 on a copy of the base's final database, its sign-off (`signoff/edisto_rfe_1g0.toml`), its timing, its own checks and its hand-off views under `build/handoff_1g0` |
| `make picture` | the layout picture of the placed database (or of `PICTURE_ODB`) in `PICTURE`, with cells coloured by unit, macros named and fill left out |

`build/` may be a link to a cache folder. The last CI on record (stop 12) took 1,126 s against the bound of 20
minutes; the two before it 1,175 s and 1,392 s. The placed database's three checks now run side by side and the placement check loads the slow
corner alone: a dry run of `.ci/run` from a fresh clone with an empty HOME at commit bc9f2de took 1,178 s
("ci: 4 passed, 0 failed"; synthesis 4:46, floorplan and placement 11:26, the checks 3:22, the function half
done well before), with one core of the machine busy elsewhere. The placement check alone at 398e648 took
165 s against 202 s. A dry run the same way at 2263ac9, with the machine otherwise idle, took 957 s ("ci: 4
passed, 0 failed"). A dry run the same way at a227651 took 1,062 s ("ci: 4 passed, 0 failed"). That is under the bound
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

Closed: sign-off at 960 MHz (signoff_r5: SIGNOFF PASS, every check of `signoff run`, from `make signoff` at
65a3181, with all six own checks passing), the RTL at full size, the bench (both figures met), coverage (100%
of lines and branches, in CI), mutants (at the bar over all modules and in control logic), the two Murphi
models with the pending-miss update stage, placed timing within 2.2% of the period with the reset arcs at
+124 and +177 ps (place_r13), the minimum reset lengths (Edisto-RFE interface, Reset) with the bench and the
four-state check held to them on the RTL and the final netlist, and the scan shift through all 17 chains.
The hand-off views from signoff_r5 on are written without the SDC's driving cell; the timing models handed
over before it gave clock-to-output about 12 ps late at FF (Edisto-RFE integration notes, Views).
Open:

- signoff_r5 reused signoff_r2's base through the routed and finished database, since none of its inputs
  changed, with the files' dates set back by hand: the flow is ORFS's, which redoes a stage when its
  inputs are newer, not when their content changes. It ran in three parts (above), and the last step's
  stamp was deleted by hand when its recipe changed.
- Each ECO round times the nets that it changes by estimate, and its sessions load two corners, which read
  hold at FF 8.2 ps worse than one corner alone on signoff_r5's final database (-4.33 against +3.88 ps);
  the rounds repair by that reading. Setup at SS has 3.55 ps of margin (signoff_r4: 7.93).
- After each DRT-1231 stop, the ECO router's restart settled at a count of its own (5,220 in the first
  round, 99 in the second) and kept it; the next round's route cleared both, the last ended with none, and
  sign-off's routing, DRC and LVS pass. Not explained.
- Port register skew has about 10 ps of margin (42.2 ps at TT against 52.08, signoff_r5); the ECO reads it in a
  two-corner session and acts only on the early side by rule (ECO_PORT_EARLY); a late port register is
  reported, not repaired.
- Clock tree: the mean insertion is about 550 ps at SS against the plan's 500, and the data SRAMs are clocked
  40 to 170 ps after their registers instead of 90 ps before, after three attempts (cts_r1, cts_r4 and
  cts_r5, signoff_r2); the tree step leaves about 21,000 hold cells. The data SRAM clock pins read 100 to
  260 ps of slew at SS; sign-off does not judge macro clock pins, and the ECO leaves them as they are.
- The 1.0 GHz revision: no round has run on the base. At 1.0 ns the signoff_r5 database misses by 26.5 ps
  on 493 endpoints (TNS -4.30 ns), with no SLVT used.
- The design has about 103,700 cells after synthesis against the plan's estimate of about 50,000 (Edisto-RFE
  specification, Pending-miss depth).
- CI took 1,126 s on its own machine at its last run (stop 12), close to the bound of 20 minutes.
- Mutants over all modules sit at the bar. Some seeds of ``test=mixed`` (6, 37 and 38) fail with a false
  "ARID outside that bank's pending-miss entries": a candidate accepted while a geometry or base write is
  still unacknowledged can use either frame, and the bench keeps one tag set per tile address. The seeds
  that CI runs (2 and 3) pass.
- Of the five survivors of the mutant draw at 39aba2e, the backpressure run now catches the reorder room
  term of ``cand_ready``. The quad order hold branch, the assembler gate's test enable and r_valid's reset
  are proved equivalent to the RTL by `scripts/mutant_proof.sh`, from the all-zero start with the register
  port side cut out (runs/mutants_r1.rst), and sign-off still counts them as survivors. The tag error term
  (``hit_tag[2]`` in ``u_error``) is not proved.
