route_r1: first pass from placement to GDS
==========================================

The placed database of place_r4 (RTL of commit c8063af, no scan chains stitched) taken through the clock tree,
global and detailed routing, finishing and GDS with the flow scripts of commit 4a74a16. The sign-off
command's timing and layout groups were then run on the result. Its purpose was to find the flow's faults
before the run that counts.

Clock tree
----------

The stock tree builder treats every clock gate as a sink of its own and balances with delay chains; alone it
gave a 226 ps spread of register latencies and -238 ps of setup. flow/cts.tcl moves the four unit gates to the
centre of their registers, takes the SRAM clock pins off the tree and hangs each on a buffer beside its nearest
register leaf, and adds or removes buffers ahead of each gate to balance the gated branches (160 added, 5
removed). With the placement estimate::

   clock     sinks       slow late min / mean / max (spread)   fast late min / mean / max
   core_clk  registers   644 / 712 / 799 (155)                  367 / 415 / 483
   core_clk  SRAMs       703 / 725 / 754                        424 / 440 / 462
   reg_clk   registers   150 / 164 / 177 (27)                   85 / 93 / 99

Repair after the tree inserted 16,732 hold buffers on 3,734 endpoints and left setup at -104.2 ps, on a clock
gate enable inferred by synthesis.

Routing
-------

Global routing found no overflow (M2 40%, M3 35%, M4 30%, M5 16%, M6 18%, M7 1.4%), and detailed routing
ended with no violation after six passes (30,338, 3,797, 2,239, 31, 4, 4, 0) in 42 minutes at eight threads
and 21.2 GB. ASAP7's LEFs carry no antenna rules.

Sign-off groups
---------------

The balance buffers' output nets had been named as their cells, which left 160 nets without parasitics in the
extracted SPEF. They were renamed by a one-off script on this database before the sign-off run; flow/post_cts.tcl
now names them apart (commit ba9e675). On sign-off's own extraction:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, SS
     - -76.8 ps, 319 endpoints, TNS -4.35 ns (u_asm.p_x0_q[1] to u_asm.rotated_q[147])
   * - hold, FF and TT
     - -20.1 ps (339 endpoints) and -3.1 ps, on data SRAM write data
   * - clocks
     - port skew 59.2 ps (limit 52.1), clock pin slew 198 ps at TT (limit 60), skew 198 ps
   * - electrical
     - 27 pins over the slew limit at SS, worst a leaf clock gate enable (516 ps)
   * - placement, macros, grid, routing, power, IR, parasitics, corners, sdc, constrained, exceptions
     - pass; power 111.6 mW with 92.8 mW in the SRAMs; IR 1.87% fed at the M8 pins, without the feed points

The mean clock arrival is 663 ps at the slow corner, 64% of the period, most of it in the tree builder's
delay chains, and the routed spread (198 ps) is larger than the estimate that the balance used. Setup is
20 to 30 ps better after detailed routing than at global routing; hold is worse. The stage targets were run
one at a time through ORFS, not through make.

.. image:: images/route_r1.png
