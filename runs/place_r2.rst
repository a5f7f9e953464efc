place_r2: 36-entry table, routability mode off
==============================================

Commit fe26be1 set PMT_DEPTH to 36 (nine entries a bank, so that a cold 5x5 footprint never parks on its
own), staged the low half of each reference base and moved reg_ack behind a core-reset synchronizer in the
reg_clk domain. Synthesis gave 95,576 cells.

A second placement attempt stopped: the placer's timing-driven repair spent more than 25 minutes on the
19,000-pin scan_en net. The scan swap now leaves scan_en for a placed inverter tree, built after global
placement by flow/place.tcl (four levels, 1,170 inverters), so that the placer never buffers that net.

With the routability mode off, global placement took 7 minutes. Timing was no better than place_r1, at
-306.3 ps and TNS -2,359.9 ns, because the table's stage was unchanged::

   u_pmt.p_key[12]  ->  u_lock.entry[460].count_q[2]   -306.26
   u_pmt.p_key[12]  ->  u_lock.entry[276].count_q[3]   -302.92

The placement checks passed: every constraint matched, only the two reset inputs lacked an input delay (they
are bounded by set_max_delay), the macros were legal and every supply pin was connected.
