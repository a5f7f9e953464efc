eco_r1: hold repaired on the routed database
=============================================

The ECO stage (flow/eco.tcl, commit 91a2872) on the routed database of signoff_r1, run as
``make -f flow/flow.mk -o finish eco`` in that run's build folder. It read signoff_r1's SPEF at both corners,
classified the hold misses, repaired setup by threshold and size on the worst 5% of endpoints, repaired hold
in both modes with a 5 ps margin and the HB delay cells freed for this step, locked the unchanged cells
around legalization, rerouted only the nets it touched, renamed the 102 nets that bore a cell's name
(flow/name_nets.tcl), and went through ORFS's finishing to GDS.

Before the round, at the extracted parasitics of signoff_r1, 1,969 endpoints missed hold at the fast corner:
994 SRAM inputs, 757 scan inputs and 218 other data pins, worst -59.3 ps on data_sram[10] write data.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - setup repair
     - 417 cells resized, 410 of them to LVT; setup TNS of the 22 endpoints worked on from -19.1 to -0.1 ns
   * - hold repair
     - 3,066 HB4xp67 and one BUFx2 added on 2,788 endpoints under the margin, none left
   * - incremental global route
     - 7,129 nets rerouted; the first try stopped with GRT-0116 near the SRAM input pins, so the stage now
       lets the incremental global route end with congestion
   * - detailed route
     - no violation after six passes (3,946, 159, 64, 6, 6, 0)
   * - final report
     - setup -54.1 ps (TNS -83.5 ps), hold -1.4 ps (one endpoint, u_fill.beat_data_q[129])

The worst setup endpoint is now the enable of one clock gate that synthesis inferred (_177182_/ENA): the gate
sits above the leaf buffers, so its clock arrives about 300 ps ahead of the registers that launch its enable.
Threshold and size swaps cannot buy that back.

Sign-off
--------

``signoff run signoff/edisto_rfe.toml -j 8 --record`` on this database (checkout 58c9133, 44 minutes) and
``make checks`` beside it. Verdict SIGNOFF FAIL. Passed, some of them under rows of signoff/pending that no
longer had anything to hold: lock, design, bench, coverage, mutants (27 of 30, 19 of 20), size, gatesim on
the synthesized and the final netlist, equiv, structure, crossings, placement, macros, grid, routing, power
(150.3 mW at the workload's full-load window), DRC (79,668 markers in 17 rules that stock blocks break too,
none else), LVS, corners, parasitics, sdc, constrained, exceptions, goals. The kit has no antenna rules.
runs/signoff.csv was written by this run.

Misses::

   rtl         34 of 19622 registers' next states differ from the RTL: u_pmt.p_reserved[0] ... and 29 more
               16 of 1632 macro inputs differ from the RTL: u_tag.macro[7].sram.macro/wd_in[15] ...
               1 registers of the RTL have no partner: u_tag.write_field_q[15]
               2 registers of the final netlist have no partner: u_pmt.reserve_bank_q[2], u_pmt.reserve_bank_q[3]
   slack       setup/func/SS  -58.9 ps, axi_rvalid to _177182_/ENA; 18 of 40844 endpoints miss
               hold/func/FF   -2.5 ps, axi_rdata[129] to u_fill.beat_data_q[129]; 8 endpoints miss
   ir          drop/VDD 2.81 %, drop/VSS 3.02 % (at most 2), at u_tag.macro[3].sram.macro (50.2, 109.104)
   clocks      slew/TT 105.41 ps (at most 60), data_sram[14].u_sram.write_enable CLK; 22 of 19550 pins over
   electrical  slew/SS 19 pins over; worst scan_enable_2_5/A 0.4461 ns (at most 0.32)

The equivalence of the final netlist with the synthesized one passes, so the rtl misses lie between the RTL
and synthesis. Synthesis recoded u_pmt.reserve_bank_q as a state machine (the netlist has four bits for the
RTL's two), and u_tag.write_field_q[15], the valid bit of a tag write, which only ever loads 1, became a
constant; the held valid bits of the compare stage have no partner either. The proof starts from arbitrary
states, so it sees differences in states that reset may never reach. That they are unreachable is our
reading, not a result. The scratch run rtl_match_r1 then passed the rtl check with recoding off and the
valid bit written as a constant.

The own checks, all on this database: outline, utilization, SLVT (0%) and pins pass; the four-state reset
simulation passes on the RTL and the final netlist; the scan shift passes through all 17 chains (19,544 scan
flops, 1,670 shift cycles); idle standard-cell power is 0.95 mW, 3.29% of full load; the clock report
passes.

.. image:: images/eco_r1.png
