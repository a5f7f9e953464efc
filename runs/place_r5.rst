place_r5: a reset synchronizer of its own for axi_rready (dropped)
==================================================================

The assertion of core_rst_n must reach axi_rready within the period less the AXI output budget, 468.7 ps.
In place_r3 and place_r4 it took 495 to 500 ps, from the reset pin on the south edge through the core
synchronizer in the west to the AXI pins on the north edge. Commit 0e53ac0 gave the AXI ready gate a copy of
the synchronizer of its own, on the idea that it could sit by the north pins.

It made the arc worse, -71.0 ps against -31.8::

   core_rst_n        ->  axi_rready   -71.00
   axi_rst_sync_n    ->  axi_rready   -40.43

The placer put the copy by the reset pin, and the wire across the die is the same length wherever the
synchronizer sits. The change was reverted (commit c8063af). The register paths moved by placement noise
(worst -63.2 ps) and are not a result of the change. The arc stays open; faster cells on its dozen stages
in timing repair after the clock tree are the next thing to try.
