Edisto-RFE interface
====================

Edisto-RFE takes candidates and returns windows on its west edge, toward the motion search. It reads tiles of
the reference frames through an AXI4 read master on its north edge, toward the NoC bridge, beside which the
core reset enters. Software reaches its registers through a request and acknowledge port on its south edge,
which also holds the scan ports, the clocks and the register port reset. This document gives what is seen at these ports, enough to verify the engine from. The
design behind them is in the Edisto-RFE specification.

Ports
-----

The budget is the external share of the period of the port's clock, for input and output delay alike.

.. list-table::
   :header-rows: 1
   :widths: 17 7 7 11 8 10 40

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``core_clk``
     - 1
     - in
     - 
     - south
     - clock
     - core clock
   * - ``reg_clk``
     - 1
     - in
     - 
     - south
     - clock
     - register port clock
   * - ``core_rst_n``
     - 1
     - in
     - none
     - north
     - async
     - core reset, active low, also ARESETn of the AXI port
   * - ``reg_rst_n``
     - 1
     - in
     - none
     - south
     - async
     - register port reset, active low
   * - ``cand_valid``
     - 1
     - in
     - core
     - west
     - 40%
     - a candidate is offered
   * - ``cand_ready``
     - 1
     - out
     - core
     - west
     - 40%
     - the engine takes the offered candidate at this edge
   * - ``cand_data``
     - 64
     - in
     - core
     - west
     - 40%
     - candidate word
   * - ``win_valid``
     - 1
     - out
     - core
     - west
     - 40%
     - a window row is presented
   * - ``win_ready``
     - 1
     - in
     - core
     - west
     - 40%
     - the motion search takes the row at this edge
   * - ``win_data``
     - 256
     - out
     - core
     - west
     - 40%
     - 32 pixels of one window row
   * - ``win_tag``
     - 16
     - out
     - core
     - west
     - 40%
     - candidate id, row number, last row and error
   * - ``axi_arvalid``
     - 1
     - out
     - core
     - north
     - 55%
     - AR valid
   * - ``axi_arready``
     - 1
     - in
     - core
     - north
     - 55%
     - AR ready
   * - ``axi_arid``
     - 6
     - out
     - core
     - north
     - 55%
     - read ID, the pending-miss entry
   * - ``axi_araddr``
     - 40
     - out
     - core
     - north
     - 55%
     - tile byte address
   * - ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_arcache``, ``axi_arprot``
     - 8, 3, 2, 4, 3
     - out
     - core
     - north
     - 55%
     - constants (see AXI read master)
   * - ``axi_rvalid``
     - 1
     - in
     - core
     - north
     - 55%
     - R valid
   * - ``axi_rready``
     - 1
     - out
     - core
     - north
     - 55%
     - R ready
   * - ``axi_rid``
     - 6
     - in
     - core
     - north
     - 55%
     - read ID of the beat
   * - ``axi_rdata``
     - 256
     - in
     - core
     - north
     - 55%
     - half a tile
   * - ``axi_rresp``
     - 2
     - in
     - core
     - north
     - 55%
     - response of the beat
   * - ``axi_rlast``
     - 1
     - in
     - core
     - north
     - 55%
     - last beat of a read, which tells the two halves of a tile apart
   * - ``reg_req``
     - 1
     - in
     - reg
     - south
     - 45%
     - access requested
   * - ``reg_we``
     - 1
     - in
     - reg
     - south
     - 45%
     - the access is a write
   * - ``reg_addr``
     - 8
     - in
     - reg
     - south
     - 45%
     - byte address, bits [1:0] ignored
   * - ``reg_wdata``
     - 32
     - in
     - reg
     - south
     - 45%
     - write data
   * - ``reg_ack``
     - 1
     - out
     - reg
     - south
     - 45%
     - access done
   * - ``reg_rdata``
     - 32
     - out
     - reg
     - south
     - 45%
     - read data (see Register port)
   * - ``scan_en``
     - 1
     - in
     - both
     - south
     - 45%
     - scan shift, held 0 in ``func``
   * - ``scan_in``
     - 17
     - in
     - both
     - south
     - 45%
     - chain inputs, bits [15:0] on ``core_clk`` and bit 16 on ``reg_clk``
   * - ``scan_out``
     - 17
     - out
     - both
     - south
     - 45%
     - chain outputs, numbered as ``scan_in``

Every input is driven by BUFx4_ASAP7_75t_R. Outputs see 4 fF, and the AXI outputs 8 fF because the NoC bridge
sits across the core. In ``shift`` every port has the 45% budget of the 10 ns shift period.

- All data and valid inputs are registered at the pin. ``win_ready`` and ``axi_arready`` are not. Each
  drives only the load enable of its port's output register and the valid flop of the one-entry skid slot
  behind it.
- All outputs come from flops, except the constant AR fields, which are tied off. ``cand_ready``,
  ``axi_rready`` and ``reg_ack`` then pass one AND gate with the asynchronously asserted reset of the logic
  behind them. For ``reg_ack`` that is either reset (Edisto-RFE specification, Reset).
- The scan chains are inserted at layout. In the RTL ``scan_in`` is unread and ``scan_out`` is tied to 0.

Candidate port
--------------

A candidate is transferred at a ``core_clk`` edge where ``cand_valid`` and ``cand_ready`` are both high, and
``cand_data`` is sampled at that edge. ``cand_valid`` may fall before a transfer, and no candidate is taken
then. ``cand_ready`` is low while no reorder entry is free for the
candidate (two must be free when the pin register hands a candidate on at the same edge), while the
candidate unit is busy, during a drain write, during the tag clear and in reset. Every accepted candidate
yields exactly one window, unless a core reset comes first.

.. list-table:: Candidate word
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [7:0]
     - candidate id, returned in ``win_tag``; it need not be unique among candidates in flight
   * - [9:8]
     - reference index
   * - [11:10]
     - predictor kind (0 neighbor, 1 co-located, 2 global, 3 reserved), with no effect on the window
   * - [20:12]
     - block x, in 16x16 blocks
   * - [29:21]
     - block y, in 16x16 blocks
   * - [43:30]
     - motion vector x, signed, in whole pixels
   * - [57:44]
     - motion vector y, signed, in whole pixels
   * - [63:58]
     - reserved, ignored

The window origin (x0, y0) follows from the word and the frame geometry by the clamp rule of the Edisto-RFE
specification, Candidates and windows.

Window port
-----------

A row is transferred at a ``core_clk`` edge where ``win_valid`` and ``win_ready`` are both high. Once
``win_valid`` is high, it stays high and ``win_data`` and ``win_tag`` stay unchanged until that edge.

Row r of a window holds the pixels (x0 + k, y0 + r) for k = 0 to 31, pixel k in ``win_data[8k+7:8k]``.

.. list-table:: win_tag
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [7:0]
     - candidate id
   * - [12:8]
     - row r
   * - [13]
     - last row (r = 31)
   * - [14]
     - error, set on every row of a window with at least one tile whose AXI read returned an error response
       (see AXI read master)
   * - [15]
     - 0

- A window leaves whole, rows 0 to 31 in order, and rows of different windows never interleave.
- Windows leave in the order in which their candidates completed (Edisto-RFE specification, Release order).
  A checker treats the order of windows as free, except that a candidate whose tiles all hit leaves ahead of
  an older candidate that still waits for a fetch.
- While ``win_ready`` stays high and released windows wait, rows leave one a cycle with no gap inside a
  window or between windows.
- An all-hit candidate on an idle engine presents row 0 within the first-row latency of the Edisto-RFE
  specification, counted from the edge that accepts the candidate to the edge where ``win_valid`` first
  rises with that row.
- Pixels are those of the reference frame in memory, laid out as given under AXI read master. A tile is read
  once and then served from the cache. After software changes the contents of a frame in memory, it must
  invalidate the cache or write that reference's REF_BASE_HI before sending candidates for it.

AXI read master
---------------

The engine issues reads only. It has no write channels and no ARLOCK, ARQOS, ARREGION or user signals, which
the NoC bridge ties to their defaults.

.. list-table:: AR fields
   :header-rows: 1
   :widths: 20 20 60

   * - field
     - value
     - meaning
   * - ``axi_arlen``
     - 1
     - two beats
   * - ``axi_arsize``
     - 3'b101
     - 32 bytes a beat
   * - ``axi_arburst``
     - 2'b01
     - INCR
   * - ``axi_arcache``
     - 4'b0011
     - normal, non-cacheable, bufferable
   * - ``axi_arprot``
     - 3'b000
     - unprivileged, secure, data
   * - ``axi_arid``
     - entry index
     - the pending-miss entry, below ``PMT_DEPTH``
   * - ``axi_araddr``
     - see below
     - first byte of the tile

Each read fetches one tile of 64 bytes. The tile (tx, ty) of reference k is at::

   axi_araddr = ref_base[k] + (ty * (frame_width >> 3) + tx) * 64

The sum is 40 bits wide and a carry out of bit 39 is dropped. The address is 64-byte aligned, and a read
therefore does not cross a 4 KB boundary.

- At most ``PMT_DEPTH`` reads are outstanding, and the ARID of each is unique among them.
- A tile is read at most once while it stays cached and no drain write intervenes. The order of reads is
  free.
- Once ``axi_arvalid`` is high, it stays high and the AR fields stay unchanged until the edge where
  ``axi_arready`` is high. ``axi_arvalid`` never waits for ``axi_arready``.
- The NoC may interleave beats of different IDs and return them in any order across IDs. Beats of one ID
  come in order. ``axi_rready`` may be low in any cycle, when the fill path's staging queue is full.
- ``axi_rlast`` alone selects the half of the tile that a beat carries, whatever order the beats come in. A
  beat with ``axi_rlast`` low holds bytes 0 to 31 of the tile (pixel rows 0 to 3), and a beat with
  ``axi_rlast`` high holds bytes 32 to 63 (rows 4 to 7). Row r' of a beat is in bits [64r'+63:64r'], and
  pixel x & 7 of a row is byte x & 7 of it.
- A beat with a nonzero ``axi_rresp`` marks its tile in error. SLVERR and DECERR are the cases that occur,
  since EXOKAY never answers a read without a lock. The pixels are taken as they
  came. The tile stays cached with its error until it is replaced or the cache is cleared, so later windows
  that use it have the error flag too. AXI_ERRORS counts each such tile once.
- A beat is stray when its ID is ``PMT_DEPTH`` or above, when the pending-miss entry of its ID is not
  fetching, or when the half that its ``axi_rlast`` selects has already arrived for that entry. A stray beat
  is accepted, dropped and counted in STRAY_BEATS, whatever its response, and has no other effect. A third
  beat, a repeated half and a beat with an unused ID are therefore stray.
- An entry is fetching from its allocation, a few cycles before its AR, until its tile is written, a few
  cycles after its second beat. A beat that carries the ID of an entry whose AR has not yet been issued is
  taken as that tile's data. The AXI protocol excludes such a beat, and its outcome is left open.

Register port
-------------

An access is a 4-phase handshake on ``reg_clk``.

1. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable.
2. ``reg_ack`` rises when the access is done. For a read, ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. ``reg_ack`` falls.
5. The host may then raise ``reg_req`` for the next access.

The host holds ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable from the rise of ``reg_req`` until the fall
of ``reg_ack``. An ordinary access takes a few cycles of each clock, because each level crosses to the other
clock. A drain write is acknowledged only when its drain is done, and the port sets no bound on that wait.

``reg_rdata`` is 0 while ``reg_ack`` is low, and it stays 0 through the acknowledge of a write. The one
exception is a reset. When either reset takes ``reg_ack`` low, ``reg_rdata`` is cleared at the next
``reg_clk`` edge rather than at once.

Registers
~~~~~~~~~

The registers live in the core domain. Addresses are byte addresses. Every register is 32 bits, and bits not
named read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 15 47

   * - address
     - name
     - access
     - reset
     - function
   * - 0x00
     - ID
     - RO
     - 0x52464501
     - block id and revision
   * - 0x04
     - CONTROL
     - WO
     - 
     - bit 0, written 1, invalidates the cache by a drain. A write with bit 0 clear is acknowledged at once
       and does nothing. Reads 0.
   * - 0x08
     - STATUS
     - RO, W1C
     - 0
     - bit 0 geometry_refused (sticky, W1C), bit 1 engine_busy (RO), bit 2 axi_error_seen (sticky, W1C)
   * - 0x0C
     - GEOMETRY
     - RW
     - 1920 x 1080
     - [13:0] frame width and [29:16] frame height, in pixels
   * - 0x10 + 8k
     - REF_BASE_LO k
     - RW
     - 0
     - bits [31:0] of the next base of reference k (k = 0 to 3), staged until REF_BASE_HI k is written.
       Reads return bits [31:0] of the base in force, not the staged value. Bits [5:0] read 0 and are ignored.
   * - 0x14 + 8k
     - REF_BASE_HI k
     - RW
     - 0
     - [7:0] bits [39:32] of the base of reference k. A write makes these bits and the staged low bits the
       base of reference k, in one drain. The staged low bits stay as they are.
   * - 0x30
     - CANDIDATES
     - RO
     - 0
     - candidates accepted
   * - 0x34
     - WINDOWS
     - RO
     - 0
     - windows sent, counted when the last row is transferred
   * - 0x38
     - TILE_HITS
     - RO
     - 0
     - footprint tiles found in the cache, by a tag hit or a written pending-miss entry
   * - 0x3C
     - TILE_MISSES
     - RO
     - 0
     - pending-miss entries allocated
   * - 0x40
     - TILE_MERGES
     - RO
     - 0
     - footprint tiles merged onto a fetching pending-miss entry
   * - 0x44
     - AXI_ERRORS
     - RO
     - 0
     - tile reads with an error response
   * - 0x48
     - STRAY_BEATS
     - RO
     - 0
     - stray R beats dropped
   * - 0x4C
     - PARKS
     - RO
     - 0
     - candidate parks
   * - other
     - 
     - RO
     - 0
     - reads 0, writes ignored

- engine_busy is high from the acceptance of a candidate until its last row has left the window port, and
  while any pending-miss entry is live or a fill write is pending. It may fall a few cycles after the last
  row leaves.
- Counters and STATUS bits follow the ports by up to three cycles, except AXI_ERRORS and axi_error_seen,
  which follow the completion of the tile's fill (Edisto-RFE specification, R channel and fill) and can wait
  while ``win_ready`` holds a row. A checker compares them while the engine is idle.
- A GEOMETRY write is refused when either side is below 32, above 8192 or not a multiple of 8. A refused
  write changes nothing but setting geometry_refused, and it is acknowledged at once.
- The counters are 32 bits wide, wrap, and are cleared only by a core reset. TILE_HITS and TILE_MERGES count
  every lookup outcome, those of lookups that a park later gives back included, so a checker predicts them
  exactly only in runs without parks.
- Software writes a base as REF_BASE_LO, then REF_BASE_HI. A REF_BASE_LO write is acknowledged at once and
  changes nothing that a candidate sees. A REF_BASE_HI write alone applies the staged low bits as they
  stand, which after a core reset are 0.

Drain writes
~~~~~~~~~~~~

The drain writes and their sequence are given in the Edisto-RFE specification, Drain writes. At the ports a
drain write is applied inside one stretch in which ``cand_ready`` is low for it, which lasts at least the 32
cycles of the tag clear. Every candidate accepted before that stretch gets its window from the old settings
and the old cache contents. Every candidate accepted after it gets the new settings and no tile cached before
the write. No window mixes the two.

A write finds the port idle when ``reg_req`` rises after the previous access's ``reg_ack`` has fallen, with
no ``reg_rst_n`` since that access began. For a write that finds the port idle and sees no reset during its
handshake, the candidates fall on the two sides as follows.

.. list-table:: Candidates accepted while a drain write is pending
   :header-rows: 1
   :widths: 65 35

   * - accepted at a ``core_clk`` edge
     - window from
   * - no later than four ``core_clk`` periods after the second ``reg_clk`` edge that follows the rise of
       ``reg_req``
     - old settings
   * - later, also before ``reg_ack`` rises
     - new settings

From then on ``cand_ready`` is low until the tag clear is done. It rises again at the edge where the core
side acknowledges the write, unless it is low for one of the reasons given under Candidate port, and
``reg_ack`` rises two to three ``reg_clk`` cycles after that edge, once the acknowledge has crossed. A
candidate accepted in between already gets the new settings.

The port holds a request back while the core still does an earlier access, which after a ``reg_rst_n`` can
be a drain write (see Reset). After such a wait, or with a reset during the handshake, the stretch can come
later than the table gives, and only the rule of the first paragraph holds.

Windows keep leaving throughout. A drain waits for the outstanding reads, and for parked candidates, which
may in turn wait for rows to be taken at the window port. The acknowledge therefore waits as long as
``win_ready`` holds the output back.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - two candidates need one tile, the second looked up after the first's miss and before its fill completes
     - The second merges onto the first's entry. The tile is read once, and both windows carry the same
       pixels. Their order follows completion.
   * - a candidate looks up a tile in the cycle in which its fill completes, or after it
     - Hit on the completed entry's way, never a merge, so it does not wait for a completion that has passed.
       The tile is read once.
   * - two candidates need the same tile position in different references
     - Two tiles, two ways of one set, two reads.
   * - two misses allocate the two ways of one tag word
     - Both tag writes are done one after the other, each as a read-modify-write of the word, and both ways
       end up tagged with their own tile.
   * - a miss finds no free entry in its bank's group of the pending-miss table, or every way of its set
       locked, or a tile hits on a way reserved for an older parked candidate
     - The candidate parks and is looked up again later. This shows only as a later window and in PARKS.
       Younger all-hit candidates still leave ahead of it.
   * - a fill and a window read need one data SRAM in one cycle
     - The read goes first and the write waits for a free cycle of that SRAM. The two never touch the same
       word. A fill writes a line that had a zero count when it was taken as a victim, and no window reads
       that line before its fill is complete, so their order has no visible effect.
   * - ``win_ready`` low
     - The row is held, with nothing lost or repeated. Lookups and reads go on until the reorder entries are
       full, then ``cand_ready`` falls. Beats for the tile columns of a waiting row stay in the fill path and
       hold back later beats, so ``axi_rready`` can stay low until rows are taken.
   * - ``axi_arready`` low
     - The AR is held, with nothing lost or repeated. Later misses wait in the pending-miss table and hits
       go on.
   * - ``axi_rvalid`` with ``axi_rready`` low
     - The NoC holds the beat. ``axi_rready`` returns as the fill path moves beats on toward the data SRAMs.
   * - a stray beat or an error response
     - As given under AXI read master.
   * - a register access during traffic, not a drain write
     - Applied at once. Traffic is not disturbed.
   * - a drain write during traffic
     - As given under Drain writes.
   * - candidates accepted between a REF_BASE_LO write and the REF_BASE_HI write of the same reference
     - They fetch from the whole old base. Candidates accepted after the REF_BASE_HI acknowledge fetch from the
       whole new base.
   * - a STATUS write clears a sticky bit in the cycle in which its event sets it again
     - The bit is set, and no event is lost.
   * - a counter is read while it counts
     - The value of one cycle within the access is returned. No count is lost.

Reset
-----

``core_rst_n`` and ``reg_rst_n`` assert asynchronously and may each be pulsed alone at any time, for at least
the minimum below. No port accepts a transfer while the logic behind it is in reset, including at the edge
where the reset arrives.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 20 45 35

   * - case
     - ``core_rst_n`` low
     - ``reg_rst_n`` low
   * - ``core_rst_n`` alone
     - across 2 rising ``core_clk`` edges
     - 
   * - ``reg_rst_n`` alone
     - 
     - no clock edge needed
   * - power-on, both
     - across 2 rising ``core_clk`` edges, and until a rising ``reg_clk`` edge has passed since ``reg_rst_n``
       fell
     - no clock edge needed

An edge counts when it rises while the reset is low. A pulse that spans no edge must still be wide enough to
clear the reset synchronizers, which is the minimum pulse width of the asynchronous inputs of DFFASRHQNx1 in
the kit's Liberty. The synchronizers then hold the logic in reset for the edges that follow. At power-on the
release order of the two resets is free, and ``reg_clk`` must run while ``core_rst_n`` is held. Otherwise
``reg_clk`` may stop while no access is under way.

Below the minimum the following is not guaranteed.

- ``core_rst_n`` alone across fewer than 2 ``core_clk`` edges. Every output stays known, but a register
  request held across the reset can be acknowledged on the core's acknowledge from before the reset, before
  the core has done it again. For a drain write that acknowledge comes before the drain is done.
- ``core_rst_n`` released at power-on before a ``reg_clk`` edge has passed. The core can leave reset while its
  request synchronizer still holds a power-up level, and then do an access that the port never forwarded,
  with unknown address and data. A register may be written and a drain started, and ``cand_ready`` and
  ``reg_ack`` are unknown in four-state simulation.

.. list-table:: Reset during a handshake
   :header-rows: 1
   :widths: 20 20 60

   * - reset
     - port
     - outcome
   * - ``core_rst_n``
     - candidate
     - ``cand_ready`` falls when the reset arrives, and no candidate is accepted at that edge or later.
       Accepted candidates are dropped without a window.
   * - ``core_rst_n``
     - window
     - ``win_valid`` falls at the first ``core_clk`` edge after the reset arrives. A row presented at that edge
       with ``win_ready`` high is taken. A window cut short has no last row, and the motion search drops it.
   * - ``core_rst_n``
     - AXI AR and R
     - ``axi_rready`` falls when the reset arrives and ``axi_arvalid`` at the first edge after it. The NoC
       bridge, reset by the same pin, drops every outstanding read. A beat that comes after the reset
       anyway is stray unless its ID names a fetching entry again (see AXI read master).
   * - ``core_rst_n``
     - register
     - ``reg_ack`` falls when the reset arrives, whatever the state of ``reg_req``, and stays low until the
       core is out of reset and has done the access. An access that the core finishes in the edge where its
       reset starts is not acknowledged. A request that is still high when the core leaves reset, or that
       comes during the reset, is done after it, again if it was done before, on the reset values of the
       registers, and then acknowledged.
   * - ``reg_rst_n``
     - register
     - ``reg_ack`` falls when the reset arrives. An access that had reached the core is completed there (a
       write is applied) and is not acknowledged. One that had not reached it is not done. A host that needs
       to know reads the register back.
   * - ``reg_rst_n``
     - candidate, window, AXI
     - No effect. The engine and its registers keep running.

A core reset returns all registers to their reset values. Software writes the geometry and the bases again
after it. The cache is empty after it.

The first access after each reset ends is handled as follows.

- A candidate offered in the first cycle after ``core_rst_n`` rises waits until the tag clear is done.
  ``cand_ready`` rises about 40 ``core_clk`` edges after ``core_rst_n`` rises, 6 edges of reset release,
  then the 32 cycles of the tag clear and an edge on either side of it.
- ``axi_rready`` may be high from the first edge after the core logic leaves reset. No read is outstanding
  then, so any beat is stray.
- A register request raised in the first cycle after ``reg_rst_n`` rises is held until the core side is idle,
  then done and acknowledged as usual. The port holds every request in this way.
- A register request raised in the first cycle after ``core_rst_n`` rises is done once the core logic is out
  of reset.
