tree_r5 to tree_r7: the scan output links, higher SRAM taps, and the chain check
================================================================================

All three ran from release 1.1's placement at FLOW_CORES 12 and carry tree_r2 to tree_r4's steps.

tree_r5 (e94887e) gives the link from a chain's last flop to its scan output buffer a BUFx12f beside the flop
when it is longer than 15 um. In tree_r1 to tree_r4 the chain ended on its earliest leaf, wherever that lay,
and the flop's QN drove the wire to the die edge (-374.6 ps of functional setup before repair on
``scan_out[5]``). With the buffer the worst slack before repair is the base's again, and after the tree
step's 50 repair moves setup TNS is lower than the base's::

   worst slack max -130.2          (before repair; tree_r1 to tree_r4: -376.8 to -377.7)
   worst slack max -33.8           (after repair)
   tns max -1351.8

tree_r6 (f2198d7) let the SRAM taps rise to the fourth net above the register's leaf, since the repeater now
keeps the buffer's load light, and counted 60 ps for the buffer and its repeater. The data SRAMs' lead at SS
rose from 71.2 to 81.1 ps (43.5 to 110.5), but hold cells rose from 6,815 to 7,183, on register and logic
paths near the SRAMs, and setup TNS from -1.35 to -1.72 ns. It was taken back (8e5c38b).

tree_r7 (d25bd58) is tree_r5 with the relink's fault mended: taking a chain's first scan input off the port
buffer's net for a moment had freed that buffer (tree_r2's chain 14 began at ``axi_rdata[9]``). The relink now
keeps the port buffers, leaves links that are already in place, and ends by tracing every core chain back to
its own scan input through exactly its new order. tests/cases/scan_relink_bad_start.tcl joins chain 14's
first flop to ``axi_rdata[9]`` after the relink, and the check stops there::

   Error: badstart.tcl, 18 scan chain 14 starts from axi_rdata[9]

Tree step, placement estimate, one corner a session (``scripts/clock_branches.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 base
     - tree_r5
     - tree_r6
     - tree_r7
   * - registers at SS: min / mean / max (spread)
     - 491.2 / 564.5 / 645.3 (154.1)
     - 526.0 / 559.6 / 645.3 (119.3)
     - 526.0 / 560.4 / 645.3 (119.3)
     - 526.0 / 559.6 / 645.3 (119.3)
   * - registers at FF (spread)
     - 291.0 / 330.6 / 402.6 (111.6)
     - 306.0 / 329.5 / 402.6 (96.7)
     - 306.0 / 330.2 / 402.6 (96.7)
     - 306.0 / 329.5 / 402.6 (96.7)
   * - data SRAMs ahead of their input registers at SS (mean)
     - 81.5
     - 71.2
     - 81.1
     - 71.2
   * - SRAM clock pin slew at TT (max)
     - 133.9
     - 19.3
     - 19.4
     - 19.3
   * - hold cells
     - 15,620
     - 6,815
     - 7,183
     - 6,816
   * - setup WNS / TNS after the tree step's repair
     - -26.8 ps / -1.61 ns
     - -33.8 ps / -1.35 ns
     - -32.5 ps / -1.72 ns
     - -33.6 ps / -1.53 ns
   * - hold WNS (margin 15 ps)
     - +8.8 ps
     - +14.8 ps
     - +14.8 ps
     - +11.8 ps

tree_r5 was routed with the chain fault in it; its flow report after finishing read -71.3 ps and -15.16 ns of
setup with both corners loaded (the base's: -61.7 ps, -10.04 ns). tree_r7's route follows below.

tree_r7, routed
---------------

Route and finish at FLOW_CORES 12 (route 1,683 s, finish 750 s), then the routed, extracted database read
one corner a session. The scan shift check passes on it (``SCAN SHIFT PASS: 17 chains, 19544 scan flops,
1670 shift cycles``). This is the base of release 1.2's candidate.

.. list-table::
   :header-rows: 1

   * - routed base, extracted
     - release 1.1 base (clock_cause_r1)
     - tree_r7
   * - standard cells (taps, fill and decap aside) / named hold
     - 122,213 / 15,620
     - 113,959 / 6,816
   * - standard-cell area
     - 17,200.1 um2
     - 16,620.3 um2
   * - registers at SS: min / mean / max (spread)
     - 471.8 / 559.1 / 634.7 (163.0)
     - 492.0 / 550.1 / 630.1 (138.2)
   * - registers at FF (spread)
     - 288.3 / 329.9 / 397.0 (108.7)
     - 295.7 / 325.0 / 392.3 (96.6)
   * - registers at TT (spread)
     - 352.1 / 410.5 / 481.9 (129.8)
     - 368.5 / 404.4 / 477.3 (108.8)
   * - data SRAMs ahead of their input registers, SS / TT / FF (mean)
     - 81.1 / 54.9 / 39.7
     - 70.5 / 49.2 / 37.9
   * - SRAM clock pin slew at TT (max)
     - 71.3 ps
     - 19.5 ps
   * - setup at SS, one corner: WNS / TNS
     - -61.7 ps / -9.88 ns
     - -70.7 ps / -13.20 ns
   * - hold at FF, one corner: WNS / endpoints
     - -11.1 ps / 126
     - -15.2 ps / 50
   * - full-load standard-cell power at TT (workload window)
     - 28.71 mW
     - 28.96 mW
   * - of which clock buffers / registers / hold cells
     - 12.65 / 11.91 / 0.16 mW
     - 12.94 / 11.91 / 0.05 mW
   * - idle share of full load
     - 6.85%
     - 6.83%

The hold cells are down by 8,804 and the standard-cell area by 3.4%, but power is not: the lifts, the SRAM
repeaters and the scan link buffers added 142 cells to the clock network and 0.29 mW, against 0.11 mW that
the hold cells had cost. The worst routed setup paths are the base's lock counter and retry paths, 9 ps
worse, and the ECO rounds start from there.

Not done yet: the 960 MHz ECO rounds, the 1.0 GHz round and sign-off on this base.

.. image:: images/tree_r7.png
   :alt: routed layout of tree_r7, cells coloured by unit

The 960 MHz ECO on tree_r7
--------------------------

The first round (``make -f flow/flow.mk eco1``, flow of d25bd58) read the base as its own two-corner
session does::

   before slow: setup -59.56 tns -7907.4, hold -17.29 tns -43.9
   before fast: setup 189.58 tns 0.0, hold -15.17 tns -189.3
   before: 37 hold misses on data pins
   before: 21 hold misses on scan pins
   Port registers of core_clk at slow: 674, mean latency 518.8 ps, earliest -35.8 ps, latest 67.2 ps
     (data_sram[13].u_sram.chip_enable)
   repaired slow: setup 0.16 tns 0.0, hold 5.81 tns 0.0
   repaired fast: setup 186.88 tns 0.0, hold 0.07 tns 0.0

It then stopped at its placement check::

   sram_clock_repeater_14 (BUFx12f_ASAP7_75t_L) overlaps input308 (BUFx2_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The round had moved the port buffer input308 173 um to the pin of ``axi_rdata[98]``, on the north edge,
where tree_r7 puts the repeater of data SRAM 14's clock, and it held every cell of unchanged master in place
around legalization, the moved buffer included. From 1d8fb5f a moved cell is legalized with the new and
resized ones. The round was started again with that change (``make -f flow/flow.mk eco1``, 1,691 s) and ended with its detailed route (680 s)::

   ECO cells: 208 added, 601 resized (558 threshold swaps in place, wires kept), 1 moved, 0 removed

Its extracted timing, the second and third rounds, the 1.0 GHz round and sign-off have not been read or run.

The port register latest at 67.2 ps after the port registers' mean is the far assembler leaf of
clock_cause_r1 (630.1 ps at SS here, 634.7 ps on release 1.1's base). Sign-off's bar is 52.08 ps, and
release 1.1 passed it at 39.9 ps with the same register at about the same latency, so the round's reading
and sign-off's differ; this was not traced.
