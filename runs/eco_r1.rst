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

The whole sign-off run on this database follows in the record of the same name below, when it is done.

.. image:: images/eco_r1.png
