place_r7: scan chains stitched, register block gated, within 2.5% of the period
=================================================================================

The placement of the run from a clean checkout of commit d92bbad: the RTL of place_r6 with the register
block's registers made gateable and the window and AR valid flags cleared at the reset's first edge, and the
scan chains stitched after global placement. Synthesis gave 101,406 cells, with 141 leaf clock gates besides
the four unit gates.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - reset arc to axi_rready (ps)
     - utilization
   * - place_r6
     - -54.5
     - -54.5
     - -54.5
     - 49.9%
   * - place_r7
     - -26.0
     - -433.2
     - +24.7
     - 49.4%

The worst slack is 2.5% of the 1041.6 ps period, inside the aim of about 5%. The worst paths end in the
pending-miss table's result register and in lock counts fed by the tile-row retire, both of which place_r6
had at +10 to +30 ps; the stitched scan inputs load the same output nets, and the placement moved::

   u_pmt.u_go                  result_complete                  -26.04
   ret_valid[0]                u_lock.entry[439].count_q[4]     -25.30
   ret_valid[0]                u_lock.entry[439].count_q[3]     -24.71
   ret_valid[0]                u_lock.entry[311].count_q[4]     -24.51

The reset arc meets its bound this time (+24.7 ps, through the synchronizer's clear at 106 ps, a NOR2x1 and
two buffers). The flow still does not repair it before the clock tree step, so its slack is placement's luck.

The floorplan check passes on this run, with the 17 chains traced::

   Utilization 49.4% placed, 50.5% with the SRAM hold buffers; core 266.814 x 205.200 um (1.30:1)
   Scan chain 0: 1217 flops on core_clk
   ...
   Scan chain 16: 80 flops on reg_clk
   Floorplan and scan checks passed

.. image:: images/place_r7.png
