mutants_r1: the five survivors of the mutant draw
=================================================

At 39aba2e the mutants check (``signoff run signoff/edisto_rfe.toml --only lock,design,bench,mutants -j 2``)
passed at its bars with five survivors, four over all modules and one in control logic. Its own proof of
equivalence, which it gives about a minute, decided none of them. We give one a better test and prove three
equivalent to rtl/ with a script of our own. The fifth is not proved.

.. list-table::
   :header-rows: 1
   :widths: 10 28 42 20

   * - mutant
     - place
     - change, as mutants/mutants.csv gives it
     - outcome
   * - all#3
     - rtl/rfe_pmt.v:202
     - ``u_pmt.p_older[8]`` stuck at 0 in ``if (c_valid) begin`` (the hold input of the $mux)
     - proved equivalent
   * - all#8
     - rtl/rfe_cand.v:206
     - ``u_cand.room_next`` stuck at 1 in the expression of ``cand_ready_q``
     - caught by test=backpressure
   * - all#14
     - rtl/rfe_clock_gate.v:14
     - ``u_assembler_gate.test_enable`` stuck at 0 in ``enable | test_enable``
     - proved equivalent
   * - all#19
     - rtl/rfe_pmt.v:452
     - ``u_pmt.hit_tag[2]`` stuck at 1 in ``hit_tag & hit_error`` (the tag error term of ``u_error``)
     - not proved, open
   * - control#100
     - rtl/rfe_tag.v:198
     - ``core_reset_stretch[3]`` stuck at 0 as the condition of ``r_valid <= 1'b0``
     - proved equivalent

Each mutation is also kept as a patch on rtl/ in tests/cases/ (mutant_3_p_older_hold.patch,
mutant_8_room_next.patch, mutant_14_assembler_test_enable.patch, mutant_19_hit_tag.patch,
mutant_100_r_valid_reset.patch). The patch for all#14 ties the test enable of the assembler gate's instance
to 0, which is the same change for that one instance.

all#8: a test
-------------

``room_next`` is the reorder room for the candidate in the pin register: one free entry, or two when the pin
register hands a candidate on at the same edge. Stuck at 1, ``cand_ready`` rises while the last entry is
being taken, and one candidate more than the reorder window holds is accepted and waits in the pin
register. The Edisto-RFE interface (Candidate port) says that ``cand_ready`` is low while no entry is free
for the candidate. The backpressure run now starts from an idle engine with ``win_ready`` held low and
offers 20 candidates over the region it has just filled. No window can send its last row, since the output
queue has six places, so no reorder entry is freed, and exactly 16 candidates must be taken::

   rtl/                      candidates taken with win_ready low: 16          BENCH PASS
   mutant_8_room_next.patch  candidates taken with win_ready low: 17
                             ERROR t=4238.5 ns tb: 17 candidates taken with win_ready low from idle, ...
                             BENCH FAIL

The mutants run at the end of this record shows all#8 caught by that run.

The proofs
----------

``scripts/mutant_proof.sh NAME PATCH [FLOPS]`` applies the patch to a copy of rtl/ and proves, or fails to
prove, that both give the same outputs in every cycle. It exits 0 only on ABC's "Property proved". A
counter-example, a time-out (``PROOF_SECONDS``, 3600 s unless set) or any other end exits 1. The model:

- Cycle by cycle on ``core_clk``. Each unit clock gate's latch is open while the clock is low, so at a rising
  edge it holds the enable of the cycle that ends there. A flop on a gated clock becomes a flop on
  ``core_clk`` that loads with that enable (scripts/mutant_proof_gates.py). The reset synchronizer's
  asynchronous clear acts in the cycle that ``core_rst_n`` falls.
- The register bridge and the two ``reg_clk`` reset synchronizers are cut out. Their outputs into the core
  are inputs shared by both designs, and their inputs from the core are compared in every cycle, so the
  bridge sees the same in both designs whatever ``reg_clk`` does.
- The 24 SRAMs are replaced by models of their pins (scripts/mutant_proof_sram.v). The word read at an
  access is a free input that both designs share, which stands for any contents while both have made the
  same accesses, an edge with ``ce_in`` low gives a shared free word, and a memory whose clock did not tick
  keeps its word. Every access is compared: when it happens, its address, its write enable and its data.
- Every input is free in every cycle, ``scan_en`` and both resets included.
- Both designs start with every flop at 0.

The two flat netlists are joined by scripts/mutant_proof_merge.py. A gate flop is merged with the gold flop
of the same name: the gate logic reads the gold flop, and an output compares the two. Design outputs are
compared too. While every compare output stays 0 the joined miter steps exactly like the two designs side
by side, so a proof that they all stay 0 proves the merges as well. The flops named in the third argument
(tests/cases/mutant_*.differ) are those that the mutation changes on purpose. They are kept apart and not
compared, which only takes assumptions away. Yosys then merges every gate flop whose logic is the gold
flop's, ABC's ``&scl`` merges flops with equal drivers, and ``pdr`` (IC3) proves the OR of the compare
outputs always 0. This is an unbounded proof: PDR ends with an inductive invariant, which ABC checks again
before it reports.

The start state is the weak point. From the all-zero state with every input free, the proof covers every
sequence of traffic and resets, a core reset in mid-traffic included, and so every state that such a
sequence reaches. In silicon the flops come up in any state and the power-on reset of the Edisto-RFE
interface (Reset) then sets every flop that has a reset, the same in both designs. Flops without a reset
start equal in the proof but always at 0. A start with other common values there is not covered. The
register port side is covered only as far as its core-side inputs, which are compared.

all#3: the quad order hold branch
---------------------------------

``p_older`` holds the age bits of the quad in the PMT stage and loads only while ``c_valid`` is high. The
mutant clears bit 8 in cycles without a new quad. Every user of ``p_older`` (``older_parked`` for the
parked check and ``holder_older`` for the reservation) takes effect only through ``live_quad``, which needs
``p_valid``, and ``p_valid`` is high exactly in the cycle after a load. While the stage is empty, though,
``room`` and so ``allocate`` and ``chosen_way`` still see the cleared bit, and ``u_allocate`` and ``u_way``
load from them in every cycle. So the differ list names ``u_pmt.p_older``, ``u_pmt.u_allocate`` and
``u_pmt.u_way`` (printed as ``refill_set_way``, an alias of the same flops). Their readers use them only
with ``u_go``.

::

   scripts/mutant_proof.sh mutant_3 tests/cases/mutant_3_p_older_hold.patch tests/cases/mutant_3_p_older_hold.differ
   mutant_proof: mutant_3: mutant_proof_merge: 22490 flop bits merged, flops kept apart: refill_set_way, u_pmt.p_older, u_pmt.u_allocate; 2260 compare outputs
   mutant_proof: mutant_3: miter built in 115 s
   mutant_proof: mutant_3: miter : i/o = 3260/    1  lat =14511  and = 230075  lev =1145
   Verification of invariant with 10165 clauses was successful.  Time =     1.51 sec
   mutant_proof: mutant_3: Property proved.  Time =   616.43 sec
   mutant_proof: mutant_3: equivalent, proved in 618 s

all#14: the assembler gate's test enable
----------------------------------------

With ``test_enable`` stuck at 0 the assembler gate ignores ``scan_en`` and follows ``asm_busy`` and the
reset alone. The two designs differ only while ``scan_en`` is high: rtl/ then clocks the assembler and its
16 data SRAMs in every cycle, and the mutant only while the assembler is busy. The proof leaves ``scan_en``
free, so it shows that the edges the assembler gate removes change nothing at the outputs or at any SRAM
access. The differ list names the flops that such an edge can change: the read data of the data SRAMs
after an idle edge (``sram_read_data``) and the skid slot of the window port (``u_asm.skid_data_q``,
``u_asm.skid_tag_q``), which loads while it is empty.

::

   scripts/mutant_proof.sh mutant_14 tests/cases/mutant_14_assembler_test_enable.patch tests/cases/mutant_14_assembler_test_enable.differ
   mutant_proof: mutant_14: mutant_proof_merge: 21223 flop bits merged, flops kept apart: data_sram[0].u_sram.memory.rd_out, ... data_sram[9].u_sram.memory.rd_out, u_asm.skid_data_q, u_asm.skid_tag_q; 2245 compare outputs
   mutant_proof: mutant_14: miter built in 141 s
   mutant_proof: mutant_14: miter : i/o = 3260/    1  lat =27210  and = 308066  lev =258
   Verification of invariant with 12309 clauses was successful.  Time =     0.46 sec
   mutant_proof: mutant_14: Property proved.  Time =   477.66 sec
   mutant_proof: mutant_14: equivalent, proved in 480 s

In the netlists ``scan_en`` high also shifts the scan chains, which the RTL does not have, so a bench run
that raised it in traffic would fail there. The proof is the only check here of this gate's test enable.

control#100: r_valid's reset
----------------------------

Without its reset, ``r_valid`` takes ``fire`` at every edge. After ``core_rst_n`` falls, the next edge is
still a normal one for the units, and the stretched reset (``core_reset_stretch`` in rtl/edisto_rfe.v) then
holds them for at least five edges, with the unit gates open. The first reset edge takes ``fire`` from
before the reset, so the mutant's ``r_valid`` can be high for one cycle. That edge also clears
``window_valid_q``, so ``r_valid`` is low from the next edge on. At that next edge the mutant loads the
compare stage registers and the held tag words, while the reset holds ``c_valid`` low. The differ list
names ``u_tag.r_valid``, ``u_tag.held_q``, the compare stage registers ``c_*`` (and ``age_query_entry``, an
alias of ``c_entry``), and two PMT stage registers that load from them, ``u_pmt.p_invalid`` and
``u_pmt.p_tag_error``. Those two load whole from the held words, while only the banks in the quad's mask
are read again, so their other banks keep what the reset cycle loaded. Only the masked banks are used.

::

   scripts/mutant_proof.sh mutant_100 tests/cases/mutant_100_r_valid_reset.patch tests/cases/mutant_100_r_valid_reset.differ
   mutant_proof: mutant_100: mutant_proof_merge: 22145 flop bits merged, flops kept apart: age_query_entry, c_first, c_last, ... u_pmt.p_invalid, u_pmt.p_tag_error, u_tag.compare[0].field0, ... u_tag.r_valid; 2231 compare outputs
   mutant_proof: mutant_100: miter built in 98 s
   mutant_proof: mutant_100: miter : i/o = 3260/    1  lat =10454  and = 177983  lev =114
   Verification of invariant with 1380 clauses was successful.  Time =     0.25 sec
   mutant_proof: mutant_100: Property proved.  Time =     9.57 sec
   mutant_proof: mutant_100: equivalent, proved in 11 s

A first list without the two PMT stage registers did not end in 3600 s. PDR with abstraction
(``pdr -t``) then found a counter-example of 89 cycles on that miter, and a replay of it in a scratch
simulation named ``u_pmt.p_invalid`` as the flop that differs.

all#19: the tag error term, open
--------------------------------

Stuck at 1, the term adds bank 2's tag error to ``u_error`` when bank 2's quad did not hit on the tag. That
changes a window's error flag only when the quad goes ahead on a PMT entry of the same tile (a merge or a hit
on a written entry), a way of that set still holds the tile's tag, valid and not refilling, with its error
bit set, and the entry itself has no error. The Edisto-RFE specification (Outcomes, PMT entries, Tag
writes) rules this out: an entry is allocated only when no usable way holds the tile, only the entry
writes that tile's tag, and a way leaves refill only after its tag write. The cut model lets the tag SRAMs
return any word, so it was not tried. With ``PROOF_TAG_MEMORY=1`` the script keeps the tag contents, from
the bench's model of the macro, and PDR must then find that invariant between the PMT entries and the
11,776 tag bits.

::

   PROOF_TAG_MEMORY=1 PROOF_SECONDS=7200 scripts/mutant_proof.sh mutant_19 tests/cases/mutant_19_hit_tag.patch tests/cases/mutant_19_hit_tag.differ
   mutant_proof: mutant_19: mutant_proof_merge: 33869 flop bits merged, flops kept apart: result_error; 2454 compare outputs
   mutant_proof: mutant_19: miter built in 133 s
   mutant_proof: mutant_19: miter : i/o = 2524/    1  lat =21696  and = 274127  lev =153
   mutant_proof: mutant_19: undecided: ABC ran out of its 7200 s

``result_error`` is an alias of ``u_pmt.u_error``. PDR had reached frame 8 when the time ran out. PDR
with abstraction on the same miter (``&scl; orpos; pdr -t -T 3200``, by hand) reached frame 47 and ended
"Property UNDECIDED" at 3200 s. So all#19 stays a survivor with no proof, and the argument above is no more
than an argument. A proof would need that invariant given to the prover, or a smaller model of the tag
and pending-miss state.

The bad input
-------------

tests/cases/mutant_proof_ready_in_tag_clear.patch drops ``~tag_clear_busy`` from ``cand_ready_q``, so
``cand_ready`` rises during the tag clear after a reset, against the Edisto-RFE specification (Reset). With
``u_cand.cand_ready_q`` in its differ list the port itself must differ::

   scripts/mutant_proof.sh mutant_proof_bad tests/cases/mutant_proof_ready_in_tag_clear.patch tests/cases/mutant_proof_ready_in_tag_clear.differ
   mutant_proof: mutant_proof_bad: mutant_proof_merge: 22517 flop bits merged, flops kept apart: cand_ready_q; 2262 compare outputs
   mutant_proof: mutant_proof_bad: miter built in 122 s
   mutant_proof: mutant_proof_bad: Output 0 of miter "build/mutant_proofs/mutant_proof_bad/miter" was asserted in frame 8.  Time =     0.59 sec
   mutant_proof: mutant_proof_bad: NOT equivalent: output cand_ready differs from gold in cycle 7
   exit 1

Without the differ list it stops on the flop instead, also with exit 1: "not proved: flop cand_ready_q
differs from gold in cycle 7". Cycle 7 from the all-zero start is the first cycle after the reset
synchronizer and the stretch have let go.

The mutants run after the test
------------------------------

The same check, run on 3dea3b8 with one core (``--out build/signoff_mut -j 1``), gave::

   PASS  bench        16 of 16 items passed, 357 s
   PASS  mutants      2 of 2 items passed, 1923 s
         note: survivor 3 (all): rtl/rfe_pmt.v:202: u_pmt.p_older[8] stuck at 0 in 'if (c_valid) begin', ...
         note: survivor 14 (all): rtl/rfe_clock_gate.v:14: u_assembler_gate.test_enable stuck at 0 in 'enable | test_enable', ...
         note: survivor 19 (all): rtl/rfe_pmt.v:452: u_pmt.hit_tag[2] stuck at 1 in 'hit_tag & hit_error', ...
         note: survivor 100 (control): rtl/rfe_tag.v:198: core_reset_stretch[3] stuck at 0 as the condition of 'r_valid <= 1'b0;', ...

mutants/mutants.csv has all#8 caught by ``test=backpressure``. The count over all modules went from 26 to
27 caught of 30, and stays at 19 of 20 in control logic.

Run times
---------

Each run used one core. The two bad-input runs used the scripts of 2a5c4cd. The four others ran before the
script's counter-example messages took their last form, with the same model and proof steps.

.. list-table::
   :header-rows: 1

   * - run
     - miter built
     - ABC
     - result
   * - mutant_3
     - 115 s
     - 618 s
     - proved
   * - mutant_14
     - 141 s
     - 480 s
     - proved
   * - mutant_100
     - 98 s
     - 11 s
     - proved
   * - mutant_19, tag contents kept
     - 133 s
     - 7200 s
     - undecided (time-out)
   * - mutant_proof_bad
     - 122 s
     - 2 s
     - not equivalent, exit 1
   * - mutant_proof_bad_flop (no differ list)
     - 125 s
     - 1 s
     - not proved, exit 1

Not run or not covered
----------------------

- all#19 is not proved (above).
- The proofs start from the all-zero state, and the register port side is cut out (above).
- The differ lists are written by hand. A missing flop makes the proof fail, never pass, and a flop named in
  excess only removes a merge.
- ABC's ``bmc3 -a`` crashed (exit 139) on these miters, so the script names only the first compare output
  that a counter-example sets, with a plain ``bmc3``.
- The mutants check still counts all#3, all#14 and control#100 as survivors, since it does not read these
  proofs. Both bars were met before and after.
