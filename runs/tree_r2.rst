tree_r2: early subtrees lifted, SRAM repeaters before the tap passes
====================================================================

Flow of c98c500 from release 1.1's placement, to the routed and extracted database at FLOW_CORES 12.
tree_r1's two steps, and two more:

- From the root down, a clock tree cell whose registers are all earlier than the clock's mean by at least
  one buffer delay (20 ps at SS) gets buffers ahead of its input, one for each buffer delay by which its
  latest register stays under the mean. Its subtree is then left alone. The target was the fill unit's
  leaves, which clock_cause_r1 found at 472 to 510 ps against a mean of 559 ps::

     Early subtree pass 1: 84 buffers inserted
     Early subtree pass 2: 31 buffers inserted

- Every SRAM clock buffer drives a repeater beside the pin, placed before the tap passes so that they could
  make up for it.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 base
     - tree_r1
     - tree_r2
   * - hold cells after the tree
     - 15,620
     - 6,680
     - 6,398
   * - scan / register / other logic / data SRAM / tag SRAM
     - 10,670 / 2,847 / 1,813 / 257 / 33
     - 1,474 / 2,742 / 2,176 / 271 / 17
     - 1,554 / 2,654 / 1,904 / 269 / 17
   * - tree step setup WNS / TNS (estimate)
     - -26.8 ps / -1.61 ns
     - -38.1 ps / -2.94 ns
     - -42.5 ps / -2.73 ns
   * - registers at SS, extracted: min / mean / max (spread)
     - 471.8 / 559.1 / 634.7 (163.0)
     - 497.7 / 567.6 / 641.5 (143.8)
     - 485.6 / 562.1 / 632.4 (146.8)
   * - registers at FF, extracted (spread)
     - 288.3 / 329.9 / 397.0 (108.7)
     - 293.8 / 332.8 / 402.3 (108.4)
     - 292.1 / 328.8 / 395.7 (103.6)
   * - registers at TT, extracted (spread)
     - 
     - 368.0 / 415.4 / 487.6 (119.6)
     - 359.6 / 410.9 / 480.3 (120.7)
   * - data SRAMs ahead of their input registers at SS, extracted (mean)
     - 81.1 ps
     - 70.7 ps
     - 70.6 ps
   * - SRAM clock pin slew at TT, extracted (max)
     - 71.3 ps
     - 38.8 ps
     - 19.4 ps
   * - routed setup at SS, one corner: WNS / TNS
     - -61.7 ps / -9.88 ns
     - -79.4 ps / -20.65 ns
     - -77.2 ps / -7.76 ns
   * - routed hold at FF, one corner: WNS / endpoints
     - -11.1 ps / 126
     - -27.3 ps / 61
     - -16.9 ps / 30

The lift took the register minimum at the tree step from 491 to 510 ps at SS (estimate). Extracted, the fill
leaves came out earlier than their estimate again, and one fill register that hangs on a trunk net beside
tree cells (``clknet_1_0_0_fill_clk_regs``) cannot be lifted as a subtree: it is the minimum at 485.6 ps,
with the next register 40 ps later at the tree step. tree_r3 lifts such registers one by one.

The repeaters placed before the tap passes did not bring the lead back: the tap passes moved one buffer,
because the data SRAMs' taps already stood at the highest level within 40 um that the rule allows. The lead
stays at 70.6 ps at SS against the plan's 90, and every SRAM clock pin is now at 19.4 ps of slew or less at
TT.

The scan output ports' long links (tree_r1) were still there, and the tree step's setup repair again spent
its moves on them. Routed setup TNS is lower than the base's, and WNS 15 ps worse, on the same lock counter
and retry paths.

The scan shift check (``scripts/scan_shift.py``) failed on this routed database: chain 14 starts from
``axi_rdata[9]``::

   SCAN SHIFT FAIL: chain 14 as traced in the netlist: starts from axi_rdata[9]

Its first flop kept its place in the new order, and taking its scan input off the port buffer's net for a
moment left that buffer and the port's input buffer without loads, so the relink removed them and joined the
flop to a freed net. tree_r1, tree_r3 to tree_r5 ran the same code. tree_r7 keeps the port buffers and checks
every chain by tracing it back at the end of the relink.

Not done: ECO and sign-off on this base.
