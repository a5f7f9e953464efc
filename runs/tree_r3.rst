tree_r3 and tree_r4: late leaves, early trunk registers, scan link buffers
========================================================================

Both ran the tree step alone from release 1.1's placement (FLOW_CORES 12) and were judged there, on the
placement estimate, one corner a session (``scripts/clock_branches.tcl``). Neither was routed.

tree_r3 (52f8c87) added two steps to tree_r2:

- A register that hangs on a trunk net beside tree cells and is earlier than the clock's mean by two buffer
  delays or more gets buffers ahead of its clock pin. In tree_r2 one fill register on
  ``clknet_1_0_0_fill_clk_regs`` sat at 509.8 ps at SS while every other register reached 549 ps or more.
  Three buffers went in, and the register minimum rose to 526.0 ps.
- Each leaf later than the mean by more than 30 ps moves, with the single-load buffers above it, onto an
  earlier net of the same gated clock and polarity within 40 um. It moved nothing. tree_r4's log gives the
  reason::

     Late leaf pass 1: 5 late leaves, 5 with other loads, 0 without a nearer earlier net, 0 moved, 0 kept

  The five late leaves (the assembler gate's own far registers, 605 to 645 ps) hang on nets that also feed
  other tree cells, which the step does not move. A replay on tree_r2's finished tree step, where the mean
  was lower, moved six leaves and kept two. The late tail stays as the builder made it.

tree_r4 (fdd1aa8) added a BUFx2 beside the launching flop of every scan link longer than 15 um (441 buffers),
so that the link's wire stays off the flop's functional loads. It did not help setup, because the loss came
from the last link of each chain to its scan output port (tree_r1). tree_r5 mends that link.

.. list-table::
   :header-rows: 1

   * - tree step (estimate)
     - tree_r2
     - tree_r3
     - tree_r4
   * - registers at SS: min / mean / max (spread)
     - 509.8 / 571.4 / 645.3 (135.5)
     - 526.0 / 565.8 / 645.3 (119.3)
     - 526.0 / 565.8 / 645.3 (119.3)
   * - registers at TT: spread
     - 113.1
     - 104.0
     - 104.0
   * - data SRAMs ahead of their input registers at SS (mean)
     - 71.2
     - 71.2
     - 71.2
   * - hold cells
     - 6,398
     - 6,796
     - 6,820
   * - setup WNS / TNS after the tree step's repair
     - -42.5 ps / -2.73 ns
     - -53.4 ps / -5.04 ns
     - -48.3 ps / -3.79 ns

Not done: route, extraction and the ECO for either.
