signoff_r1: the first whole sign-off run, from a clean checkout
================================================================

``make signoff`` from a clean checkout: synthesis, floorplan and placement from commit d92bbad (place_r7), then
the clock tree, routing, finishing, the hand-off views and the whole sign-off run with the flow and bench of
commit cbd105b. The checkout was brought forward between placement and the clock tree, and again before the
sign-off command ran; the later commits changed no input of the stages already done (flow scripts after
placement, the bench, documents). The run reached GDS and a full verdict in both modes.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 11 min
     - 12,571 hold buffers, stopped at the repair's 10,000-pass limit; setup -97.3 ps on a clock gate enable
   * - global route
     - 8 min
     - no overflow; M2 41%, M3 36%, M4 30%, M5 17%, M6 20%, M7 2%
   * - detailed route
     - 45 min, 8 threads
     - no violation after six passes (30,137, 3,603, 2,248, 25, 1, 1, 0)
   * - final report
     - 8 min
     - setup -54.6 ps (TNS -4.98 ns), hold -59.3 ps at the fast corner (TNS -40.4 ns)

Extracted clock latency of the registers, late: 588 / 635 / 684 ps (min, mean, max) at the slow corner and
344 / 370 / 405 ps at the fast one; the SRAMs 622 / 649 / 689 ps at the slow corner.

Sign-off
--------

Verdict SIGNOFF FAIL. Passed: lock, design, bench, coverage (100% of lines and branches), mutants (90% over
all modules, 95% in control logic), size (101,382 synthesized cells against 150,000), goals (window_cycles
32, first_row_cycles 20), and, under rows of signoff/pending that no longer had anything to hold, placement,
macros, grid, routing, DRC (no violation beyond the 79,680 markers of a stock block), LVS, corners, sdc,
constrained and exceptions. The kit has no antenna rules.

Misses:

- The balance buffers of the clock tree step had output nets named as themselves. Yosys then refused the
  final netlist ("Cannot add cell _177107__balance_1_0 because a signal with the same name was already
  created"), so gatesim, equiv, rtl, structure, crossings, power and IR could not run, and 102 clock nets had
  no parasitics. The flow names them apart since commit ba9e675, and the ECO stage renames such nets.
- Setup -54.6 ps at SS (443 endpoints, ret_line[40] to a lock count); hold -59.3 ps at FF (2,017 endpoints,
  SRAM write data) and -45.5 ps at SS on scan inputs, the same in shift.
- Clock pin slew 106.8 ps at TT against 60, on 22 registers beside the SRAM clock buffers.
- Data slew at SS on 19 pins over 320 ps, worst the scan enable inverters scan_enable_2_5 and 2_4 (446 ps).
- record: runs/signoff.csv did not exist yet.

The project's own checks after it: outline, utilization, SLVT share (0%), pin sides and order, and the
four-state reset simulation of the RTL passed; the reset simulation of the final netlist, the scan shift
simulation and the idle power run failed on the same netlist names before simulating. The clock report passed.

Hold was left by the repair after the tree, which counts each endpoint it visits as a pass, stops at 10,000
passes, and had only BUFx2 (13 to 15 ps at FF) to add. The SRAM clock pins hang on buffers placed beside the
nearest register leaf, 21 um from the SRAM, so an SRAM is clocked about 90 ps after its write data registers
and needs about 110 ps of hold with its own 50 ps. Scan links between differently gated branches make the
rest.

.. image:: images/signoff_r1.png
