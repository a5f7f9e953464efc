hold_tree_r1: hold at the SRAM inputs after the clock tree
==========================================================

The 960 MHz ECO's first round adds about 1,400 HB4 cells to the routed base, because the base reaches route
with hold misses at FF on 760 endpoints, 616 of them data SRAM inputs. We read the base's clock tree database
(4_1_cts of variant base, flow of f779130) and its routed database (6_final with its SPEF), one corner a
session as sign-off does, and replayed the clock tree step from the base's placement with a changed
flow/post_cts.tcl. Every figure at the tree step is a placement estimate, and the SRAM views are typical only.

Cause
-----

The SRAM clock arrives late, not early. For each SRAM the post-tree script sets its target from the mean
latency of the registers that drive its inputs, but takes its taps from the branch of the nearest register
on the SRAM's own clock net. For the data SRAMs that net is the assembler's unit clock, whose own registers
sit in the band, while the write registers (``data_sram[N].u_sram.write_data``, ``address``, ``chip_enable``)
sit beside the SRAM, most of them behind a leaf clock gate on another branch of the same unit clock. The
registers that launch the failing paths are exactly those input registers, but the buffer stood beside a tree
buffer of the other branch, 76 to 229 um from the SRAM, and drove that whole wire::

   SRAM data_sram\[14\].u_sram.memory: sram_clock_buffer_5 on clknet_1_1_0_assembler_clk_regs,
     input registers at 574.8 ps, tap estimate 499.0 ps
   SRAM clock sram_clock_buffer_5: 747.5 ps against a target of 484.8 ps
   SRAM tap pass 0: 0 buffers moved up

The tap was already two levels above the leaf, so the correction loop did not move it. The worst hold path
at FF, with only the fast views loaded::

   Fanout   Cap   Slew  Delay   Time
                 7.2    0.2  292.3 ^ data_sram[14].u_sram.write_data[32]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                                   (six BUFx2 hold cells and one inverter to wd_in[32], data at 410.1)
        1  64.5  15.5   36.3  292.5 ^ sram_clock_buffer_5/Y (BUFx12f_ASAP7_75t_L)
              555.6  245.4  537.9 ^ data_sram[14].u_sram.memory/clk (fakeram_256x64)
                      50.0  577.8   library hold time
                           -167.7   slack (VIOLATED)

At FF the data SRAMs were clocked 33 to 182 ps after their write registers, where the script aims for about
90 ps ahead at SS, and the tree step closed at -167.7 ps at FF (1,108 endpoints, 1,007 on SRAMs) and
-45.5 ps at SS (150 endpoints, all on SRAMs). The tag SRAMs were within 50 ps of their registers
and met hold at both corners.

The hold repair was not held back by setup or a dont_touch. Setup slack at that SRAM's worst pins is 977.7 ps
at FF and 782.6 ps at SS, the launching register drives two pins, and the repair had already put six buffers
on that path. It stopped because it ran out of passes. ``repair_timing -hold`` counts a pass for every
endpoint it works on and visits each endpoint once a sweep, giving it at most one buffer a driver. The first
sweep took 9,049 passes, so the worst endpoint changed only at the sweep's end, and the second sweep passed
the default limit of 10,000::

    9050 |  0 | 11357 |  0 | +3.0% | -211.826 | -129223.211 | data_sram[14].u_sram.memory/wd_in[45]
    9210 |  0 | 12021 |  0 | +3.1% | -168.257 | -121900.609 | data_sram[14].u_sram.memory/wd_in[45]
   final |  0 |  1794 |  0 | +5.5% | -168.257 |  -65526.441 | data_sram[14].u_sram.memory/wd_in[45]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The buffer column also falls back to a few cells during that sweep (17,411 to 5 at pass 10,610). The count
restarts each time a trial buffer is taken back, so RSZ-0032's "Inserted 1794 hold buffers" is not what was
added (the database holds 21,052 cells named hold), and the loop's own progress test, which compares that
count before and after a sweep, can end it too. The first call of the replays below stopped that way,
after about 11,600 of its 200,000 passes.

Against the routed base
-----------------------

The routed base at FF, read with the constraints between two readings of its SPEF, misses hold on 773
endpoints (worst -84.4 ps, 616 on SRAMs, 77 scan, 80 data), the same count of SRAM pins as the ECO's reading.
597 of the 616 SRAM misses were already misses at the tree step, so the ECO mostly repairs what the tree step
left. Extraction moved the SRAM clocks earlier than the estimate, since the long SRAM clock wires came out
faster than their estimate, and moved the launch clocks by 17 ps at most:

.. list-table::
   :header-rows: 1

   * - SRAM
     - clock at the SRAM, tree / route (ps, FF, late)
     - SRAM clock wire, tree / route (ps)
     - launch clock, tree / route (ps, FF)
     - worst hold, tree / route (ps, FF)
   * - data_sram[13]
     - 477.5 / 442.1
     - not read / 75.3
     - 287.6 / 281.1
     - -112.1 / -84.4
   * - data_sram[14]
     - 537.9 / 396.2
     - 245.4 / 110.5
     - 292.3 / 275.7
     - -167.7 / -46.6
   * - data_sram[15]
     - 515.5 / 426.8
     - not read
     - 286.8 / 280.0
     - -152.5 / -72.7
   * - data_sram[1]
     - 397.6 / 341.2
     - not read
     - 297.7 / 297.1
     - -22.3 / +31.6

Data SRAMs 1, 2, 3, 5, 6 and 8 meet hold at route because extraction gained them 12 to 54 ps. The scan and
data misses at route are a different set (59 of the 77 scan misses were not misses at the tree step, worst
-19.0 ps on ``u_asm.skid_data_q[130]/SI``); they are the estimate's error that the 15 ps margin is meant to
cover, and this run does not treat them.

Trials
------

Each trial ran at one thread. Figures are from the flow's own session with both corners loaded, as the
repair sees them, setup at SS. Instances include taps and the clock tree.

.. list-table::
   :header-rows: 1

   * - trial
     - database
     - hold FF / SS (ps)
     - setup WNS (ps) / TNS (ns)
     - instances (named hold)
     - time
   * - base tree step
     - 4_1_cts of base
     - -167.7 / -45.5
     - -26.4 / -0.87
     - 134,542 (21,052)
     - 1,049 s at about 3 threads
   * - more passes: ``repair_timing -hold -max_passes 200000`` again on the base's database
     - variant hold_r1
     - +14.4 / +19.2
     - -26.4 / -0.92
     - 142,876 (29,386), 8,334 added
     - 144 s
   * - taps from the input registers, within 40 um, for every SRAM; 200,000 passes, one call
     - variant hold_t2
     - -37.6 / +17.1
     - -26.4 / -1.38
     - 128,531
     - 1,318 s
   * - the same, with a second call of the hold repair
     - variant hold_t2, continued
     - +14.9 / +17.1
     - -26.4 / -1.38
     - 129,142, 611 added
     - 126 s more
   * - proposed: taps from the input registers within 40 um for the data SRAMs, tag SRAMs as before, hold
       repair called until it meets its margin
     - variant hold_t4
     - +8.8 / +17.1
     - -26.8 / -1.61
     - 129,110 (15,620)
     - 1,391 s

A first replay (variant hold_t1) took the taps from the nearest input register alone. For half of the data
SRAMs that was an ungated control register on the unit clock's own branch, so their buffers stayed far away,
and worst hold before repair was still -200.4 ps. It was stopped before its repair ended.

The proposed change met hold at both corners at the tree step with 5,432 fewer cells named hold than the
base (15,620 against 21,052). Its first hold repair ended at -38.2 ps on a scan input
(``data_sram[15].u_sram.chip_enable$_SDFF_PP0_/SI``) when its count reset, and the second call found 313
endpoints and closed them with 649 buffers in 37 s. Legalization after the repair took the worst hold at FF
from the 15 ps margin to 8.8 ps, on ``data_sram[7].u_sram.write_data[18]$_DFFE_PP_/SI``. With one corner
loaded at a time the SRAMs then read:

.. list-table::
   :header-rows: 1

   * - figure
     - base tree step
     - proposed (hold_t4)
   * - data SRAM clock against its write registers at FF (early arrivals)
     - 33 to 182 ps after
     - 18 to 43 ps ahead
   * - data SRAM clock wire at FF, data_sram[14]
     - 245.4 ps, slew 555.6 ps
     - 17.5 ps, slew 41.4 ps
   * - worst data SRAM input hold at FF / SS
     - -167.7 / -45.5 ps
     - +14.2 / +91.4 ps
   * - tag SRAMs
     - unchanged taps, worst hold at FF +15.3 ps
     - the same

More passes alone close hold at the tree step but buy back a clock that is up to 180 ps late with 8,334 more
BUFx2, and at route the same SRAMs came out up to 142 ps earlier than the estimate, so most of those cells
would only add slack. With the taps on the write registers' branches the data SRAMs land within 45 ps of
their target at SS (487 to 538 ps against 483 to 494) after the first tap pass, and the worst hold before
repair goes from -229.5 to -101.6 ps. Held to 40 um, the tag SRAMs, whose inputs pass logic after their
registers, could tap only their leaf nets, and four of them were clocked 32 to 51 ps later than in the base
(hold_t2), so the proposed change leaves them on their old taps.

Setup after the tree step reads worse with the change, -26.8 ps and -1.61 ns against -26.4 ps and -0.87 ns,
but not before the repair. Going into the setup repair both had -130.2 ps, and the change had 1,805 failing
endpoints and -47.0 ns of endpoint TNS against the base's 1,975 and -56.1 ns. The repair is held to 50 moves
on the worst 5% of endpoints, and the difference after it is on the line-lock counters (111 failing
endpoints, -0.94 ns, against 26 and -0.18 ns, one corner loaded). Their worst path now starts at
``ret_valid[4]``, an SDFHx1, where the base's starts at ``ret_valid[0]``, which its repair had sized to SDFHx3.
We did not try more setup moves.

Change
------

flow/post_cts.tcl on branch hold:

- SRAM taps come from the clock paths of the SRAM's input registers, through their enables' clock gates up to
  the SRAM's own net (only the nets above the last gate qualify), and the buffer stands beside the tap's load
  within 40 um of the SRAM where a tap allows. An SRAM with no input register behind buffers and inverters
  (the tag SRAMs) keeps the taps of the nearest register of its own net. The correction loop moves a tap up
  only within that reach. Where no tap lies within reach, the nearest site is taken.
- The functional and shift hold repairs run with ``-max_passes 200000``, and the functional repair is called
  again, up to three times, while the worst hold slack stays under the margin.

Not measured
------------

Nothing here went through global or detailed routing, extraction or sign-off. That the ECO round will then
add few hold cells is expected from the routed base, where 597 of the 616 SRAM misses were misses left at
the tree step, but not shown: the route still moves SRAM clocks by tens of picoseconds against the estimate,
and the 157 scan and data misses at route are not addressed. The SRAM clock slew was read only on the
reported worst paths (77.7 ps at SS on data_sram[8], 41.4 ps at FF on data_sram[14]); sign-off's limit at
TT, the clock report and skew at the port registers were not read on the replayed trees. In the shift mode
hold_t4 reads +15.7 ps at FF with one corner loaded; the shift mode at SS was not read. The base's tree step
ran at about three threads and the replays at one, so the times are not comparable.
