place_r4: the tag writer names the line it wrote
================================================

The refill clear of place_r3's worst path now takes its line from the tag writer's own registers (commit
d85b5e7), and the outline follows the 36-entry synthesis: core 266.8 x 205.2 um at 50% after the scan swap.
The run read the same RTL and flow files as commit c8063af. Synthesis gave 102,148 cells.

The worst slack improved from -178.1 to -80.3 ps and TNS from -40.0 to -0.7 ns. The table's refill paths
are gone from the list::

   _178831_ (reorder give-back select)  ->  giveback_line[36]         -80.31
   giveback_line[3]                     ->  u_pmt.p_count_zero[14]    -55.11
   ret_valid[0]                         ->  u_pmt.p_count_zero[6]     -39.35
   core_rst_n                           ->  axi_rready                -31.77

The worst register path now starts at one select flop of the reorder window's give-back and drives 140
loads through four levels of placement buffers (about 500 ps) before a short select of the way map. Copies
of that select register, one for each group of loads, would take most of it. The next ones read the lock
counts as the next quad's zero flags one stage early, where a give-back or a tile row retire of this cycle
still has to be folded in. At 7.7% of the period this is close to, but not within, the aim of about 5%.

The floorplan check passes on this run::

   Utilization 49.7% placed, 50.8% with the SRAM hold buffers; core 266.814 x 205.200 um (1.30:1)
   Scan flops: 19436
   Floorplan and scan checks passed

A dry run of the CI from a fresh clone at commit 6d2c03b, whose flow inputs are the same, repeated the run
exactly (worst slack -80.3 ps, TNS -688.6 ps) in 19 minutes for the whole CI.

Nothing after placement was run: no clock tree, hold, routing or DRC.

.. image:: images/place_r4.png

The CI checks were each seen to fail once on a bad input. scripts/check_floorplan.tcl, on a copy of the placed
database with data_sram[13] turned from R180 to R0, stopped with exit status 2::

   is R0, wanted R180
   has its read data away from the band
   has its pins away from its channel

flow/check_place.tcl failed on a small stand-in design for each of its cases: a constraint that matches
nothing ("get_ports cand_dta* matches nothing"), unconstrained endpoints (256 outputs without an output
delay), an illegal macro (an overlap, and a pin off the M4 tracks) and an unconnected supply (an SRAM's M5
straps removed, PSM-0069).

Known gaps in the flow: ORFS rewrites the SDC after synthesis and drops sta_preset_clear_arcs_enabled, so the
reset-to-port arcs are timed only by flow/check_place.tcl and signoff, not by the flow's own repair. With
scan_en held at 0 in the functional SDC the flow neither times nor hold-repairs the scan enable paths; an
earlier run with scan_en free showed 19,235 failing SE endpoints, worst -228 ps at the 45% input budget. The
placer reports an internal worst slack of -4.5 ns during global placement, which is not explained yet.
