Edisto-RFE specification
========================

Edisto-RFE fetches reference pixels for the motion search of one encoder core. The motion search sends
candidate motion vectors, and for each one the engine returns a 32x32 luma window of one of four reference
frames, as 32 rows of 32 pixels at one row a cycle. A cache of 512 tiles of 8x8 pixels sits in front of
memory, and missing tiles are read over an AXI4 read master. The chip has ten encoder cores with one engine
each.

We build the engine flat in ASAP7 as a single level. Its critical wires, the SRAM read data, cross the whole
macro field, and a partition boundary would cut them. The production stepping reaches a higher clock than the
first revision by timing ECO rounds on the first revision's routed database (see Revisions).

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - name
   * - level and top module
     - ``edisto_rfe``
   * - core clock
     - ``core_clk``, 960 MHz in the first revision and 1.0 GHz after the ECO
   * - register clock
     - ``reg_clk``, 100 MHz, asynchronous to ``core_clk``
   * - resets
     - ``core_rst_n`` and ``reg_rst_n``, active low, asserted asynchronously at the pin
   * - modes
     - ``func``, and ``shift`` for scan shift with both clocks at 100 MHz and ``scan_en`` high
   * - sizing parameter
     - ``PMT_DEPTH``, the number of pending-miss entries, legal from 24 to 48 in steps of 4, set to 36 (see
       Sizes and margins, Pending-miss depth)
   * - bench figures
     - ``window_cycles`` (at most 32) and ``first_row_cycles`` (at most 20)

Ports, registers and the formats of the candidate word, the window rows and the AXI beats are given in the
Edisto-RFE interface.

Candidates and windows
----------------------

A candidate carries its id, a reference index, a predictor kind, the position of a 16x16 block in block
units and a whole-pixel motion vector. The window is centred on the block moved by the vector and is
clamped so that all of it lies inside the frame::

   x0 = min(max(16 * block_x + mv_x - 8, 0), frame_width  - 32)
   y0 = min(max(16 * block_y + mv_y - 8, 0), frame_height - 32)

We compute the sum in 16-bit signed arithmetic, which cannot wrap because its extremes are -8200 and 16359.
The clamped origin fits in 13 bits (0 to 8160). The GEOMETRY register refuses frames narrower or lower than a
window (Edisto-RFE interface, Registers), which keeps the upper bound of the clamp at or above 0.

The footprint of a window is the set of tiles that it touches::

   tx0 = x0 >> 3        tx1 = (x0 + 31) >> 3
   ty0 = y0 >> 3        ty1 = (y0 + 31) >> 3

It is 4 or 5 tiles each way and at most 25 tiles. Footprint tile (i, j) is tile (tx0 + i, ty0 + j).

Tags are looked up a quad at a time. A quad is the 2x2 group of tiles with the same qx = tx >> 1 and
qy = ty >> 1. A footprint spans at most 3x3 quads. Only quads that contain a footprint tile are looked up, row
by row (qy outer, qx inner), each with a 4-bit mask of its footprint tiles in which bit b stands for bank b.
A candidate therefore needs 4, 6 or 9 lookups.

Cache organization
------------------

A tile is 8x8 pixels of 8 bits. It is stored in memory as 64 contiguous bytes, row by row. Tile coordinates
are 10 bits each, enough for the 1024 tiles across the largest frame (an 8K frame is 960x540 tiles). The key
of a tile is its reference index and its two coordinates.

Tags
~~~~

The tag store has 128 sets of 4 ways, one way per cached tile.

- The set index is {ty[3:0], tx[2:0]}. A footprint of at most five tiles each way therefore uses each
  set at most once.
- The bank is {ty[0], tx[0]}. One lookup therefore reads the four tiles of a quad from the four banks. The
  word in the bank is {ty[3:1], tx[2:1]}, which equals {qy[2:0], qx[1:0]}, so all four banks read the same
  word. Only the banks with footprint tiles in the quad are enabled.
- Each bank is two ``fakeram_32x46`` macros. Macro k holds ways 2k and 2k+1, with the even way in word bits
  [22:0] and the odd way in bits [45:23].

.. list-table:: Way field
   :header-rows: 1
   :widths: 20 80

   * - bits
     - content
   * - [14:0]
     - key {ref[1:0], ty[9:4], tx[9:3]}, the tile key less the set bits
   * - [15]
     - valid
   * - [16]
     - error (an AXI read of this tile returned an error response)
   * - [22:17]
     - spare, written 0

The macro has no write mask. A tag write is therefore a read-modify-write of the whole word, done by the
tag unit (see Lookup, Tag writes).

Data
~~~~

The data store is sixteen ``fakeram_256x64`` macros, 32 KB in all. Each word holds one 8-pixel row of a
tile, with pixel p in bits [8p+7:8p]. A pixel row of tile (tx, ty) that sits in way w is stored at::

   SRAM  s    = 2 * tx[2:0] + (pixel row & 1)
   word       = {ty[3:0], w[1:0], (pixel row & 7) >> 1}

Even pixel rows are in the even SRAMs and odd rows in the odd SRAMs. A window row touches at most five tile
columns, which are distinct modulo 8, so it reads five SRAMs of one parity. Consecutive rows of a window
alternate in parity, and inside one window each data SRAM is free at least on alternate cycles. Where
two windows meet, the same parity can be read on two cycles running.

Lines
~~~~~

A line is one way of one set, numbered {set[6:0], way[1:0]}. The 512 lines are the unit of locking.

The byte address of a tile in memory and the order of its bytes in the AXI beats are given in the Edisto-RFE
interface, AXI read master.

Units and pipeline
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 18 62

   * - unit
     - module
     - job
   * - candidate unit
     - ``rfe_cand``
     - registers the candidate, computes and clamps the origin, allocates a reorder entry, issues the quad
       lookups and their retries
   * - tag unit
     - ``rfe_tag``
     - reads the four banks, holds the words read, compares four ways, writes tags, clears the tags
   * - pending-miss table
     - ``rfe_pmt``
     - four groups of ``PMT_DEPTH``/4 entries, one for each tag bank, which match, merge and allocate in one
       cycle, choose victims, offer AR requests and hold waiter masks
   * - AXI read master
     - ``rfe_axi``
     - computes tile addresses and drives the AR channel
   * - fill path
     - ``rfe_fill``
     - registers R beats, queues them by tile column, writes tile rows into the data SRAMs, reports
       completions
   * - reorder window
     - ``rfe_rob``
     - 16 entries with a way map each, parking and retry, releases entries in completion order
   * - assembler
     - ``rfe_asm``
     - per row, five SRAM reads, parity select, 64-pixel rotate and the output queue with credits
   * - line locks
     - ``rfe_lock``
     - a reference count of 5 bits and a refill flag for each of the 512 lines
   * - registers
     - ``rfe_regs``, ``rfe_reg_bridge``
     - geometry, reference bases, invalidate, status and counters, and the crossing from ``reg_clk``

SRAMs, clock gates and synchronizers are used only through the wrappers ``rfe_sram_data``,
``rfe_sram_tag``, ``rfe_clock_gate``, ``rfe_sync`` and ``rfe_reset_sync``.

A candidate moves through the engine as follows.

- The candidate unit registers the word at the pin, computes the origin and the footprint, takes the lowest
  free reorder entry and issues the candidate's quads, one a cycle and all in one run.
- Each quad passes tag read, a register that holds the words read, compare and the PMT stage, one cycle
  each. The PMT stage decides the outcome of each footprint tile of the quad. Its decisions are registered
  and applied to the PMT, the locks and the reorder entry at the next edge (the update stage). The next
  quad sees them through bypasses, so every quad still acts on the state that the quad ahead of it left.
  The tag writer reports the line that it wrote, which clears the line's refill flag.
- Misses leave as AR requests. Their beats are written into the data SRAMs by the fill path, which then
  reports the entry complete.
- A reorder entry whose lookups are all done and whose misses have all completed is released to the
  assembler. The assembler reads the window row by row and rotates each row into place.

First-row latency
~~~~~~~~~~~~~~~~~

The latency is counted for a candidate whose tiles all hit, on an idle engine, from the edge where it is
accepted (edge 0) to the edge where row 0 is first presented on the window port. The worst case has nine
quads.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - step
   * - 0
     - candidate taken into the pin register
   * - 1
     - origin, clamp and footprint, reorder entry allocated, window register loaded
   * - 2 to 10
     - tag SRAM read of quads 1 to 9
   * - 3 to 11
     - words read are held
   * - 4 to 12
     - compare
   * - 5 to 13
     - PMT stage, and the candidate is complete at the last quad
   * - 14
     - release register of the reorder window
   * - 15
     - the assembler takes the release
   * - 16
     - SRAM input flops of row 0
   * - 17
     - SRAM read
   * - 18
     - parity select
   * - 19
     - rotate
   * - 20
     - window port register, row 0 presented

A candidate with four or six quads presents row 0 five or three edges sooner. The budget of 20 has no slack,
so the unit clock gates are enabled one cycle before their unit's first busy edge (see Clocking).

Throughput
~~~~~~~~~~

The assembler takes a release only when it can issue the window's row 0 in the cycle after the previous
window's row 31. Released windows therefore leave back to back with no bubble, at one window per 32 cycles.
A unit-level simulation of the assembler gave 774 cycles for 24 back-to-back windows, 768 for the rows and
6 to start. A candidate needs at most nine lookup cycles, and lookup keeps well ahead of the assembler.

Lookup
------

Outcomes
~~~~~~~~

The PMT stage gives each footprint tile of a quad the first of these outcomes that applies. A tile is
matched only against the PMT group of its own bank, and the match compares the full tile key with every live
entry of that group.

1. The tile key matches a PMT entry that is fetching. The tile merges onto that entry. The candidate takes a
   count on the entry's line and sets its waiter bit in the entry.
2. The tile key matches a PMT entry that is written. The tile is a hit on that entry's way.
3. A valid way of the set holds the key, and its line has no refill flag. If the way is reserved for another
   candidate, the candidate parks (see Park and retry). Otherwise the tile is a hit on that way.
4. Otherwise the tile is a miss. It allocates a free entry of its bank's group and a victim way of its set.
   The candidate takes a count on the line and sets its waiter bit in the new entry. If the group has no
   free entry, or the set has no way that can be a victim, the candidate parks instead.

A hit also takes a count on its line. The PMT stage sees the allocations, victims and completions of its own
cycle, and the next quad therefore acts on the current state. This match, merge and allocate loop, for up to
four tiles, is the one-cycle loop of the design.

A quad that cannot allocate for one of its tiles takes nothing for any of them, and its candidate parks.

PMT entries
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - state
     - entered
     - held until
   * - free
     - after reset, or one edge after its tag write
     - a miss allocates it
   * - fetching
     - allocation
     - the fill path has written the tile's last row into the data SRAMs
   * - written
     - the completion is sent
     - its tag write is done

Entry e of group b has the global index b x ``PMT_DEPTH``/4 + e, which is its ARID. A live entry (fetching
or written) holds the tile key, its set and way, the waiter mask of 16 bits, a pending-AR bit until its AR is
taken, and an error bit. It also sets the refill flag of its line, which keeps the line from being a victim
and from giving tag hits (outcome 3) until the entry is freed.

The completion is sent once, in the cycle in which the fill path reports the tile complete. The entry becomes
written in that cycle, and a quad in the PMT stage of the same cycle already sees it written. A reorder entry
has misses outstanding while any PMT entry holds its waiter bit, and there is no separate count.

Tag writes
~~~~~~~~~~

The tag write of a written entry sets its way to the new key, valid, with the error bit of the fetch. The tag
unit takes one written entry at a time. It reads the word on the tag port, captures it and writes it back with
the new way on the tag port, so a miss costs two tag-port cycles. Quad issue stalls for those two cycles and
for the tag clear, and for nothing else.

Until the tag write is done, outcome 1 or 2 catches all lookups of the new tile, and the refill flag keeps
outcome 3 from giving the old tile of the way. The entry is freed one edge after the write.

Tag words read for quads in flight are held in flops. A tag write in the edge that loads a held word is
passed into it; a word already held is not updated by later writes. The models show that with the present
stage count no quad compares against a stale word without that update (see Protocol models, finding F6, and
the pipeline run with FIX_HELD_WORDS off). A stage added ahead of the PMT stage would need every tag write to
update the held words of the same bank and word, as the late-stage fault run shows.

Locks and victims
~~~~~~~~~~~~~~~~~

Each line has a reference count of candidates, and a refill flag that a live PMT entry sets. A candidate
holds one count on each line of its footprint that it hit, merged onto or allocated, until the assembler has
read the last row of that tile for that window. The assembler returns the counts of one footprint tile row
in the cycle after it reads the window's last pixel row inside that tile row. That is four lines, or five when
x0 is not a multiple of 8.

A way can be a victim only when its count is zero, its line has no refill flag and it is not reserved for
another candidate. Among such ways an invalid way is taken first. Otherwise a pointer for each bank, which
moves past each victim it gives, chooses in rotation.

Hits and merges never stall.

Park and retry
~~~~~~~~~~~~~~

A miss that finds no free entry in its group of the PMT, or no way of its set that can be a victim, parks
its candidate. So does a tag hit on a way reserved for another candidate.

- The parked candidate gives back all counts and waiter bits it has taken, one footprint tile row a cycle
  over five cycles. Its quads still in the pipeline are dropped, and the issue of its remaining quads stops
  one cycle later. It keeps its reorder entry. PMT entries it allocated stay live, complete with no waiter,
  are written and freed, and leave their tiles in the cache.
- While any candidate is parked, a younger candidate that misses parks as well. Its hits and merges go
  ahead. A candidate counts as parked until the first quad of its retry reaches the PMT stage.
- Only the oldest parked candidate is offered for a retry, from its first quad. It is offered once its
  give-back is done and something has happened since it parked that can let it through: a PMT entry freed,
  a count returned, the reservation cleared or a parked candidate resumed. When a retry and a new candidate
  both wait, the candidate unit takes them in turn, so that neither can hold off the other.
- A window's error flag is cleared when it parks and is set again by its retry.

Younger hits could otherwise keep every way of a set locked while the oldest parked candidate waits for it.
We therefore keep one reservation.

- It is taken when a candidate parks while no older candidate is parked, on a set whose four ways all have
  a nonzero count or a refill flag and at least one way has no refill flag. It reserves the lowest-numbered
  such way.
- An older candidate that parks on a locked set takes the reservation over.
- While it stands, no other candidate can take the way as a victim, and another candidate's tag hit on it
  parks that candidate, so the way's count can only fall.
- It is cleared when its holder's last quad passes the PMT stage.
- The reservation reaches the PMT stage one cycle after the park. This delays it and changes nothing else.

All candidates older than the oldest parked one have finished their lookups, because lookups are issued in
candidate order. While a candidate is parked, only the oldest parked candidate can allocate, so PMT entries
and victims are allocated in candidate order.

No cycle of waits and no starvation can form, for these reasons.

- Parked candidates hold no counts and no waiter bits, so no one waits for a parked candidate.
- The oldest parked candidate waits for one of two things. A PMT entry is freed once its AXI read returns
  and its fill and tag write are done, which depends on no candidate. The count of the reserved line falls
  to zero once its present holders finish. These are candidates that have finished their lookups. Such a
  candidate completes when its own fetches return, and its window leaves through the assembler as the window
  port accepts rows. No new holder can join the reserved line.
- No other candidate can take the freed PMT entry or the reserved way, and the retry succeeds. Each parked
  candidate in turn then becomes the oldest.

The engine thus makes progress as long as the NoC returns all reads and the window port keeps accepting
rows.

Release order
~~~~~~~~~~~~~

A reorder entry is complete when all its lookups are done and no PMT entry holds its waiter bit. Complete
entries are released in the order in which they completed. Entries completing in the same cycle go oldest
first, age being the order of allocation. A miss does not hold back a later hit. The window's error flag is
set by a hit on a way whose tag has the error bit, by a hit on a written entry with its error bit, or by an
error completion of an entry that the window waits on. The reorder entry is freed when the assembler has read
the window's last row from the SRAMs.

Fill path and AXI
-----------------

AR channel
~~~~~~~~~~

The PMT keeps a pending-AR bit for each entry and offers one entry at a time to the AXI master. The master
takes a request when its skid slot is empty and its own busy flag is set, so the first request after an idle
spell waits one edge for the fill clock gate. The address is formed in a pipeline.

1. Request register.
2. Five partial products, ty[2k+1:2k] times (frame_width >> 3).
3. Three pair sums.
4. Two sums, with tx added.
5. Tile index and the base of the reference.
6. The 40-bit address, base + index x 64.
7. AR port register, with a one-entry skid slot behind it.

``axi_arvalid`` rises at the sixth edge after the request edge when the port is idle. The whole pipeline
stalls while the skid slot is full. The AR constant fields are tied off and are not flops.

R channel and fill
~~~~~~~~~~~~~~~~~~

R beats are registered at the pins. For the beat's ID the fill path asks the PMT whether the entry is fetching
and where its tile goes (tile column, ty[3:0] and way). The half of the tile and the stray rule are given in
the Edisto-RFE interface, AXI read master. The fill path keeps an arrival flag for each half of each entry and
clears both one edge after the entry's completion.

- An accepted beat enters a staging queue of three beats. ``axi_rready`` comes from a flop and is high only
  while the queue has room for the beat in the pin register and the one that the ready may still take, so
  an accepted beat always finds room.
- From the head of the queue a beat moves into its tile column's queue, which has two beat slots. The 8
  columns thus hold 16 beats, the halves of 8 tiles.
- The two SRAMs of the column each write two rows of the beat, one a cycle (rows 0 and 2, or 4 and 6, into
  the even SRAM and rows 1 and 3, or 5 and 7, into the odd one). A write goes ahead in any cycle in which the
  assembler does not read that SRAM. A row that waits for a credit keeps its SRAMs from the fill path.
- When both halves of a tile are written, the fill path reports the entry complete, with an error if either
  beat had a nonzero RRESP. Completed slots report lowest first, at most one a cycle. From the second beat to
  the completion takes about six edges.

The assembler always has priority, and a window read never waits. No data SRAM is read on more than two
cycles running, so each column queue moves at least once in any three cycles, even while windows stream.

Error responses
~~~~~~~~~~~~~~~

An error response marks its tile in error (Edisto-RFE interface, AXI read master). The completion carries
the error to all waiters, and the tag write sets the way's error bit, which later hits on the tile carry as
well (see Release order for the window's flag).

Assembler
---------

The assembler holds one release at a time in a release register on the free-running clock, and
``rel_ready`` is high while that register is empty. Row 0 of a window issues straight from it, in the cycle
after the previous window's row 31. Each row then passes these steps, one edge each.

1. The SRAM input flops take the address {y[6:3], way, y[2:1]} for the four or five SRAMs of the row's
   parity.
2. The SRAMs read.
3. Parity select. For each tile column modulo 8 the SRAM of the row's parity is chosen, and the 512 bits form
   a ring of 64 pixels in which pixel x sits at x mod 64.
4. Rotate. The ring turns right by x0 mod 64 pixels in six mux levels (1, 2, 4, 8, 16 and 32), and the low 32
   pixels are kept.
5. The window port register, passing the output queue when it is empty.

The output queue has six places (the port register, its skid slot and a FIFO of four). A row issues only
when the rows in flight and in the queue number five or fewer. After the window's last row has been read
from the SRAMs, the assembler tells the reorder window to free the entry. WINDOWS counts a window one cycle
after its last row leaves the port.

Drain writes
------------

Register accesses are applied at once, except for three writes that change what a cached tile means. These
are an invalidate (CONTROL bit 0 written 1), an accepted GEOMETRY write and any write of a REF_BASE_HI
register. Each is done as a drain, even when it leaves the value as it was.

1. ``cand_ready`` falls and no new candidate is accepted.
2. The engine waits until no accepted candidate has lookups left to do or is parked, and the PMT is empty.
   Parked candidates keep being retried meanwhile.
3. The write is applied, once the engine is drained and no tag clear is running.
4. All tag words are cleared, in the eight tag SRAMs, by the same sequence as after reset.
5. Once the tag clear has been seen running and then done, the core side acknowledges the access, and
   ``cand_ready`` may rise again at the same edge.
6. The acknowledge crosses to ``reg_clk``, where ``reg_ack`` rises two to three ``reg_clk`` cycles later.

Windows that have finished their lookups keep streaming throughout. Their pixels are already in the data
SRAMs and their ways are fixed. The reference counts are not cleared, so no line that such a window still
reads can become a victim before the window has read it.

The tag key holds the reference index and not the base, and the tile address depends on the geometry. A base
or geometry write must therefore clear the tags, or tiles of the old frame would hit after it. A parked
candidate was accepted against the old settings and is in neither the pipeline nor the PMT. Step 2 waits for
it, or it would be looked up again against the new settings.

A base is 40 bits and takes two register writes. REF_BASE_LO is therefore staged, and the REF_BASE_HI write
applies both halves in one drain (Edisto-RFE interface, Registers). A candidate accepted between the two
writes still fetches from the whole old base. Without the staging it would fetch from a base of which only
one half is new.

Reset
-----

Each reset enters a reset synchronizer in the domain that it resets, which asserts asynchronously and
releases on the second clock edge. ``core_rst_n`` has two synchronizers, one on ``core_clk`` for the engine
and one on ``reg_clk`` for ``reg_ack``. The core's synchronizer feeds a further four flops that stretch the
release. They are set while the synchronized reset is low and then shift zeros in, so the core logic reset
ends on the sixth ``core_clk`` edge after ``core_rst_n`` rises. Inside the units the logic reset is
synchronous, because ASAP7 scan flops have no asynchronous reset.

The reset synchronizers are the only flops with an asynchronous reset, and they are not scanned. They are
written behaviourally and map to DFFASRHQNx1 in synthesis. We do not instantiate the kit's cell, because its
simulation model loses a stage in Verilator with timing.

``cand_ready``, ``axi_rready`` and ``reg_ack`` each pass one AND gate with the synchronized reset of the logic
behind them, before the stretch. No port therefore accepts a transfer while that logic is in reset,
including at the edge where the reset arrives. ``reg_ack`` is gated by both synchronizers of the
``reg_clk`` domain, so it falls at once on either reset.

Core reset alone
~~~~~~~~~~~~~~~~

``core_rst_n`` alone does the following.

- It clears the whole engine (candidate unit, lookup, PMT, locks, reorder window, fill path, assembler and
  output), the registers to their reset values, the staged base halves and the counters.
- It forces all unit clock gates open from the moment the synchronizer asserts until the stretched reset
  ends, so that each synchronously reset flop sees reset edges. Without this, a gate whose busy flag clears
  first would close and leave the flops behind it in their old state, such as live PMT entries with no read
  outstanding.
- After the logic reset ends, the tag unit clears all 32 words of each tag SRAM before ``cand_ready`` rises.
  The clear starts at the first edge after the reset and takes 32 cycles, and ``cand_ready`` rises at the
  edge after the clear ends.
- ``core_rst_n`` is also the ARESETn of the AXI port. The NoC bridge drops the outstanding reads with it, so
  no ARID can alias across the reset.
- ``reg_ack`` falls at once. The stretched core reset also crosses to ``reg_clk`` through a two-stage
  synchronizer, and while the port side sees it no acknowledge is taken. An access that the core finishes in
  the edge where its reset starts is not acknowledged. A request that is still high when the core leaves
  reset is done then, again if the core had done it before, and acknowledged. The core's busy level has no
  reset and keeps echoing a forwarded request through a core reset, so the port never takes the core for
  idle while a request is on its way.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` alone clears only the register-port side, its request and acknowledge levels and ``reg_ack``.
The crossing's address and data flops are not reset. The engine and the registers keep running.

- An access whose request already reached the core is completed there, and a write is applied. It is not
  acknowledged on the port.
- The port forwards a new request only when the core side reports that it is idle, by a synchronized busy
  level that covers the request seen, the access and its acknowledge. After ``reg_rst_n`` this holds back a
  new request until the old access is over. Otherwise the new request could take the acknowledge of the old
  access and be acknowledged without being done. The port loads the access fields only while it sees the
  port and the core idle. The core side reads them only in the cycle in which it takes the access, and keeps
  a drain write's target and value in its own registers until the write applies, so fields that the port
  loads after a reset, while the busy level of an access already taken is still crossing, change nothing.
- This relies on the core's busy level reaching the port within one ``reg_clk`` cycle of the core's last
  step, which takes about three ``core_clk`` cycles. That holds in ``func`` (about 3.1 ns against 10 ns) but
  not in ``shift``, where both clocks run at 100 MHz. Registers are not accessed in ``shift``.

Reset length
~~~~~~~~~~~~

The minimum lengths are given in the Edisto-RFE interface (Reset). Each synchronizer clears at once and
releases on the second edge after its pin rises, so the port logic sees at least two reset edges and the core
logic five, however short the pulse. Two paths across the clock domains set the minimum.

- After ``core_rst_n`` alone the port side must not take the core's acknowledge of an access done before the
  reset. The port's own synchronizer of ``core_rst_n`` holds the acknowledge off until the second
  ``reg_clk`` edge after release, and the acknowledge level it then uses was sampled at the first. The
  stretched reset, which also blocks that acknowledge, is set at the first ``core_clk`` edge of the pulse,
  and the acknowledge flop clears at the second. With two edges inside the pulse the stretched reset has
  crossed before ``core_rst_n`` rises, because the crossing's paths are bounded to one ``core_clk`` period.
  With one edge this holds only without wire delay. With none, the port can take the old acknowledge at the
  third ``reg_clk`` edge after release, so a drain write done just before the reset is acknowledged while its
  drain, done again after the reset, still runs.
- At power-on the request synchronizer into ``core_clk`` has no reset and holds a random level until the
  port has cleared its forwarded request at a ``reg_clk`` edge and that level has passed both stages. The
  core logic must still be in reset then, or it does an access that was never made. Its reset ends on the
  sixth ``core_clk`` edge after ``core_rst_n`` rises, and in simulation without delays the ``reg_clk`` edge
  must come before the fifth. We release ``core_rst_n`` only after that edge. The cleared level is then
  through the synchronizer by the second ``core_clk`` edge after release, or the third when the first stage
  samples it late, three edges before the core logic leaves reset.

The four-state simulation (``scripts/reset_x.sh``) applies exactly these minimums, at power-on and for each
reset alone, and fails when ``core_rst_n`` is released at power-on before the ``reg_clk`` edge.

Clocking
--------

``core_clk`` runs everything except the register-port side of the bridge. Four unit clock gates sit near the
root of its tree.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - gate
     - logic behind it
     - enable
   * - lookup
     - ``rfe_cand`` after its pin register, ``rfe_tag`` with the tag SRAMs, ``rfe_pmt``, ``rfe_lock``
     - lookup busy, or reset
   * - reorder
     - ``rfe_rob``
     - reorder busy, or reset
   * - fill
     - ``rfe_fill`` after its pin register, ``rfe_axi``
     - fill busy or AXI busy, or reset
   * - assembler
     - ``rfe_asm`` with the data SRAMs and their input flops
     - assembler busy, or reset

The pin registers, the release register of the assembler, the reset synchronizers and the registers stay on
the free-running clock. Each gate is an ``rfe_clock_gate`` (an ICG latch and AND, mapped to ICGx1), with
``scan_en`` on its test enable. "Reset" in the table is the synchronized reset ORed with the stretched one.

Each busy flag comes from flops on the free clock that the edge starting the unit's work sets, such as the
valid flag of its pin register or release register. The gate is therefore open for the next edge, the first
that needs the unit clock. The AXI master has its own busy flag because its address pipeline runs while the
fill path is idle. The assembler's flag also covers pending fill writes, because the data SRAMs run on the
assembler clock. An idle assembler therefore opens its gate on the first fill write request, which costs a
fill write one edge.

Leaf gates come from synthesis, on register enables of at least 8 flops. At the first synthesis there were
154 of them besides the 4 unit gates, and 138 in place_r10. An enable that comes from a core clock port
through logic alone stays on its flops as a mux. A leaf gate is clocked a subtree's delay ahead of its
registers, while the port budgets count from the registers' mean arrival, so a gated enable would lose that
delay out of the port's share. In place_r10 this keeps 378 flops of the candidate and window port registers
ungated. Gating at the root is needed because leaf gating alone does not meet
the idle power limit.

The registers on the free clock are written so that synthesis can gate them at the leaves: the bases, the
staged low halves, the geometry and each event counter take their reset through their load enable, and a
counter loads only on its event. With the reset ahead of the enable, as first written, their 571 flops took
2.0 of the 2.1 mW of idle standard-cell power in a gate-level run of the workload on the placed database of
place_r4, which put idle at 16.4% of full load.

``reg_clk`` runs the register-port side. The registers themselves live in the core domain. An access crosses
by a 4-phase request and acknowledge, with each level passing two flops, and the protocol holds the address,
data and read data stable while they are sampled. The ``rfe_sync`` synchronizers have no reset.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 35 20 45

   * - signal
     - direction
     - scheme
   * - request level
     - reg to core
     - synchronizer, two stages
   * - acknowledge level
     - core to reg
     - synchronizer, two stages
   * - core busy level
     - core to reg
     - synchronizer, two stages
   * - stretched core reset
     - core to reg
     - synchronizer, two stages
   * - write flag, address and write data
     - reg to core
     - held data, loaded only while the core is idle, qualified by the synchronized request
   * - read data
     - core to reg
     - held data, stable from before the acknowledge rises until the next access, ANDed with the
       synchronized acknowledge
   * - ``core_rst_n``
     - pin to core and to reg
     - reset synchronizers, one in each domain
   * - ``reg_rst_n``
     - pin to reg
     - reset synchronizer
   * - ``scan_en``
     - pin to both domains
     - static in ``func``

Paths from the held data to their capturing flops are bounded by a maximum delay of one period of the
capturing clock, because the protocol holds the data for at least two.

Clock tree
~~~~~~~~~~

The core clock reaches 19,466 registers, 141 clock gates and 24 SRAM clock pins (place_r10). The tree is built
by the flow's tree builder from our own hooks (flow/cts.tcl before it, flow/post_cts.tcl after it), in these
steps.

- The four unit gates move to the centre of the core clock's registers before the tree is built, so that the
  gated and free branches start from one point. Leaf gates
  stay beside their registers, where their enables come from.
- Every level is an LVT BUFx12f, the fastest buffer at these loads (25 ps at 10 fF and SS, against 33 ps for a
  BUFx12). Sinks are clustered by the builder (30 sinks
  within 50 um at the leaves, found by its own search), which gives 4 to 6 buffer levels below a unit gate.
  Clock wires are estimated on M5 and routed on M4 to M7. The trunks get no non-default rule, because timing
  repair after the tree stopped on one (ODB-0445). They are the widest nets of the tree and route on the
  upper layers anyway.
- The builder matches each unit gate's own register branch to its leaf gate branch with chains of delay
  buffers. In cts_r1 these left the whole assembler branch about 290 ps later than the lookup branch at SS,
  which cost 167 ps of setup between them and most of the hold buffers on scan links. After the tree, a chain
  buffer goes when the registers behind it are later than the clock's mean by more than one buffer delay,
  pass by pass. A clock gate whose registers are still early gets buffers ahead of it (about 20 ps each at SS).
- The fill unit's leaves stay early after that (472 to 510 ps at SS against a mean of 559 ps on release
  1.1's routed base, clock_cause_r1). From the root down, a tree cell whose registers are all earlier than the
  mean by a buffer delay gets buffers ahead of it, and a register hanging on a trunk net beside tree cells
  that is two buffer delays early gets buffers ahead of its clock pin (tree_r2, tree_r3). A late leaf may
  move onto an earlier net of its own gated clock within 40 um, but the late leaves found so far all hang on
  nets that also feed tree cells, so none has moved.
- The SRAM clock pins are taken off the tree before it is built, because the builder would give them a tree
  of their own, clocked well before the registers. Each SRAM then gets a BUFx12 beside a tap of the branch of
  the nearest register on its own clock net. The tap is the level at which the SRAM is clocked about 90 ps
  at SS ahead of the registers that drive its inputs (for a data SRAM its write data, address and enable flops,
  for a tag SRAM, whose inputs pass logic, its 16 nearest registers). A second BUFx12f stands beside each
  SRAM's clock pin and drives its 25 fF, so that the buffer's wire of 20 to 75 um carries only the
  repeater's input. Without it four SRAMs read 65 to 71 ps of clock slew at TT on release 1.1. Each SRAM is
  timed after its buffer goes in, and moves one tap up while it is more than 15 ps later than that.
- After the tree, each core scan chain keeps its flops and ports but is walked again by leaf clock net,
  latest net first, in buckets of 10 ps at SS, so that no link is launched much earlier than it is captured.
  A link from one flop's QN to the next SI takes about 40 ps at FF, while the 5% derates on the parts of two
  clock paths that are not shared come to about 23 ps, so links between leaves that part high in the tree
  needed hold cells: 10,670 of release 1.1's 15,620 (clock_cause_r1). A link longer than 15 um is driven by
  a BUFx2 beside its launching flop, and the link to the scan output by a BUFx12f, so that the wire stays off
  the flop's functional loads (tree_r4, tree_r5).

- The ECO stage on the routed database gives a register or clock gate whose clock pin slew passes 58 ps at
  SS (sign-off's 60 ps at TT read 66 to 72 ps at SS on signoff_r2's over-limit pins) a BUFx12f of its own near
  it, shared with the register and gate clock pins of its net within 20 um that lie nearer to it than to the
  net's driver. The tree builder leaves such pins where its H-tree stops early: under the fill unit's gate it
  built one level, so one buffer drove eleven leaf buffers and a register across 170 um, and a few upper nets
  of the tree reach registers 60 to 95 um from their driver. Where the net's driver is a buffer, the new
  buffer is its twin on the same input net, so the group keeps its level of the tree; a pin that an earlier
  group has already brought under the limit is passed over. signoff_r3 put these buffers in series, and a
  later round put one of them behind another: six port registers of the fill unit came two buffers late
  (64.6 ps from the mean at SS against sign-off's 52.08).

- A clock buffer whose input slew passes 300 ps at SS or FF (Liberty's limit is 320 ps, and the fast corner
  reads about 5 ps over the slow one on such pins) gets a BUFx12f in series, halfway between its net's
  driver and the group of that net's loads within 20 um of the over-limit inputs, in a pass of its own ahead
  of the last 960 MHz round. Under the gates of nets ``_097350_`` and ``_097348_`` the H-tree stops so that
  one buffer drives ten leaf buffers 112 to 146 um away, up to 331 ps at FF (signoff_r8). The pass routes
  its changes and does no timing repair; the last round times them on that database's own extraction. The
  leaf that stays on the driver's net is clocked earlier (43 ps at SS on signoff_r8's database), so the pass
  runs the early port register step below again.

- Registers on port paths stay within 52.08 ps (5% of the period) of the registers' mean clock latency at
  every corner. signoff_r2's tree left them from 49.8 ps early (``axi_arvalid``, on a short branch of the fill
  unit's tree) to 44.9 ps late. The ECO stage gives each port register clocked more than 40 ps early (its own
  reading at SS or FF) a series BUFx12f, about 23 ps at SS, and reports the earliest and latest at each
  corner.

- The ECO's timing repairs leave the clock network as built. Clock gates stay RVT, as synthesized: in
  signoff_r4 a repair round made the lock table's gate LVT, which clocked about 9,000 registers 17.5 ps
  earlier at SS and moved the registers' mean latency by 8 ps, against which every port register is judged.
  Clock gates and the buffers that drive clock nets are kept from the repairs and the threshold swaps, and a
  threshold swap in place keeps its wires, so that no clock net is rerouted for it. No leaf clock buffer is
  swapped for hold. After the last swaps the clock cells are released, and every supply pin is connected:
  global_connect passes over kept cells, and in signoff_r5 the supply pins of 2,160 clock buffers, which the
  routed base leaves open, stayed open through all three rounds.

Port budgets count from the registers' mean clock arrival at each corner. The constraints take it from the
built tree (a reference pin at the mean arrival), so the insertion delay is not charged to the ports' shares,
and the chip's tree allows for it at the block's clock pin.

The SRAM lead comes from the budgets. The SRAM figures below rest on the fakeram model, which has one typical
view used at every corner, so they are estimates. The SRAM needs its inputs held for 50 ps after its clock at every corner,
while the flop that drives an SRAM pin holds them for about 43 ps at FF, so at equal clocks every write
input needs about 15 ps of delay cells, one cell on each of the 1,608 inputs, and more wherever the SRAM is
clocked late. The tree's delays at FF are about 0.6 of those at SS, so 90 ps at SS is about 50 ps at FF,
which covers that hold. The write inputs come from flops beside the SRAM
with about 800 ps of the period left, so the early clock costs them nothing. The read data path through bank
select and rotate, the block's known long path, gains the same 90 ps, since the SRAM's clock to output is a
fixed 218 ps at every corner.

Scan chains are stitched at placement region by region and, inside a region, branch by branch
(flow/scan_stitch.tcl), and ordered again by leaf clock net after the tree (flow/scan_relink.tcl). In cts_r1
the shift links took 6,609 of the 12,850 hold cells, since neighbouring flops of different unit branches were
clocked up to 290 ps apart.

We planned for a mean register insertion of about 500 ps at SS with a spread of about 150 ps, SRAMs about
90 ps ahead of their registers and at most 6,000 hold cells after the tree. tree_r7's routed base, extracted,
reaches a spread of 138.2 ps at SS (492.0 to 630.1 ps) and 96.6 ps at FF, every SRAM clock pin at 19.5 ps of
slew or less at TT, and 6,816 hold cells, against release 1.1's 163.0 ps and 15,620 (clock_cause_r1). We now
expect:

- a mean insertion of about 550 ps at SS and 325 ps at FF. The depth is the builder's: up to nine delay
  buffers after a unit gate match its own registers to its leaf gates' subtrees, and no attempt so far has
  shortened them.
- the data SRAMs about 70 ps ahead of their input registers at SS (70.5 in tree_r7). Their taps may rise
  at most three nets above the leaf and must stand within 40 um of the SRAM, and the repeater beside the pin
  costs about 10 ps. Taps one net higher reached 81 ps but cost 370 hold cells (tree_r6).
- about 7,000 hold cells after the tree. Of tree_r7's 6,816, 1,508 sit on scan links, 280 and 18 on SRAM
  inputs, and 5,010 on functional register paths, whose capture clock is on average 11 ps and at most 45 ps
  later than the launch clock at FF.

Run records give the figures that each run reached.

The register clock has 84 registers and one leaf gate on a tree of its own, about 170 ps deep at SS.

Scan
----

All flops except those of the reset synchronizers are swapped to scan flops (SDFHx1) by our odb script
after floorplanning. At the first synthesis that was 18,904 flops. The flops are stitched by location after
global placement into 16 chains on ``core_clk`` (``scan_in[15:0]`` to ``scan_out[15:0]``) and one chain on
``reg_clk`` (``scan_in[16]`` to ``scan_out[16]``). The ``core_clk`` flops are split into 16 regions of equal
count, and each region is walked as a serpentine along its longer side. In place_r7 a ``core_clk`` chain holds
1,216 or 1,217 flops and the ``reg_clk`` chain 80. No chain ends on any stage of a synchronizer. Since SDFH
has only QN, each link inverts, and a chain of odd length returns its input inverted. The scan ports stand in the RTL from the start, unconnected, and are listed as inserted at
layout. In ``shift`` both clocks run at 100 MHz, ``scan_en`` is high and opens all clock gates, and both
resets are held high.

Protocol models
---------------

We model-check the tag, PMT, lock and reorder protocol with Murphi (rumur 2025.02.02) in two models.
``make model`` runs them outside CI. Each run is limited to 300 s, the checker's C is compiled with -O2
-mcx16 and idle fields are left undefined.

- The message model follows lookup, merge, allocate, AR, interleaved R beats, completion at the last beat,
  tag write and free, release in completion order, the return of counts tile by tile, park, give-back,
  retry, the reservation, and an invalidate as a drain and a tag clear. A message that a state does not
  expect is an error.
- The pipeline model follows issue and tag read, compare, the PMT stage, the held tag words and a
  read-modify-write tag writer with one write a word in flight, cycle by cycle. It has all the tables (tags,
  data, PMT entries, waiter masks, counts, reorder entries, parked flags, reservation) and only the stalls
  and bypasses stated in this specification.

The pipeline model has the update stage as the RTL has it. The PMT stage only decides between hit, merge,
allocate and park, and the update stage applies the decision to the PMT entries, the counts, the refill
flags and the reorder entry at the next edge. The PMT stage sees the decision ahead of it through these
bypasses: the entry being allocated is not free and a match on its tile merges onto it, the count being
taken keeps the way from being a victim, the refill flag being set also keeps it from giving a tag hit, a
park or resume ahead counts at once, and a merge whose entry completes in the update cycle is completed
with it. Counts are read as they stand at the start of the PMT stage's cycle, which is what the lock unit's
flags give in the compare stage, so a return in the PMT stage's own cycle reaches only the next quad. The
reservation is taken at the update edge, which gives the RTL's delay of one quad. The starvation watch
judges a park on the tables that its decision read, and counts the quad right behind the park as a holder,
since that quad never sees the reservation. A tag hit on a way reserved for another candidate parks, as in
the RTL. So does an entry match on it in the model, because the models may reserve a refilling way.
Without the bypasses (``pipeline_no_update_bypass``), two misses in back-to-back quads take the same free
entry and victim way, and the second allocation overwrites a live entry. With one quad a candidate and one
tag word, the model does not check the waiter bypass for a candidate's own quad ahead, nor lookups of
different words. ``pipeline_late_stage`` leaves the invalidate out to stay within the time limit (1,047,278
states and 229 s with it). Little is lost, because the drain waits for the whole pipeline to empty whatever
its stage count.

Both models check the following.

- Ownership. A victim has no holder when it is taken, a count equals its holders, a way has at most one live
  entry and a tile at most one live entry.
- Data. No fill overwrites a way that a window holds, and every tile a window reads carries the window's own
  key, frame and both halves. A valid tag of a way that no entry refills names the tile in its data.
- Order. No allocation while an older candidate is parked, only the oldest parked candidate is retried, and
  only the head of completion order is released.
- Deadlock and starvation. Every accepted candidate can always still be released, and a watch flags the
  oldest parked candidate when it parks again on a set after every holder it first met has gone.

Every pass run must also reach a list of covers, among them the cases of findings D2 to D5 of the
Edisto-RFE design review and four cases of the update stage, or it fails. Each fault run switches one fix
off and passes only if the checker stops with the expected error.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 26 30 14 10 20

   * - run
     - size
     - result
     - states
     - time
   * - ``protocol_set``
     - 3 reorder entries, 2 PMT entries, one set of 2 ways, 3 tiles, footprints of 1 tile
     - pass
     - 1,772,152
     - 161 s
   * - ``protocol_two_sets``
     - 2 reorder entries, 2 PMT entries, two sets of 1 way with 2 tiles each, footprints of 1 or 2 tiles
     - pass
     - 1,236,948
     - 107 s
   * - ``pipeline``
     - 3 reorder entries, 2 PMT entries, one tag word with the set's 2 ways, 3 tiles, one quad a candidate
     - pass
     - 726,356
     - 161 s
   * - ``pipeline_late_stage``
     - as ``pipeline``, with one more stage before the PMT stage and no invalidate
     - pass
     - 177,709
     - 37 s
   * - ``protocol_no_reservation``
     - ``protocol_two_sets``
     - starved
     - 103,429
     - 5 s
   * - ``protocol_no_drain_parked``
     - ``protocol_set``
     - wrong frame read
     - 336,860
     - 15 s
   * - ``protocol_no_written_state``
     - ``protocol_set``
     - waiter bit left
     - 13,400
     - 1 s
   * - ``protocol_no_give_back``
     - ``protocol_two_sets``
     - no release reachable
     - 1,247,412
     - 155 s
   * - ``pipeline_no_held_words``
     - ``pipeline``, with one more stage before the PMT stage
     - tile in two ways
     - 80,440
     - 4 s
   * - ``pipeline_no_rmw``
     - ``pipeline``
     - tag names other data
     - 139,453
     - 9 s
   * - ``pipeline_no_bypass``
     - ``pipeline``
     - waiter bit left
     - 3,519
     - 0 s
   * - ``pipeline_no_reservation``
     - ``pipeline``
     - starved
     - 198,109
     - 19 s
   * - ``pipeline_no_drain_parked``
     - ``pipeline``
     - wrong frame read
     - 252,961
     - 20 s
   * - ``pipeline_no_update_bypass``
     - ``pipeline``
     - entry allocated twice
     - 788
     - 0 s

The figures are from one ``make model MODEL_THREADS=1`` run on a loaded machine, which took 13 min 40 s.
The fault runs always use one thread, so that the search stops at the shortest counterexample. An earlier
run took up to 197 s for ``protocol_set``, so the slowest runs have about a factor of 1.5 in hand against
the limit with one thread.
Our first attempt, 3 reorder entries on a set of 2 ways plus a second set with footprints of 2 tiles, ran
past 25 million states and 5 minutes, and we cut it into ``protocol_set`` and ``protocol_two_sets``. Two
sets are needed for give-back and for hold-and-wait across sets, and three reorder entries on a 2-way set
for the starvation and drain cases.

Findings
~~~~~~~~

- F1. With every fix on, the four pass runs find no error and reach every cover.
- F2. Without the reservation, both models starve the oldest parked candidate. Younger candidates that hit
  keep every way of its set held. The reservation removed it in every run.
- F3. A drain that does not wait for parked candidates lets a candidate accepted for the old frame read a
  tile of the new one, in both models. Waiting for no candidate to be parked, with retries going on during
  the drain, removed it.
- F4. A merge onto a written entry, or a merge in the cycle of the last beat when the PMT stage does not see
  that cycle's completion, leaves a waiter bit that never fires. This is the deadlock of finding D3.
- F5. Without the read-modify-write, a later tag write puts back the other way's old tag over a refilled
  way, so a tag names a tile whose pixels are not in its way (finding D4).
- F6. With the present stage count the held-word update is never needed. A quad reaches the PMT stage two
  cycles after its read, and the entry is freed only after the tag writer's read and write cycles, so the
  quad still finds the entry written. With one more stage the update is needed, and without it a tile ends
  up valid in two ways (finding D2).
- F7. If a parked candidate kept its counts, two candidates meeting two sets in opposite order would
  deadlock. The give-back is needed, and keeping allocation in order is not enough.
- F8. A victim keeps its old tag valid until the fill's tag write. Only the rule that a tag hit needs a line
  with no refill flag keeps the old tile from hitting on a way under refill.
- F9. The tag writer's two cycles are the only stall that the lookup pipeline needs. Hits, merges,
  allocations and parks all resolve in the PMT stage in one cycle.

The models forced these rules, all stated above: the reservation (F2), the drain waiting for parked
candidates (F3), the written state with completion seen in its own cycle (F4), the read-modify-write (F5),
the held words kept for timing freedom (F6), the give-back (F7) and the refill condition on tag hits (F8).

Each counterexample but the last has a directed bench run.

.. list-table:: Counterexamples
   :header-rows: 1
   :widths: 30 45 25

   * - runs
     - case
     - bench run
   * - ``protocol_no_reservation``, ``pipeline_no_reservation``
     - a candidate parks on a full set, every holder leaves, and newcomers that hit take every way before
       its retry, again and again
     - ``test=pmt_full``
   * - ``protocol_no_drain_parked``, ``pipeline_no_drain_parked``
     - a candidate parks, the pipeline and PMT empty, an invalidate is applied, and the retry fetches the new
       frame
     - ``test=drain_writes``
   * - ``protocol_no_written_state``, ``pipeline_no_bypass``
     - three candidates on one tile, the last looked up in the cycle of the second beat or after it
     - ``test=merges``
   * - ``pipeline_no_rmw``
     - two references of one block position allocate both ways of a word, and a third candidate evicts the
       first way while the second fill is outstanding
     - ``test=merges``, two allocations in one word without the eviction
   * - ``pipeline_no_held_words``
     - a quad read just before a tag writer's read reaches the PMT stage after the entry is freed
     - ``test=merges``
   * - ``pipeline_no_update_bypass``
     - two candidates miss in back-to-back cycles, and the second takes the entry and victim way that the
       first is still allocating
     - ``test=merges``, whose cold footprints allocate in the same entry groups on consecutive quads
   * - ``protocol_no_give_back``
     - two candidates cross two sets in opposite quad order, each parked with a way the other needs
     - none directed, parks with counts given back occur in ``test=pmt_full`` and ``test=mixed``

The models leave out the following.

- The real set has 4 ways in two tag words, and the models have 2 ways. The pipeline model keeps them in
  one word. Victim choice across two words, two writers on the two words of one set and a quad comparing two
  held words are not checked.
- The models have 1 or 2 tiles a candidate, 2 or 3 reorder entries and 2 PMT entries in one group, against
  up to 25 tiles, 16 reorder entries and four groups in the RTL. Footprints meet a set once, as in the design.
- The pipeline model has one quad a candidate, so give-back across quads and hold-and-wait across sets are
  checked only in the message model.
- A live entry holds a count in the models, where the RTL sets a refill flag. The models reserve the way with
  the lowest count and drop the reservation when its holder allocates in the set, where the RTL reserves the
  lowest way with no refill flag and clears it when the holder's last quad passes. A retried candidate counts
  as parked until its last quad in the models and until its first quad in the RTL. Both orders are the same,
  because the quads of one candidate issue in one run.
- AR backpressure, error responses, stray beats, ARID reuse across a reset and the beat layout. Beats of one
  entry come in order, and beats of two entries interleave.
- Resets, the register port and its crossing, clock gating and scan.
- The fill queues, SRAM conflicts with the assembler, row streaming, the output queue, throughput and
  latency. The assembler reads a window's tiles one step each.
- Base and geometry writes, which use the invalidate's drain. The frame generation is one bit and the tag
  clear takes one step.
- Liveness is "can always reach", not "always reaches" under every schedule. Starvation is therefore caught by
  the watch, which is a safety check.

Floorplan
---------

The logic sits in a central band between two rows of data SRAMs, and the read data of each SRAM faces the
band. The outline is a rectangle of about 1.3:1 at 50% utilization (see Sizes and margins).

- The data SRAMs form two rows of eight, along the north and the south edges. The even-row SRAMs are in the
  north row and the odd-row SRAMs in the south row, with tile column 0 at the west. The two SRAMs of one tile
  column stand at the same x, with their parity select in the band between them.
- In each row the SRAMs stand in four face-to-face pairs (tile columns 0 and 1, 2 and 3, and so on). The pin
  edges of a pair face a shared vertical channel that holds the SRAM input flops and their hold buffers.
- The macro's pins are on its west edge in R0, and its read data pins take the lowest 18 um of that edge.
  The orientations below turn each pin edge to its channel and each group of read data pins to the band.

.. list-table:: SRAM orientation, west to east within a pair
   :header-rows: 1
   :widths: 22 18 18 42

   * - row
     - west SRAM
     - east SRAM
     - read data pins
   * - north (even rows)
     - MY
     - R0
     - at the south end of the pin edge
   * - south (odd rows)
     - R180
     - MX
     - at the north end of the pin edge

- The four channels of a row share the width that its eight SRAMs leave, (core width - 8 x 16.72 um) / 4,
  rounded down to the 48 nm grid. That is 32.1 um at the outline below. The floorplan script refuses a
  channel that leaves less than 14 um of rows between the 2 um halos.
- The band holds the logic. The 512 selected bits meet at the rotator in the middle of the band, and the
  256-bit rows travel west to the output queue at the window pins.
- The eight tag SRAMs stand at the west end of the band beside the candidate unit, in two columns of four
  around their own channel, ways 0 and 1 on the west in MY and ways 2 and 3 on the east in R0, with bank 0 at
  the north. The PMT and the AXI master are below the north pins, and the register bridge is near the south
  pins.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 15 50 35

   * - edge
     - ports
     - pins
   * - west
     - candidate group north of the window group, each bus in bit order with its lowest bit to the north
     - 340
   * - north
     - core reset at the west end, then the AXI4 read master
     - 336
   * - south
     - register port, scan, clocks and the register port reset
     - 113
   * - east
     - none
     - 0

The core reset enters on the north edge at its west end, beside the AXI port whose ARESETn it is. Its
asynchronous arcs to ``axi_rready`` and ``cand_ready`` pass the core reset synchronizer, which the flow places
beside the pin after global placement. With the synchronizer where the placer pulled it, in the middle of
its fanout, the arc to ``axi_rready`` missed its output share by 98.6 ps with the pin on the south edge (run
place_r9) and by 33.7 ps with the pin on the north edge (run place_r10).

Signals route on M2 to M7, within the limit of M1 to M7, and M1 serves pin access inside the cells. The
SRAMs block M1 to M4, so the AXI wires cross the north row on M5 to M7.

Power grid and IR drop
----------------------

The block's supply pins are its M8 straps, which run east to west. The chip's M9 straps run north to south
at a 20 um pitch for each rail, VDD at 10 um past each multiple of 20 um from the die's origin and VSS on the
multiples, and their crossings with our M8 straps are the feed points given to sign-off (247 a rail).
Over the SRAMs a macro grid on M5 takes the M4 supply bars of the macro up to the core's M6.

The tag SRAMs get a grid of their own. Each is 6.08 x 11.2 um and draws its Liberty power plus the
specification's 0.8 mW, and they stand in two abutting columns of four. Their macro grid reaches only 0.2 um
past each SRAM above and below, so that the straps of stacked SRAMs overlap. A 2 um halo there cut each SRAM's
M5 straps back from the SRAMs next to it, so that each tag SRAM reached a single M6 strap a rail, and the drop
at the tags was 2.81% on VDD and 3.02% on VSS in run eco_r1. Denser M5 straps and M7 straps over the two
columns carry the current up to M8. The flow's own estimate (flow/ir_estimate.tcl, on place_r8's database and
its clock tree) put the drop at the tags at about 1.0% on VDD and 1.1% on VSS with this grid, and
at 2.8% and 3.0% without it.

.. list-table:: Grid
   :header-rows: 1
   :widths: 25 25 25 25

   * - layer
     - width
     - pitch of a pair
     - use
   * - M1, M2
     - 0.018 um
     - 0.54 um
     - rails along the cell rows
   * - M5
     - 0.12 um
     - 5.4 um
     - core straps
   * - M6
     - 0.288 um
     - 5.4 um
     - core straps
   * - M7
     - 0.544 um
     - 10.8 um
     - core straps
   * - M8
     - 1.6 um
     - 10.8 um
     - core straps and supply pins
   * - M5 over data SRAMs
     - 0.12 um
     - 2.16 um
     - macro grid, 2 um halo
   * - M5 over tag SRAMs
     - 0.12 um
     - 1.08 um
     - macro grid, 2 um halo at the sides, 0.2 um above and below
   * - M7 over tag SRAMs
     - 0.544 um
     - 2.7 um
     - macro grid, joins the core's M6 and M8

The V6 and V7 cuts between M6, M7 and M8 are placed at an 80 nm pitch, because the grid generator otherwise
packs them closer than the layout rules allow.

The limit of 2% a rail is the block's own budget, from its M8 pins at the M9 crossings down to the cells. The
chip's grid above the crossings is the chip's budget, because the two drops add. Power and drop are judged
at the typical corner, where the limit is 14 mV of 0.7 V. The specification gives the SRAMs 54.4 mW
(sixteen data SRAMs at 3.0 mW and eight tag SRAMs at 0.8 mW), an estimate, which sign-off adds to the power
of their fakeram views. Those views carry power of their own, mostly on the clock pin, so that a tag SRAM
draws several times its 0.8 mW.

Standard-cell power at full load and idle (set at the first power run).

Sizes and margins
-----------------

Outline
~~~~~~~

The outline is sized at 50% utilization, cells and macros over the core area, with a 1.3:1 rectangle::

   core area = 2 * (cell area + scan swap + hold buffer area + macro area)
   width     = sqrt(1.3 * core area)
   height    = width / 1.3

The figures come from the synthesis at ``PMT_DEPTH`` 36 after the pending-miss stage was split into a
decision and an update stage (run place_r3 in runs/).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - term
     - figure
   * - standard cells
     - 103,268 cells, 13,603 um2
   * - flops
     - 19,427 that take the scan swap
   * - scan swap
     - 0.0729 um2 a flop, the area of SDFHx1 over DFFHQNx1, 1,416 um2
   * - hold buffers (estimate, typical-only SRAM hold)
     - five BUFx2 (0.0729 um2) on each of the 1,608 SRAM inputs, 586 um2
   * - macro area (estimate, fakeram abstract)
     - 11,781 um2 (16 of 16.72 x 42.0 um and 8 of 6.08 x 11.2 um)
   * - total
     - 27,386 um2
   * - core
     - 266.814 x 205.200 um, 4,941 sites by 760 rows, the 54,772 um2 asked for rounded to whole sites and
       rows
   * - die
     - 268.974 x 207.36 um, 1.08 um outside the core on each side

The SRAM inputs are 74 on each data SRAM and 53 on each tag SRAM, not counting the clock. The SRAM's 50 ps
input hold time, which sets the hold buffers, comes from a typical-only view. Placed, the design fills 49.7%
of the core, or 50.8% with the SRAM hold buffers counted (run place_r4). The plan's estimate was about
226 x 174 um. The first outline, from the synthesis at ``PMT_DEPTH`` 32 (94,055 cells), was
262.386 x 201.690 um.

Pending-miss depth
~~~~~~~~~~~~~~~~~~

The plan asked for the depth within 24 to 48 that brings the design nearest its estimate of about 50,000
cells. The first synthesis, at 32, gave 94,055 cells, of which 18,908 were flops.

.. list-table:: Flops at the first synthesis
   :header-rows: 1
   :widths: 40 60

   * - unit
     - flops
   * - fill path
     - 5,613
   * - line locks
     - 3,584
   * - reorder window
     - 2,452
   * - assembler
     - 2,403
   * - pending-miss table
     - 1,568
   * - top level, with the SRAM input flops
     - 989
   * - candidate unit, tag unit, AXI master and registers
     - 2,299

Most of the excess over the estimate is storage that does not depend on the depth. The fill path's 16 beat
slots hold 4,096 bits of data, and the locks keep a 5-bit count and a refill flag for each of 512 lines. The
table itself takes about 49 flops an entry, so the whole legal range of 24 entries moves the design by about
1,200 flops, or about 6,000 cells at its ratio of five cells a flop (estimate). No depth brings it near
50,000, and the cell count cannot choose the depth.

The bank split chooses it instead. The PMT is four groups of ``PMT_DEPTH``/4 entries, one for each tag bank,
so that each tile is matched only in its bank's group. A 5x5 footprint whose first tile has an even tx and an
even ty has 9 tiles in bank 0. With fewer than 9 entries a group, such a window parks on its own when all its
tiles miss, although the table has free entries. At 32 every cold 5x5 window of that kind parks, as the
testbench showed (Edisto-RFE design review, L1). We therefore set ``PMT_DEPTH`` to 36, the smallest legal
depth with 9 entries a group. A cold candidate then never parks on its own, and two cold windows of one
reference one tile apart (30 tiles) fit with no park.

Tag port
~~~~~~~~

A window takes 32 cycles at the port. Its lookups take at most 9 tag-port cycles and each miss takes 2, so
the tag port carries up to 11 misses in each window's slot (9 + 2 x 11 = 31 cycles).

Throughput
~~~~~~~~~~

An 8K frame at 60 frames a second has 480 x 270 blocks of 16x16, 7,776,000 blocks a second. Four candidates a
block at 32 cycles a window take 995,328,000 cycles a second. That is 99.5% of the cycles at 1.0 GHz, so a
single bubble between windows is a throughput failure. At 960 MHz the same rate needs 103.7% of the cycles,
which is why the production stepping needs the ECO. The first revision carries about 3.86 candidates a block
at 8K60.

Tables and counts
~~~~~~~~~~~~~~~~~

- A line has at most 16 candidate holders, one for each reorder entry, since a footprint uses a set at most
  once. A 5-bit count therefore cannot overflow. The live PMT entry is a flag beside the count.
- A candidate that waits on a fetch holds only its own reorder entry, and any number of later windows can
  pass it.
- At the tag port's full rate of 11 misses a window, spread over the banks as a 5x5 footprint spreads them
  (at most 9 of 25 in one bank), the busiest group takes about 4 misses a window. Its 9 entries then cover a
  NoC round trip of about 9 x 32 / (11 x 9 / 25) = 73 cycles, less a few cycles of fill and tag write
  (estimate). A longer round trip at that rate parks candidates, and hits still go ahead.

Timing budgets
~~~~~~~~~~~~~~

The port budgets are the external share of the period. Minimum input and output delays are zero against the
mean clock arrival. The SRAM views are typical only. The SRAMs therefore carry a 10% derate against 5% for
the rest of the design, and the SRAM figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item
     - 960 MHz
     - 1.0 GHz
   * - ``core_clk`` period
     - 1041.6 ps
     - 1000 ps
   * - setup uncertainty (3% of the period)
     - 31.25 ps
     - 30 ps
   * - hold uncertainty
     - 8 ps
     - 8 ps
   * - candidate and window ports outside (40%)
     - 416.6 ps
     - 400 ps
   * - AXI ports outside (55%)
     - 572.9 ps
     - 550 ps
   * - register port outside (45% of the 10 ns ``reg_clk`` period)
     - 4.5 ns
     - 4.5 ns
   * - left inside for a candidate or window port path, such as ``win_ready`` to the load enables of the
       output register
     - 593.7 ps
     - 570 ps
   * - left inside for an AXI port path, such as ``axi_arready`` to the AR output register
     - 437.5 ps
     - 420 ps
   * - SRAM clock to output, typical and derated (estimate)
     - 218 ps, 240 ps
     - 218 ps, 240 ps
   * - SRAM read data to its first flop, before that flop's setup (estimate)
     - 770 ps
     - 730 ps

The reset-to-port arcs of ``cand_ready``, ``axi_rready`` and ``reg_ack`` are bounded by a maximum delay of one
period of their clock. The port's output delay is subtracted from it, which leaves 625 ps inside for
``cand_ready``, 469 ps for ``axi_rready`` and 5.5 ns for ``reg_ack`` at 960 MHz. OpenSTA times through the set
and clear arcs of the synchronizer flops only with ``sta_preset_clear_arcs_enabled`` set, so both constraint
files set it.

The targets are judged at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast corners for
hold, with 5% OCV. At most 25% of cells may be SLVT, and idle standard-cell power may be at most 15% of full
load.

Revisions
---------

The netlist freezes at 960 MHz, and that revision goes to first samples. The 1.0 GHz stepping comes from
timing ECO rounds on its routed database, the base database. Logic function, macros, pins, the power grid,
the clock gates and the clock tree topology stay frozen. Cells may be resized, changed in threshold voltage
or buffered, with at most 3% of the standard cells added or moved. Each round is a script on the base
database, proved equal to the frozen netlist and signed off again against the same targets, and its WNS, TNS
and cells touched are recorded. The base database closes with setup margin in the flow and little SLVT, to
leave the ECO room for both.

The 3% is taken of the frozen netlist's cell count. At the 101,406 cells of the synthesis in run place_r7 it
is 3,042 cells.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 455403a, the RTL of run place_r7 and of the first whole sign-off run. A later
change to rtl/ needs a reason from a report, a review or a failing test, named in its commit.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - run
   * - ``rfe_pmt``: the reservation bank register holds one-hot (four bits)
     - sign-off's rtl check (eco_r1) found synthesis had recoded the two-bit register as a state machine,
       which the register-by-register match does not follow. Synthesis now runs without state machine
       recoding, and the RTL holds the one-hot form that recoding had chosen and that place_r7 timed. The
       placed slack of rtl_match_r1 (-63.8 ps) was not this register: run again as rtl_match_r2, its worst
       path was the core reset's arc to ``axi_rready`` through the synchronizer in the middle of the core,
       and its worst register path had -16.1 ps. The cure is the synchronizer placed beside its pin.
     - rtl_match_r1, rtl_match_r2, place_r10
   * - ``rfe_tag``: the tag write keeps its key and error bit in registers and writes the valid bit as a
       constant
     - the rtl check (eco_r1) found the valid bit's register, which only ever loads 1, replaced by a
       constant in synthesis
     - rtl_match_r1, place_r10
   * - ``rfe_fill``: the 256 beat data flops load on every edge at which ``axi_rready`` is high, and the
       beat's ID, response and last flag on a taken beat as before
     - eco_r1's worst setup path ran from ``axi_rvalid`` to the enable of the beat register's leaf clock
       gate (-58.9 ps at SS). With the enable kept on the flops, the port drove 265 mux selects and missed
       by 105.0 ps placed (place_r9).
     - place_r9, place_r10
