tree_r1: scan chains relinked by clock latency, SRAM clock repeaters
===================================================================

Flow of 5d8139e from release 1.1's placement (the base of clock_cause_r1), to the routed and extracted
database at FLOW_CORES 12. Two changes at the tree step, both from clock_cause_r1:

- After the tree is built, each of the 16 core scan chains keeps its flops and ports but is walked again by
  leaf clock net, latest net first (buckets of 10 ps at SS), nets of one bucket nearest first
  (``flow/scan_relink.tcl``). Links captured more than 10 ps later than launched fell from 1,323 to 3::

     Scan links captured later than launched by more than 10.0 ps: 1323 before, 3 after; repeaters removed 54

- Every SRAM clock buffer that stands more than 20 um from its pin gets a second BUFx12f beside the pin.
  The rule caught 23 of the 24 SRAMs, and the repeaters went in after the tap passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 base
     - tree_r1
   * - hold cells after the tree (named hold)
     - 15,620
     - 6,680
   * - of which on scan inputs / register inputs / other logic / data SRAM / tag SRAM
     - 10,670 / 2,847 / 1,813 / 257 / 33
     - 1,474 / 2,742 / 2,176 / 271 / 17
   * - tree step setup WNS / TNS at SS (flow's two-corner reading, estimate)
     - -26.8 ps / -1.61 ns
     - -38.1 ps / -2.94 ns
   * - tree step hold WNS (margin 15 ps)
     - +8.8 ps
     - +13.6 ps
   * - registers at SS, extracted: min / mean / max (spread)
     - 471.8 / 559.1 / 634.7 (163.0)
     - 497.7 / 567.6 / 641.5 (143.8)
   * - registers at FF, extracted
     - 288.3 / 329.9 / 397.0 (108.7)
     - 293.8 / 332.8 / 402.3 (108.4)
   * - data SRAMs ahead of their input registers at SS, extracted (mean)
     - 81.1 ps
     - 70.7 ps
   * - SRAM clock pin slew at TT, extracted (max)
     - 71.3 ps
     - 38.8 ps
   * - routed setup at SS, one corner, extracted: WNS / TNS
     - -61.7 ps / -9.88 ns
     - -79.4 ps / -20.65 ns
   * - routed hold at FF, one corner, extracted: WNS / endpoints
     - -11.1 ps / 126
     - -27.3 ps / 61

The scan relink removed 9,196 of the scan hold cells, and the hold cells fell to 6,680, near the plan's
6,000. The SRAM repeaters brought every SRAM clock pin under 39 ps of slew at TT. They also clocked the data
SRAMs about 10 ps later: the tap passes had already ended, so nothing moved the taps to make up for them.

Setup got worse. Before repair the tree step read -377.7 ps against -130.2 on the base. Replaying the relink
on the base's tree step showed why: a chain now ends on its earliest leaf, wherever that lies, and the last
flop's QN drives the long wire to the scan output buffer (``u_axi.address_q[26]`` to ``scan_out[5]``,
60 fF, -374.6 ps in functional mode). The tree step's setup repair, limited to 50 moves, spent them on those
ports. After route the worst paths are the same lock counter and retry paths as the base's, about 18 ps
worse, and the scan wire grew from 46.4 to 64.6 mm.

Not done: the ECO rounds and sign-off were not run on this base.
