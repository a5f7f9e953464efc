clock_cause_r1: where release 1.1's clock spread and hold cells come from
=======================================================================

Release 1.1's clock tree misses the specification's expected figures (Clock tree): register insertion at
SS of 564.0 ps mean and 197.6 ps spread in the release's clock report, against about 500 and 150, and about
15,600 hold cells against at most 6,000. We rebuilt the base of release 1.1 from an empty build folder (flow
of 24364f3, equal to c94f425 from synthesis to the routed database) and read its tree-step database
(4_cts) and its routed, extracted database (6_final with its SPEF), one corner a session, with
``scripts/clock_branches.tcl`` (commit 0633cd3) and the functional constraints. The tree step reproduced
release 1.1's figures: register insertion 491.2 / 564.5 / 645.3 ps at SS (estimate, spread 154.1), 15,620
cells named hold. The ECO rounds and the release's own database were not rebuilt, so the figures below are
the routed base's, before the ECO.

Branches
--------

Registers under each unit gate (leaf gates below it included), late rising arrival, extracted:

.. list-table::
   :header-rows: 1

   * - branch
     - registers
     - SS min / mean / max (ps)
     - FF min / mean / max (ps)
     - unit gate: buffers from root, hop wire (um), arrival at SS (ps)
   * - fill
     - 5,791
     - 471.8 / 529.0 / 583.4
     - 288.3 / 325.4 / 372.1
     - 3, 146, 139.4
   * - assembler
     - 3,808
     - 516.3 / 579.7 / 634.7
     - 302.0 / 342.7 / 397.0
     - 4, 149, 158.4
   * - lookup
     - 6,186
     - 539.1 / 565.1 / 603.5
     - 304.7 / 327.0 / 361.8
     - 5, 208, 191.9
   * - reorder
     - 2,673
     - 558.9 / 578.8 / 598.4
     - 309.3 / 323.2 / 337.2
     - 6, 208, 215.3
   * - root (no unit gate)
     - 1,008
     - 532.2 / 566.3 / 583.3
     - 314.3 / 342.7 / 371.8
     - 
   * - all core_clk registers
     - 19,466
     - 471.8 / 559.1 / 634.7 (spread 163.0)
     - 288.3 / 329.9 / 397.0 (spread 108.7)
     - 

Each of the 1,490 leaf nets reaches its own registers within 1 to 3 ps, so the spread lies between leaves,
not inside them. Half of the leaves lie between 522 and 590 ps at SS (10th and 90th percentile). The spread
comes from two tails:

- Early: the fill unit's leaves. 773 registers sit on leaves earlier than 510 ps, all behind the fill gate,
  on paths of 9 buffers and two clock gates from the root (root, 3 buffers, ``u_fill_gate``, 3 buffers, a
  leaf gate, 3 buffers). The gated-branch balance of the tree step judged them on the estimate, which put
  the fill branch at a mean of 547.6 ps where extraction gives 529.0.
- Late: the assembler gate's own registers. 258 registers sit on leaves later than 600 ps. The builder put
  a chain of nine delay buffers (``delaybuf_63`` to ``_71``) right after ``u_assembler_gate`` to match this
  subtree to the gate's leaf-gate subtrees, and a few of its registers lie far from the subtree's centre
  (a leaf at (233, 3) behind two long-wire repeaters, ``max_length18226`` and ``wire18225``): 20 cells from
  the root, 634 ps.

The mean of about 560 ps follows from the depth: 3 to 6 buffers from the root to the unit gates (139 to
215 ps at SS over 146 to 208 um of hop wire, since the unit gates stand at the centre of the registers), the
gates themselves, and 8 to 15 levels below them, of which the builder's delay chains make up to nine.

The release's own clock report reads 436.8 to 634.4 ps (spread 197.6) after the ECO rounds, against 471.8
to 634.7 ps on this routed base. The ECO's clock pin slew buffers stand beside their registers and drive a
part of the leaf, so we take the 35 ps of early tail to be theirs. This was not read on the ECO's database.

SRAM clock pins
---------------

Data SRAMs against the registers that drive their inputs (the plan's lead), and clock pin slew, extracted:

.. list-table::
   :header-rows: 1

   * - corner
     - data SRAMs ahead of their input registers, min / mean / max (ps)
     - data SRAM clock slew, max (ps)
     - tag SRAM clock slew, max (ps)
   * - SS
     - 54.8 / 81.1 / 96.2
     - 76.5 (``data_sram[8]``)
     - 75.5 (``u_tag.macro[3]``)
   * - TT
     - 34.4 / 54.9 / 66.7
     - 71.3
     - 69.6
   * - FF
     - 22.9 / 39.7 / 50.7
     - 68.6
     - 66.4

Four SRAMs pass 60 ps of clock slew at TT (data 4 and 8, tag 1 and 3). Their buffers stand 34 to 74 um from
the SRAM (post-tree log, ``sram_clock_buffer_10``, ``_14``, ``_17``, ``_19``) and drive the clock pin's
25 fF over that wire. The 48 ps that the release record gives as the SRAMs' lead compares the SRAM mean with
all registers; against their own input registers, the data SRAMs lead by 81.1 ps at SS.

Hold cells
----------

The 15,620 cells named hold at the tree step, by what their chain feeds through buffers and inverters, and
the clock difference (capture minus launch latency) on the worst hold path to each endpoint that they feed,
extracted, at FF:

.. list-table::
   :header-rows: 1

   * - class
     - hold cells
     - endpoints read
     - capture minus launch, min / mean / max (ps)
   * - scan inputs (SI)
     - 10,670
     - 6,053
     - -47.6 / 2.1 / 68.5
   * - register data inputs
     - 2,847
     - 1,144
     - -35.6 / 14.6 / 65.0
   * - other logic (functional paths)
     - 1,813
     - not read
     - 
   * - data SRAM inputs
     - 257
     - 236
     - -45.5 / -31.7 / 1.8
   * - tag SRAM inputs
     - 33
     - 124
     - -25.0 / -5.4 / 23.2

The scan links cost two thirds of the hold cells although their mean clock difference is only 2 ps. A link
from ``QN`` to the next ``SI`` takes about 40 ps at FF, and a link needs hold cells once the capture
flop's clock, derated late by 5%, passes the launch flop's, derated early, by more than about 15 ps. Over
the part of the two clock paths that is not shared, that derate alone is 10% of about 230 ps. The chains
were stitched at placement by location and unit branch, before the tree existed, so neighbouring flops of
a chain mostly sit on different leaves whose paths part high in the tree::

   data_sram[9].u_sram.write_data[1]/CLK   292.83  clock network delay (launch, FF, estimate)
   hold26611/Y (BUFx2_ASAP7_75t_R)          22.71
   data_sram[7].u_sram.write_data[18]/CLK  357.73  clock network delay (capture)
                                             8.83  slack (MET) with the hold buffer

The data SRAMs are clocked ahead of their input registers at every corner and take only 257 cells.

Power
-----

Standard-cell power at full load by group, from the workload's load window (``scripts/idle_power.sh`` for the
activity, then ``scripts/power_groups.tcl``), at TT on the routed base with its SPEF:

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - power (mW)
     - share of standard cells
   * - clock buffers and inverters
     - 3,404
     - 12.65
     - 44.1%
   * - registers
     - 19,550
     - 11.91
     - 41.5%
   * - other standard cells
     - 266,293 (taps, fill and decap included)
     - 3.90
     - 13.6%
   * - hold cells
     - 15,620
     - 0.16
     - 0.6%
   * - clock gates
     - 142
     - 0.10
     - 0.3%
   * - all standard cells
     - 
     - 28.71
     - 
   * - SRAMs
     - 24
     - 64.99
     - 

The hold cells are area (they sit on scan links and short paths that switch little), not power. The clock
tree is the largest share of standard-cell power: every level is a BUFx12f, the delay chains included.

Fixes that followed
-------------------

- tree_r1 (5d8139e): each core scan chain is walked again after the tree by leaf clock net, latest first,
  so that no link is launched earlier than it is captured; SRAM clock pins get a repeater beside the pin.
- tree_r2 (c98c500): early subtrees get buffers ahead of them; the SRAM repeaters go in before the tap
  passes.

Not done here: the ECO's database was not read, and the hold paths of the "other logic" class were not
classified by clock difference.
