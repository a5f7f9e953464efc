Edisto-RFE integration notes
============================

Edisto-RFE is a flat ASAP7 block of about 100,000 standard cells and 24 SRAM macros, one for each encoder
core of the chip. It comes in two revisions from one netlist: the 960 MHz base, which goes to first samples,
and the 1.0 GHz production stepping, made by timing ECO rounds on the base's routed database. Both revisions
have the same outline, pins, power grid, macros and clock tree, so the chip places either one in the same
slot. These notes give what the chip must provide and allow for. What each port does is in the Edisto-RFE
interface.

Views
-----

Each revision is handed over as one set of views. ``make handoff`` writes the base's under
``build/handoff``, and ``make eco1g0-handoff`` writes the 1.0 GHz revision's under ``build/handoff_1g0``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - view
     - contents
   * - ``edisto_rfe.gds``
     - the block's layout
   * - ``edisto_rfe.lef``
     - abstract, with the occupied layers blocked
   * - ``edisto_rfe_slow.lib``, ``edisto_rfe_fast.lib``
     - timing models at SS and FF, each written in a session with only its own corner loaded, so the fast
       model keeps its own clock-to-output
   * - ``edisto_rfe.v``
     - final netlist
   * - SPEF
     - the final extraction. ASAP7 has one set of extraction rules, so the 1.0 GHz revision's
       ``edisto_rfe_slow.spef`` and ``edisto_rfe_fast.spef`` hold the same extraction
   * - ``edisto_rfe_func.sdc``, ``edisto_rfe_shift.sdc``
     - constraints of the two modes in plain values, for timing the final netlist with its SPEF. The 1.0 GHz
       revision's functional SDC has the 1.0 ns period

The timing models are written from a copy of the functional SDC without its ``set_driving_cell`` line, and
with zero input slew, because the model would otherwise add the driving cell's delay on the clock port to
every arc. A zero input slew set over the driving cell did not remove it: on signoff_r4's database the fast
model so written gave ``axi_arvalid`` a clock-to-output of 439.0 ps against 426.4 ps without the driving
cell, and ``axi_arready`` a hold constraint of 226.6 ps against 219.2 ps, so a top would have read hold at
the block's outputs about 12 ps better than it is. Models handed over before signoff_r5 carry that error.

The project's constraints take each port delay's reference pin from the built tree through a helper of the
sign-off installation, which a chip's timing session does not have. The handed-over SDC files are therefore
written by ``write_sdc`` from a session that has read those constraints at SS on the final database, with
its extraction and clocks propagated, and they need no helper, script variable or environment variable.
Every port delay counts from the clock arrival at its ``-reference_pin``. That is the clock pin of the
register whose arrival at SS is nearest the mean arrival of its clock at the block's registers, chosen for
each mode, and the header of each file names it (on signoff_r9's final 960 MHz database, the functional
file counts ``core_clk`` from ``u_pmt.u_key[3]`` and ``reg_clk`` from ``reg_rst_sync_n``). Sign-off chooses
the pin again in each corner's session,
and at FF it chose other registers. On the routed base database of commit 53a523c, before its ECO rounds,
the functional file's ``core_clk`` pin arrived 7.8 ps before the mean at FF, so port hold slacks at FF read
up to 6.5 ps apart from sign-off's (worse at inputs, better at outputs); this offset was not measured on a
final database. The typical corner was not compared.

``write_sdc`` keeps no comments, so the header also carries the written reason of every exception and case
analysis. ``make handoff`` and ``make eco1g0-handoff`` read each file again in a session without the
helper (``scripts/check_handoff_sdc.tcl``) and stop unless every port delay, its reference pin and the
worst setup and hold slack through every port equal those of the session that read the constraints.

Pins
----

Signal pins sit on three edges. The east edge has none. Along each edge the pins are spread evenly over the
stretches that no macro touches, 2 um clear of each macro, in the order below. Exact positions are in the
abstract.

.. list-table::
   :header-rows: 1
   :widths: 12 8 12 68

   * - edge
     - layer
     - pins
     - order
   * - west
     - M4
     - 340
     - from north to south: ``cand_valid``, ``cand_ready``, ``cand_data[0]`` to ``[63]``, ``win_valid``,
       ``win_ready``, ``win_data[0]`` to ``[255]``, ``win_tag[0]`` to ``[15]``
   * - north
     - M5
     - 336
     - from west to east: ``core_rst_n``, ``axi_arvalid``, ``axi_arready``, ``axi_arid``, ``axi_araddr``, ``axi_arlen``,
       ``axi_arsize``, ``axi_arburst``, ``axi_arcache``, ``axi_arprot``, ``axi_rvalid``, ``axi_rready``,
       ``axi_rid``, ``axi_rdata``, ``axi_rresp``, ``axi_rlast``, each bus from bit 0
   * - south
     - M5
     - 113
     - from west to east: ``scan_in[0]`` to ``[16]``, ``scan_en``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``core_clk``, ``reg_clk``, ``reg_rst_n``, ``reg_ack``, ``reg_rdata``,
       ``scan_out[0]`` to ``[16]``, each bus from bit 0

The west order is the motion search's, so its candidate and window buses run straight across. The AXI pins
face the NoC bridge, with the core reset, which is the AXI port's ARESETn, at the west end of the north edge.
The clocks and the register port reset sit near the middle of the south edge.

Supplies
--------

The supply pins are the block's M8 straps of ``VDD`` and ``VSS``, 1.6 um wide, which run east to west with
one pair every 10.8 um. The chip must cross them with its own M9 straps, north to south, one strap of each
rail every 20 um. ``VDD`` straps lie 10 um past each multiple of 20 um from the die's origin and ``VSS``
straps on the multiples. The crossings, 247 for each rail, are the feed points that the block is signed off
with.

Static IR drop is split between the levels, because the drops add. The block takes 2% of the supply on each
rail, from its M8 pins at the M9 crossings down to the cells (14 mV of 0.7 V at the typical corner, with the
SRAMs at 3.0 mW for a data SRAM and 0.8 mW for a tag SRAM). Everything above the crossings, the chip's M9
and its bumps, is the chip's budget and must stay within what is left of the chip's own limit.

Clocks
------

``core_clk`` runs at 960 MHz in the base and at 1.0 GHz in the production stepping. ``reg_clk`` runs at
100 MHz and is asynchronous to it. In scan shift both clocks run at 100 MHz. Each clock enters at its south
pin and is buffered inside the block, so the chip's tree ends at those two pins. The chip must balance its
registers on paths to and from the block against the insertion delay below.

The figures are sign-off's mean clock arrival at the block's registers on each revision's final database
(signoff_r9, on main at d08252b). The 1.0 GHz revision keeps the tree as it is, down to the threshold of
every clock cell. Sign-off's clock skew, the spread it reads across the registers, is 136.4 ps at 960 MHz.
The 24 SRAMs' clock pins are reached earlier than the registers: by 43.0 ps at SS and 19.8 ps at FF on the
late side of the own clock report, which reads the same database a corner at a time.

.. list-table:: Clock insertion delay, pin to register clock pins, mean arrival in ps
   :header-rows: 1
   :widths: 25 25 25 25

   * - revision
     - clock
     - SS
     - FF
   * - 960 MHz
     - ``core_clk``
     - 555.4
     - 329.6
   * - 960 MHz
     - ``reg_clk``
     - 139.1
     - 80.4
   * - 1.0 GHz
     - ``core_clk``
     - 555.4
     - 329.6
   * - 1.0 GHz
     - ``reg_clk``
     - 139.1
     - 80.4

``scripts/clock_report.tcl`` gives each side's minimum, mean, maximum and spread a corner at a time (on
signoff_r9's 960 MHz database at SS: registers 510.8 ps early and 600.1 ps late on average, spread 130.3
and 142.5 ps), and the timing models carry the arrivals in their arcs.

Port budgets
------------

Each budget is the share of its clock's period that the chip may take outside the block, for input and
output delay alike. Minimum input and output delays are zero, counted from the mean arrival of the clock at
the block's registers, which the handed-over SDC gives as the arrival at a reference pin (see Views). Every
input is timed with a BUFx4_ASAP7_75t_R driver. Outputs are timed with 4 fF, and the AXI outputs with 8 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - ports
     - share
     - ``func`` 960 MHz
     - ``func`` 1.0 GHz
     - ``shift``
   * - candidate and window
     - 40%
     - 416.6 ps
     - 400 ps
     - 4.5 ns (45%)
   * - AXI4 read
     - 55%
     - 572.9 ps
     - 550 ps
     - 4.5 ns (45%)
   * - register port
     - 45% of ``reg_clk``
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``
     - 45% of ``core_clk``
     - 468.7 ps
     - 450 ps
     - 4.5 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - 45% of ``reg_clk``
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns

``core_rst_n`` and ``reg_rst_n`` are asynchronous and carry no input delay. Inside the block their assertion
is bounded by one ``core_clk`` period to every reset synchronizer, and by one period of the port's clock to
``cand_ready``, ``axi_rready`` and ``reg_ack``, less that port's output delay.

Reset
-----

The order of the two resets, their minimum lengths and the first access after each are given in the
Edisto-RFE interface, Reset. ``core_rst_n`` is also the ARESETn of the AXI port, and the chip must reset the
NoC bridge's side of that port with the same signal.

Scan
----

The block has 17 scan chains of SDFH flops, stitched by placement. The reset synchronizers are the only
flops left out. Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens every clock
gate, and both resets held high.

.. list-table::
   :header-rows: 1
   :widths: 25 25 20 30

   * - chains
     - ports
     - clock
     - length (run place_r7)
   * - 0 to 15
     - ``scan_in[15:0]`` to ``scan_out[15:0]``
     - ``core_clk``
     - 1,216 or 1,217 flops
   * - 16
     - ``scan_in[16]`` to ``scan_out[16]``
     - ``reg_clk``
     - 80 flops

Each link inverts, since SDFH has only QN, so a chain of odd length returns its input inverted. The chip's
test controller must allow for this. The lengths of a later netlist differ by a few flops and are given by
the shift simulation of its final netlist (Edisto-RFE specification, Scan).

ECO rounds
----------

The 1.0 GHz stepping comes from timing ECO rounds on the base's final routed database, so the chip sees the
same block with faster cells. The logic function, macros, pins, power grid, clock gates and clock tree
topology are frozen. A round swaps cells on the failing paths to a lower threshold, RVT to LVT and then LVT
to SLVT, sizes cells next and buffers last, then repairs hold at both corners. Only new and resized cells
are legalized, and only the nets that changed are routed again. Over all rounds at most 3% of the base's
standard cells may be added or moved, and SLVT cells may be at most 25% of all cells.

One round was needed (signoff_r9). It made 1,860 cells on the failing paths LVT and 16 SLVT, took 6 back
to their threshold for hold, and added, moved or resized no cell and rerouted no net, so the block's wires,
fill, clock tree and grid are those of the 960 MHz revision.
Each round's result is proved equivalent to the frozen netlist and signed off against the same targets as
the base, at the 1.0 GHz period. For the chip this means that the abstract, the pins and the supplies of
both revisions are the same. The timing models, the netlist and the SPEF differ, and the chip must time
with the views of the revision that it builds.

Sign-off and release
--------------------

Both revisions of main at commit d08252b are signed off (run signoff_r9, ``signoff run --record`` on
both configurations), and their views are the ones to integrate. They are not a release: no ``make
release`` from a clean checkout has run on main. Release 1.1 (commit c94f425), whose ``make release``
passed ``signoff run --release`` on both configurations, retries a parked candidate on its own give-back,
can lose a drain write to a port reset just after the port forwarded it, and its SDC files need the
sign-off helper; the pins, outline, supplies and macros are the same in both. The chip should allow for
main's small margins: hold at FF is 3.67 ps at 960 MHz and 3.25 ps at 1.0 GHz inside the block, and
port register skew is 39.5 ps against a window of 52.08 ps and 39.5 ps against 50.0 ps.
