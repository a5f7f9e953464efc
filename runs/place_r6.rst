place_r6: every register path meets the period
===============================================

The RTL of commit 0016882, with the flow of commit a152113 (no scan chains stitched yet), placed at the slow
corner with ideal clocks. Synthesis gave 104,593 cells and 19,544 flops.

Four changes took the worst paths of place_r4:

- The reorder window's give-back select was one 4-bit register that drove 140 loads through four levels of
  buffers. It is now six one-hot registers of 16 bits, one for the window's origin and one for each footprint
  column, with no more than 15 loads a bit. Synthesis would merge equal registers, so each copy's block
  carries a keep attribute.
- The lock unit's zero flags for the next lookup decoded each returned line to all 512 lines before selecting
  a word. The looked-up word's zero, one and two flags are now selected first, and each return port is
  matched against the word directly.
- The tag unit keeps a registered one-hot copy of the compare stage's word, so the lock's word select no
  longer waits for a decode.
- The pending-miss table registers its allocation slot as one product, in place of a register that was ANDed
  again after the clock.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - worst register path (ps)
     - TNS (ps)
     - failing endpoints
     - cells
   * - place_r4
     - -80.3
     - -80.3
     - -688.6
     - 24
     - 102,148
   * - place_r6
     - -54.5
     - +10.2
     - -54.5
     - 1
     - 104,593

The worst paths now::

   core_rst_n (input)                          axi_rready (output)                     -54.52
   core_rst_sync_n (reset synchronizer)        axi_rready (output)                     -11.25
   giveback_line[2]                            u_lock.entry[214].count_zero_q          +10.20
   giveback_line[2]                            u_lock.entry[214].count_q[4]            +18.49
   u_cand.limit_x_q[4]                         u_rob.entry[8].x0_q[8]                  +26.78

The one failing endpoint is the reset arc from the south edge's core_rst_n through the synchronizer's
asynchronous clear (118 ps), a NOR2x1 (106 ps) and three buffers to axi_rready on the north edge. Its logic
has not changed since place_r4; its slack moves with placement (-31.8, -71.0, -54.5 ps). The flow's repair
does not see it, because ORFS drops sta_preset_clear_arcs_enabled from the SDC that it rewrites, so nothing
sizes the NOR2x1 or its buffers. The clock tree stage reads the functional SDC again, with the arcs enabled,
before its repair.

The floorplan check passes::

   Utilization 49.9% placed, 51.0% with the SRAM hold buffers; core 266.814 x 205.200 um (1.30:1)
   Scan flops: 19544
   Floorplan and scan checks passed

The bench passes on this RTL (12 of 12 runs, window_cycles 32, first_row_cycles 20), and the mutant run
catches 27 of 30 over all modules and 14 of 20 in control logic. Nothing after placement was run.

.. image:: images/place_r6.png
