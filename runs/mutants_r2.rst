mutants_r2: all#19, the tag error term
======================================

all#19 is the survivor that mutants_r1 left open: ``u_pmt.hit_tag[2]`` stuck at 1 in ``hit_tag & hit_error``
(rtl/rfe_pmt.v:452, tests/cases/mutant_19_hit_tag.patch). We looked for a test that kills it, found none,
and split its proof into an invariant of rtl/ and a miter that assumes the invariant. The miter part is
proved. The invariant is not, so all#19 stays a survivor.

Where the mutant can act
------------------------

``u_error`` reaches the reorder window only in a cycle with ``u_go`` (``error_q`` and ``release_fast`` both
need ``result_valid`` and not ``result_park``). The mutant adds ``hit_error[2]`` where ``hit_tag[2]`` is low.
``hit_error[2]`` needs a usable way (tag match, not refilling), so the quad has bank 2 in its mask, and with
``go`` the way is not reserved. What is left is a quad in the pending-miss stage whose bank-2 tile matches a
live pending-miss entry (a merge, a hit on a written entry, or the entry that the quad ahead allocates) while
a usable way of the same set holds the same tile with its error bit set. The Edisto-RFE specification
(Outcomes, PMT entries, Tag writes) has no such state: an entry is allocated only when no usable way holds
the tile, and a way that the entry refills stays refilling until the entry is freed.

Search for a test
-----------------

In a scratch build of the bench (a monitor added to tb/, not committed) we counted three conditions in every
cycle of the lookup clock: the mutant's own (``go & hit_error[2] & ~hit_tag[2]``), the stronger one of any
bank (``p_valid``, bank in the mask, a matched entry and a usable way), and a matched entry with a usable way
whose error bit is set. The 12 runs of design.json and ``test=mixed`` with seeds 4 to 40 (49 runs, every one
BENCH PASS) counted 0 of each. These runs include AXI error responses on fills (``test=axi_errors``), core
and register resets in traffic and drain writes. We found no input sequence that reaches the condition, so
no bench test was added.

The proof in three steps
------------------------

========  ============================================  ============================================
step      what is proved                                model
========  ============================================  ============================================
A         a tag clear starts only on an idle lookup     whole design, as in mutants_r1, every SRAM
          core (``lemma_19_clear``)                     free
B         the lemma set ``lemma_19_check``, with the    tag unit, pending-miss table and line locks
          condition of step C among it, assuming A in   alone, bank 2 with its tag contents
          every cycle
C         the miter of all#19 against rtl/, assuming    the mutants_r1 miter, every SRAM free
          ``lemma_19_assume`` of the gold design
========  ============================================  ============================================

``lemma_19_assume`` says that a quad in the pending-miss stage never has both a matched entry and a usable
way in bank 2, and that its bank-2 tag matches are zero when bank 2 is not in its mask. Those two facts are
all that the miter needs, since together they keep the mutant's term out of every cycle with ``go``.

Once all three are proved, they make a sound unbounded proof. A is a claim about the real design with no
assumption, in every core_clk cycle. Every real trace of the lookup core, taken at the edges of the lookup
clock, is then a trace of B's model in which A holds, so B's invariant holds at those edges.
``lemma_19_assume`` reads flops of the pending-miss table alone, which keep their values between those
edges, so it holds in every core_clk cycle. Every real trace of the two designs is a trace of C's miter in
which it holds, so their outputs agree. Each assumption is folded into its proof
(scripts/mutant_proof_fold.v): a failure counts only while the assumption has held in every cycle so far,
that cycle included.

The scripts:

- ``scripts/mutant_proof_lemma.sh NAME lookup|full CHECKER_FILE CHECKER_MODULE [PATCH]`` builds the model of
  rtl/ (or of a patched copy), joins the checker to the signals that its ``from`` attributes name, runs a
  bounded search of 12 cycles and then ABC's ``pdr``. It exits 0 only on "Property proved", and exits 1 on a
  failed bit, a time-out or any other end. A checker bit that synthesis folds to a constant stops it too.
- ``PROOF_ASSUME=MODULE PROOF_ASSUME_FILE=FILE scripts/mutant_proof.sh ...`` joins that checker to the gold
  side of the merged miter and gates every compare output with the folded assumption.
- scripts/mutant_proof_lemma_19.v holds the three checkers.

Model of step B
---------------

One step of the model is one edge of the lookup clock. The tag unit, the pending-miss table and the line
locks run on that clock. Every other unit, the four clock gates and the 16 data SRAMs are cut out, so their
outputs are free inputs in every step, which only adds behaviours. The stretched core reset and the tag
clear request flop, both on ``core_clk``, are free inputs too. The two tag SRAMs of bank 2 keep their
contents in the bench's model of the macro, and the six others return free words. The model starts with
every flop and the bank-2 tag words at 0.

The lemmas, by checker bit:

===  ============================================================================================
bit  invariant
===  ============================================================================================
0    entry states are consistent, and a live entry's line is refilling
1    two live entries of a bank never share a line
2    two live entries of a bank never share a key
3    an allocation in the update stage is one free entry a bank, with its word and take enable
4    its victim line is not refilling
5    no live entry has its key
6    no usable bank-2 way holds its tile
7    no usable bank-2 way holds the tile of a live entry
8    the pending-miss stage's match bits equal the key compare of every live entry
9    the tag write engine carries a written entry's bank, way, word, key and error
10   a finished tag write names a written entry, its line, and (bank 2) the field just written
11   the tag write offer carries a written entry, apart from the engine's and the finished one
12   the pending-miss stage's bank-2 matches and error bits are those of the stored words, and its
     refill flags are the line locks'
13   the read stage's words are the stored ones (bank 2), with no capture or clear running
14   the compare stage's held words are the stored ones (bank 2), with no tag write or clear running
15   the word, same-key and same-word flags of the pending-miss and update stages agree
16   the captured and held words of the tag write engine are the stored ones (bank 2)
17   entry numbers are in range
18   a running tag clear sees an idle lookup core
19   ``lemma_19_assume``
20   the mutant's own condition, ``go & hit_error[2] & ~hit_tag[2]``
===  ============================================================================================

Runs
----

Every run used one core. The three miter runs used the scripts of 2b4554c (mutant_19_assumed ran on the
working tree just before the checker file was reformatted, with no change of function, and committed), and
the three lemma runs those of 00eea43. Each run's own lines are in build/logs/NAME.log and its tool logs in
build/mutant_proofs/NAME/. The short run of scripts/mutant_proof_19.sh below has since replaced the folder of
mutant_19_clear.

=========================  ===========================================  ==============================
run                        figures                                      outcome
=========================  ===========================================  ==============================
mutant_19_assumed (C)      miter built in 95 s, PDR 0.43 s              proved
mutant_19_assumed_ready    output ``cand_ready`` differs in cycle 7     not equivalent, exit 1
mutant_19_assumed_bad      PDR at frame 20 after 571 s                  stopped by hand, exit 1
mutant_19_lemma_bad        bit 5 set in cycle 5, bounded run 6 s        fails, exit 1
mutant_19_clear (A)        12 cycles bounded, PDR frame 46 at 897 s     undecided, exit 1
mutant_19_lemmas (B)       7 cycles bounded in 300 s, PDR 900 s         undecided, exit 1
=========================  ===========================================  ==============================

Step C::

   PROOF_ASSUME=lemma_19_assume_check PROOF_ASSUME_FILE=scripts/mutant_proof_lemma_19.v \
     scripts/mutant_proof.sh mutant_19_assumed tests/cases/mutant_19_hit_tag.patch tests/cases/mutant_19_hit_tag.differ
   mutant_proof: mutant_19_assumed: mutant_proof_merge: 22517 flop bits merged, flops kept apart: result_error; 2262 compare outputs
   mutant_proof: mutant_19_assumed: mutant_proof_lemma: lemma_19_assume_check joined to miter (assume), 2262 bits folded
   mutant_proof: mutant_19_assumed: miter : i/o = 3260/    1  lat = 9909  and = 167754  lev =153
   mutant_proof: mutant_19_assumed: Property proved.  Time =     0.43 sec
   mutant_proof: mutant_19_assumed: equivalent, proved in 1 s

The assumption leaves a real difference in place: with the bad input of mutants_r1,
tests/cases/mutant_proof_ready_in_tag_clear.patch, the assumed miter fails as the plain one did::

   mutant_proof: mutant_19_assumed_ready: Output 0 of miter "build/mutant_proofs/mutant_19_assumed_ready/miter" was asserted in frame 7.  Time =     0.30 sec
   mutant_proof: mutant_19_assumed_ready: NOT equivalent: output cand_ready differs from gold in cycle 7
   exit 1

tests/cases/mutant_19_error_on_every_hit.patch sets the error flag on every tag hit, which the assumption
does not mask. Its first difference lies behind the 32-cycle tag clear and a whole lookup, and PDR had not
reached it at frame 20 when we stopped it. The assumed miter has therefore not been seen to fail on a
difference of the error flag itself.

The bad input of the lemma script, tests/cases/mutant_19_lemma_double_entry.patch, lets a quad allocate an
entry for a tile that already has one. The bounded run names bit 5::

   scripts/mutant_proof_lemma.sh mutant_19_lemma_bad lookup scripts/mutant_proof_lemma_19.v lemma_19_check tests/cases/mutant_19_lemma_double_entry.patch
   mutant_proof_lemma: mutant_19_lemma_bad: model built in 83 s
   mutant_proof_lemma: mutant_19_lemma_bad: Output 15 of miter "build/mutant_proofs/mutant_19_lemma_bad/lemma" was asserted in frame 5. Time =     5.23 sec
   mutant_proof_lemma: mutant_19_lemma_bad: FAILS: lemma_19_check bit 5 is set in cycle 5
   exit 1

Steps A and B on rtl/::

   PROOF_SECONDS=900 scripts/mutant_proof_lemma.sh mutant_19_clear full scripts/mutant_proof_lemma_19.v lemma_19_clear_check
   mutant_proof_lemma: mutant_19_clear: No output asserted in 12 frames. Resource limit reached (conf limit 0). Time =     0.22 sec
   mutant_proof_lemma: mutant_19_clear: undecided: ABC ran out of its 900 s
   exit 1

   PROOF_SECONDS=900 scripts/mutant_proof_lemma.sh mutant_19_lemmas lookup scripts/mutant_proof_lemma_19.v lemma_19_check
   mutant_proof_lemma: mutant_19_lemmas: No output asserted in 7 frames. Resource limit reached (timeout 300 sec). Time =   300.27 sec
   mutant_proof_lemma: mutant_19_lemmas: undecided: ABC ran out of its 900 s
   exit 1

scripts/mutant_proof_19.sh runs A, B and C in turn and exits 0 only when all three are proved. It was run
once, with PROOF_SECONDS=60 and PROOF_BMC_SECONDS=30, and stopped at step A as it should::

   mutant_proof_lemma: mutant_19_clear: undecided: ABC ran out of its 60 s
   exit 1

What stayed open
----------------

Step B is not proved. Besides the run above, a 1-induction step of the lemma set (every bit 0 in a free
state, one bit set after one edge) was built from the model's AIGER by a scratch script and given to ABC's
``&glucose``, which had not decided it after 1,500 s, and for bit 0 alone not after 120 s. ABC's ``ind``
gave no usable counter-example on this model. An earlier form of the lemma set failed induction twice under
Yosys ``sat -tempinduct``, and each failure named a missing lemma: the refill flags of banks other than 2
and a junk one-hot word in the update stage, now parts of bits 12 and 15.

Step A is not proved. PDR with the helper bits of ``lemma_19_clear_check`` (quads in flight belong to a
candidate still looked up, and nothing starts from a drained engine until its clear is over) stays at frame
46. A first form without the helper bits reached frame 33 with its last frame still growing after 1,235 s
(by hand).

Until A and B are proved, step C is only conditional, and all#19 remains a survivor. Next steps that fit
these models: a tracked tag word (one word of bank 2 kept, chosen freely at the start, the others free),
which cuts the induction step by about a factor of 32, free line-lock counts, and lemmas on the reorder
window's done and parked flags for step A.

One fault was found in the scripts on the way. A first model of step A, with a constant assumption, folded
its only checker bit to the constant 0, because Yosys replaced the fold's flop (no initial value, loading
its own value) by an undefined constant. ABC then saw no property at all. The fold's flop now has an
initial value, and mutant_proof_lemma.sh stops when the AIGER has fewer checker outputs than the checker has
bits.

Not covered
-----------

- All three models start from the all-zero state, as in mutants_r1. Step B also starts with the bank-2 tag
  words at 0, although the lemmas do not depend on the tag contents while the pending-miss table and the
  lookup pipeline are empty.
- The monitor runs are simulation only and are not part of tb/.
