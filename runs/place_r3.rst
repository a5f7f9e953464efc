place_r3: the table decides in one stage and applies in the next
================================================================

The lookup core was restructured (commit dd34780). The pending-miss stage now only decides; the table
entries, the 512 lock lines and the reorder entries change one edge later from registered decisions, and the
next quad sees them through small bypasses (the key compare moves one stage earlier and includes the entry
being written, a slot being written is not free, parks and completions still in the update stage count). The
bench passes all twelve runs with window_cycles 32 and first_row_cycles 20. The functional SDC also holds
scan_en at 0 (commit a9f70c9). Synthesis gave 103,292 cells, 8% more than place_r2, from the duplicated key
compares and update registers.

The worst slack improved from -306.3 to -178.1 ps and TNS from -2,359.9 to -40.0 ns::

   u_pmt.write_done_entry[0]  ->  u_pmt.p_refill[6]    -178.10
   u_pmt.write_done_entry[0]  ->  u_pmt.p_refill[14]   -170.10
   core_rst_n                 ->  axi_rready           -26.42

The worst path now starts at the tag writer's done flag. The refill flag of the written line was cleared
through the table's 36-way entry select (entry index to tile column, row and way), then decoded to its line
and read back as the next quad's refill flags: 23 stages, 1,143 ps. The tag writer already holds the line's
bank, word and way, so it now registers the line beside the entry index and the select is gone (place_r4).

The reset arc from core_rst_n to axi_rready runs through the core reset synchronizer, which sits with the
lookup logic in the west, to the AXI pins on the north edge: 495 ps against the 469 ps that the output delay
leaves. It is not fixed yet; a synchronizer of its own near the north edge would shorten it.

Layout after placement (the logic gathers toward the west pins and the tag SRAMs; the east end of the band
is nearly empty):

.. image:: images/place_r3.png
