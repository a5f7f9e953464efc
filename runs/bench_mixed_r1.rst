bench_mixed_r1: candidates accepted during a drain write
========================================================

A run of the RTL bench outside CI, with no flow. At 39aba2e, seeds 6, 37 and 38 of ``test=mixed`` failed
with lines such as these (seed 6).

::

   drain write 06100ba0 to 0c: requested 8568.7 ns (cycle 8226), acknowledged by 10648.7 ns
   ERROR t=10791.5 ns tb: ARID 22 for tile 5a13f4e7c0 of tag bank 0, outside that bank's pending-miss entries
   4 errors (bench 4, axi 0, register port 0)
   BENCH FAIL

Cause
-----

The bench let every candidate accepted while a drain write was pending take either frame, and it kept one
tag set for each tile address, the one entered last. After a geometry write one address is a different tile
position in the two geometries, so it has a different set and tag bank. A read that the design issued for
one candidate was then checked against the bank that another candidate's frame choice gave to the same
address. The design was not at fault. The interface named the frame only for candidates accepted before
``cand_ready`` fell and after the acknowledge, and it said that ``cand_ready`` stays low until after the
acknowledge, which the RTL does not do.

Rule
----

We read it from rfe_reg_bridge, rfe_regs and rfe_cand. The port forwards the request at the second
``reg_clk`` edge after ``reg_req`` rises. It passes the two synchronizer flops on ``core_clk``, sets the
drain at the next edge, and ``cand_ready`` falls at the edge after that. The last candidate that keeps the
old settings is therefore accepted no later than four ``core_clk`` periods after that second ``reg_clk``
edge. The drain waits for that candidate's lookups and reads. ``cand_ready`` stays low until the tag clear
is done and rises at the edge where the core side acknowledges. ``reg_ack`` follows after the two-flop
crossing and the acknowledge flop, two to three ``reg_clk`` cycles later, and a candidate accepted in that
gap already gets the new settings. The Edisto-RFE interface (Register port, Drain writes) now states this
rule, with the limits for a write that meets a busy port or a reset. The specification's drain steps now
say that ``cand_ready`` rises at the core side's acknowledge (ece4419).

A probe in a scratch copy of the bench (a hierarchical reference to the apply in rfe_regs, not committed)
measured 633 drain writes on an idle port with no reset, over seeds 1 to 60 of ``test=mixed`` and over
``test=drain_writes``, ``reg_reset``, ``core_reset`` and ``merges``.

.. list-table::
   :header-rows: 1

   * - after the rise of ``reg_req``
     - measured
     - rule
   * - last edge with ``cand_ready`` high before the apply
     - at most 23.17 ns
     - 19 ns to the second ``reg_clk`` edge (the bench's host raises ``reg_req`` 1 ns after an edge), plus
       4 x 1.042 ns, so 23.17 ns
   * - first edge with ``cand_ready`` high after the apply
     - at least 62.8 ns
     - after the 32-cycle tag clear
   * - ``reg_ack`` after that edge
     - 19.0 to 28.95 ns
     - two to three ``reg_clk`` cycles after ``cand_ready`` rises, which is one ``core_clk`` cycle before that
       edge, so 18.96 to 28.96 ns

The probe left out the two writes in ``test=reg_reset`` that a port reset cuts. The acknowledge that it
paired with each belonged to the next access, which the port held back until the core had finished the
drain, as the interface says.

Fix
---

The bench (5233315) gives each candidate accepted during a lone drain write on an idle port exactly one
frame: the old one when it is accepted up to four ``core_clk`` periods after the second ``reg_clk`` edge
that follows ``reg_req``, and the new one after that. It fails when ``cand_ready`` is high after that
point and more than three ``reg_clk`` cycles before ``reg_ack``. After a reset in the handshake, or with
more than one write pending, both frames stay open, but they must be seen in acceptance order, with a gap
of at least 33 edges between the last old and the first new candidate. Tiles wanted are kept for each
candidate and frame choice with the tile's own set, and a candidate accepted before a drain that has been
acknowledged explains no later read. ``test=drain_writes`` now offers a cold candidate at each of eight
edges around the fall of ``cand_ready`` for a REF_BASE_HI write on an idle engine.

Runs
----

The sweep used a Verilator build of the RTL and bench files of design.json from a copy of 3890330, with
two runs at a time. The machine's load average was about 13 from the flow run beside it. The bench at
39aba2e was built in the same way.

::

   d=build/sweep && mkdir -p $d/src $d/after && git archive 3890330 | tar -x -C $d/src && cd $d/src
   verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
     -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
     --top-module edisto_rfe_tb -j 2 --Mdir ../obj -o bench \
     $(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
   seq 1 200 | xargs -P 2 -I{} sh -c '../obj/bench +test=mixed +seed={} +period_ns=1.0416 > ../after/mixed_{}.log 2>&1'

.. list-table::
   :header-rows: 1

   * - runs
     - bench at 39aba2e
     - bench at 5233315
   * - ``test=mixed``, seeds 6, 37 and 38
     - 3 fail
     - 3 pass
   * - ``test=mixed``, seeds 1 to 200
     - 187 pass, 13 fail (6, 37, 38, 59, 72, 77, 89, 119, 139, 146, 165, 185, 190), every error on the ARID
       line, 61 s
     - 200 pass, 87 s
   * - ``test=drain_writes``, ``reg_reset`` and ``core_reset``, seeds 1 to 30
     - not run
     - 90 pass, 15 s
   * - the 12 runs of design.json
     - 12 pass, by the same build
     - 12 pass, by the same build and by ``signoff run --only lock,design,bench``

Sign-off's bench check at 3890330 (``signoff run signoff/edisto_rfe.toml --only lock,design,bench -j 2``,
70 s) gave the following.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 69 s
   figures: bench_window_cycles=32 ... bench_first_row_cycles=20

Each seed of ``test=mixed`` takes about 0.9 s to simulate. Over the 200 seeds of the 5233315 bench, 383
candidates were accepted with the old frame, 4,485 with the new frame before ``reg_ack`` and 7,866 between
``reg_ack`` and the end of the handshake. Over seeds 1 to 30 of ``test=drain_writes`` the figures are 195,
933 and 1,165. No run accepted a candidate with both frames open.

The check was seen to fail on two RTL patches in tests/cases/, each applied to a copy and run with
``signoff run --only design,bench``. With ``cand_ready`` falling 16 cycles late
(bench_drain_ready_late.patch), all 12 runs fail on ``cand_ready high at 1472.9 ns in the drain of the write
of 5b3226fc to 14``, and ``test=drain_writes`` also on reads of old-frame tiles for candidates that are due
the new frame. With the drain not waiting for a candidate in the pin register
(bench_drain_pin_candidate.patch), ``test=drain_writes`` fails on reads and rows of the new frame for a
candidate due the old one (``read of address cf52d4ecc0, which is no tile of a candidate in flight``). The
second patch passes the other 11 runs, since only the directed part meets an idle engine at the fall of
``cand_ready``.

Open
----

- No seed fails.
- The open-frame path, for a write cut by a reset or queued behind another, ran in none of these runs, so
  its order and gap checks were not seen to act.
- For a candidate with both frames open, a read is explained by either frame's bank, even if its rows later
  rule that frame out.
- Coverage and mutants were not run on this bench.
