rtl_match_r1: what the RTL match needs
======================================

A scratch run to test the reading of eco_r1's rtl miss, not a change of the project. From commit 4537a11's
files with two edits, neither committed: synthesis with ``-nofsm`` on both ``synth`` calls of flow/synth.tcl,
and rfe_tag's tag write field built from registered key and error bits with the valid bit written as a
constant, in place of a 23-bit register whose valid bit only ever loads 1. The flow ran to placement, and
``signoff run --only rtl`` ran on the placed database.

::

   PASS  rtl          7 of 7 items passed, 534 s
         note: not a full proof: 16 of 60823 compare points rest on 20000 random cycles
               (u_rob.entry[0].older_q[0], u_rob.entry[10].older_q[10], ... and 13 more)

With state machine recoding off, u_pmt.reserve_bank_q stays at two bits and every register has its partner.
The same check on the unplaced floorplan database failed on 19,540 registers, because the scan enable pins
are joined to scan_en only after global placement, so that database is no input for it.

The placed worst slack was -63.8 ps (TNS -302.3 ps), against -26.0 ps in place_r7, where synthesis had
recoded reserve_bank_q as one-hot. Turning recoding off for the whole design therefore costs timing. The
change to carry forward is the reservation bank held one-hot in the RTL, with the constant valid bit, which
keeps both the match and the one-hot timing; it has not been run.
