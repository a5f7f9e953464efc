# Edisto-RFE

Edisto-RFE is the reference fetch engine of one encoder core of a cloud video encoder. The motion search sends it
candidate motion vectors, and for each one it returns a 32x32 luma window of a reference frame, one 32-pixel row a
cycle. A cache of 512 tiles of 8x8 pixels in 16 data SRAMs and 8 tag SRAMs sits in front of memory, a
pending-miss table merges overlapping misses so that each tile is read once over AXI4, and a reorder window of 16
candidates releases windows in the order they complete, so that a miss never stalls a later hit. The block is
built flat in ASAP7 and is to close at 960 MHz, then at 1.0 GHz by timing ECO on the routed database.

![placed layout](runs/images/place_r4.png)

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models and the flow through placement
stand; clock tree, routing, GDS and the full sign-off run are the next work (see Open items).

| target | limit | measured | source |
| --- | --- | --- | --- |
| window throughput, all hits (bench_window_cycles) | at most 32 cycles | 32 | bench, commit c8063af |
| first row after acceptance (bench_first_row_cycles) | at most 20 cycles | 20 | bench, commit c8063af |
| core clock, setup at SS 0.63 V 100 C | 960 MHz (1041.6 ps) | -80.3 ps after placement, ideal clocks (missed) | runs/place_r4, commit c8063af |
| core clock after ECO | 1.0 GHz | not run | |
| hold at SS and FF | 8 ps uncertainty | not run (no clock tree yet) | |
| starting utilization, outline | 50%, about 1.3:1 | 49.7% placed, 50.8% with the SRAM hold buffers; core 266.8 x 205.2 um (1.30:1) | runs/place_r4 |
| signal routing | M1 to M7 | M2 to M7 set, not routed yet | flow/config.mk |
| SLVT share of cells | at most 25% | 0% (SLVT not in the libraries used) | flow/config.mk |
| static IR drop | 2% a rail | not run | |
| idle standard-cell power | at most 15% of full load | not run | |
| standard cells (estimate) | about 50,000 | 102,148 after synthesis | runs/place_r4 |

## Tools

The project needs the installed `signoff` command (the sign-off of every check it names), OpenROAD-flow-scripts
with OpenROAD and Yosys, Verilator 5, Icarus Verilog, KLayout and, for `make model` only, rumur (Debian package
`rumur`). Nothing else is fetched.

## Use

| command | what it does |
| --- | --- |
| `bash .ci/run` | the CI: `make ci` |
| `make ci` | lock, design, bench and mutants through `signoff`, the flow through placement with its checks, the floorplan check, and `signoff --early` on the placed database |
| `make lint` | Verilator lint of the RTL |
| `make bench` | `signoff run --only lock,design,bench` |
| `make model` | the two Murphi models and their fault runs (outside CI, about 12 minutes) |
| `make synth floorplan place` | the flow stages, results under `build/flow` |

`build/` may be a link to a cache folder. A stage reruns when its inputs change. A dry run of the CI from a
fresh clone took 19 minutes on this machine (commit 6d2c03b) and repeated place_r4's timing exactly.

## Layout of the repository

| folder | contents |
| --- | --- |
| rtl/ | the Verilog, one module a file |
| tb/ | the top-level testbench, its AXI and register models, overwriting SRAM models |
| model/ | the reference model used by the bench, and the Murphi models |
| constraints/ | SDC for the modes `func` and `shift` |
| flow/ | ORFS configuration and hook scripts: synthesis, scan swap, floorplan, pins, power grid, checks |
| scripts/ | project checks that `signoff` does not make |
| signoff/ | sign-off configuration, the specification's limits, pending items |
| doc/ | specification, interface, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Open items

Closed so far: the RTL at full size, the bench (twelve runs, both figures met), mutants (26 of 30 over all
modules and 14 of 20 in control logic, each exactly at its bar, CI dry run at commit 6d2c03b), coverage (100%
of lines and branches), the two
Murphi models, the constraints of both modes, and the flow through placement with its checks. The
sign-off list stands in `signoff/pending`. Open:

- Setup at placement misses 960 MHz by 80.3 ps (TNS -0.7 ns, runs/place_r4), against the aim of about 5% of
  the period (52 ps). The worst path is a high-fanout select flop of the reorder window's give-back; the next
  ones fold this cycle's give-back and tile-row retire into the lock counts that the next quad reads.
- The reset arc from `core_rst_n` to `axi_rready` misses its bound by 31.8 ps: the wire runs from the reset
  pin on the south edge to the AXI pins on the north edge. A synchronizer of its own made it worse
  (runs/place_r5) and was dropped.
- Clock tree, routing, GDS, the hand-off views, the whole `signoff` run and the 1.0 GHz ECO are not started.
- The design has 102,148 cells after synthesis against the plan's estimate of about 50,000. No pending-miss
  depth in the legal range comes near it (doc/spec.rst, Pending-miss depth).
- Scan flops are swapped in but the chains are not stitched, so the scan shift simulation does not exist yet.
  The four-state reset simulation and the checks of SLVT share, idle power and pin order are not written.
- Ten mutants survive, with no better test yet: a lock line's zero flag (entry 256), an older-than bit of
  the table's quad, the assembler gate's test enable, the tag-error hit term of bank 2, the age of reorder
  entry 0, two probably equivalent tag unit terms (r_valid reset, clear request), one table entry's error
  bit, the table's waiting-none term and the reorder window's fast-release condition. Both mutant scores
  sit exactly at their bars, so one more survivor fails the check.
- The Murphi pipeline model still has the one-stage pending-miss loop; the update stage and its bypasses
  added for timing are checked by the bench alone.
