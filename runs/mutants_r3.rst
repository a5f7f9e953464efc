mutants_r3: all#19 proved by induction
======================================

all#19 is ``u_pmt.hit_tag[2]`` stuck at 1 in the term ``hit_tag & hit_error`` (rtl/rfe_pmt.v:452,
tests/cases/mutant_19_hit_tag.patch). mutants_r2 split its proof in three steps and proved only the last one,
the miter that assumes ``lemma_19_assume``. The tag clear condition (step A) and the lemma set of the lookup
core (step B) stayed undecided under PDR. We changed both models, strengthened the lemma set of step A and
proved A and B by k-step induction. scripts/mutant_proof_19.sh now ends in a proof of all three steps and
exits 0 after 8 min 0 s, one core at a time. rtl/ is unchanged.

Induction engine
----------------

``PROOF_ENGINE=induction`` makes scripts/mutant_proof_lemma.sh prove its lemma set by k-step induction, with
``PROOF_DEPTH`` steps (default 1). The base case is the script's bounded run from the all-zero start, which
must reach at least ``PROOF_DEPTH`` frames. For the step, scripts/mutant_proof_step.py copies the model's
AIGER ``PROOF_DEPTH + 1`` times from a free state, with free inputs in every copy, and asks for every checker
bit 0 in the first ``PROOF_DEPTH`` states and some bit 1 in the last. ABC's ``&glucose`` solves its CNF. An
unsatisfiable step, with the base case, proves every bit 0 in every state reachable from the start. A
satisfiable one is a counter-example to induction: the script stops with exit 1 and names the bits set in
its last state, which point to the missing lemma. A time-out is undecided and also exits 1.

The fold of the assumption stays sound in the step. A bit can be set only while the assumption has held in
every earlier state, and then the earlier states' bits are those of the lemmas themselves.

Step B: one tracked tag word
----------------------------

The lookup model kept all 64 words of the two bank-2 tag SRAMs, 2,944 state bits that every lemma about tag
contents compared through 32-way selects. The two SRAMs are now modelled by scripts/mutant_proof_tag_word.v,
which keeps a single word, at an index chosen freely in the first step and held from then on. The word's
first contents are free too, where mutants_r2 started every tag word at 0. A read of any other word, and an
edge with the enable low, returns a free value. The checker ties the two SRAMs' indices together through its
assumption.

This only adds behaviours. For any trace of the real lookup core and any word w, the model with w chosen and
the free reads set to the real words runs the same trace. The lemmas about tag contents now speak of the
tracked word alone (a live entry of that word, a quad in a stage whose word it is, an engine write to it).
Since the proof holds for every choice of w, it holds for every word, and so does ``lemma_19_assume``, whose
first half is checked for quads of the tracked word.

The line locks' reference counts decide only which ways may be victims, and no lemma speaks of them. The
zero flags that the pending-miss stage reads (``u_lock.lookup_count_zero``) are cut to free inputs with
Yosys ``cutpoint``, which drops the 3,072 count and zero flops. This too adds behaviours only.

Four lemmas were narrowed to bank 2 and the tracked word, because the others are not needed for it: the
refill flag of a live entry's line (bit 0, its state part still covers every entry), two live entries on one
line (bit 1), the victim not refilling (bit 4) and the refill flags of the pending-miss stage (half of bit 12).
The mutant's own condition (bit 20) and the first half of bit 19 are checked for quads of the tracked word.
Apart from the tracked word, every other bit is as in mutants_r2.

Step A: cuts and new lemmas
---------------------------

The whole-design model of step A now also cuts out the line locks, the fill path and the AXI master, whose
outputs become free inputs. A fill may then end on any fetching entry in any cycle, and the lock flags,
counts and wake are free, which only adds behaviours. The flops left after ABC's cleanup fell from 9,645 to
4,540.

The lemma set grew from 6 to 11 bits. We wrote its first form from the drain, park and release sequences of
the design and completed it from counter-examples to induction, read signal by signal:

===  ============================================================================================
bit  invariant
===  ============================================================================================
0    every quad in the window or the tag, pending-miss and update stages belongs to a candidate still
     looked up; no quad behind the last quad of a pass, or ahead of the first, has its entry; a parked
     candidate not yet reissued has quads only in the compare and pending-miss stages, and none once its
     give-back is one row (compare) or two rows (pending-miss) along; a first quad of a parked candidate
     and the window's candidate are reissued and not being given back; the one-hot entry copies of the
     pending-miss and update stages match the entry numbers; an update-stage quad either goes or parks
1    a drained engine is idle
2    a tag clear start finds it idle
3    so does a tag clear request outside reset
4    and every cycle of the clear
5    ``lemma_19_clear``, the condition that step B assumes
6    the drain registers are consistent, and a clear request keeps the lookup gate's work flag set
7    pending-miss entries and tag writes: states, the offer, the engine and the finished write name
     written entries of their own
8    reorder flags: parked and done never together, taken implies complete implies done, a freed entry
     is never left waiting, a give-back names a parked entry that is not reissued, the retry offer names
     a parked entry that is neither reissued nor given back, and the give-back sequencer holds one such
     entry
9    the release register, the assembler's next and current windows, its last row and its finished
     window each name a taken entry, and no two of them the same
10   the age matrix orders every two valid entries one way only, and the release order every two waiting
     entries
===  ============================================================================================

Among the counter-examples: a freed entry whose complete flag stayed set with taken clear, so that the
release select picked two entries at once and the release register named an entry that was not valid; a
retried candidate's first quad clearing the parked flag while the same candidate was still being given back;
and one-hot entry copies that did not match the entry numbers, which let a quad of a parked candidate pass
the pending-miss stage. The lemma set is not inductive in 1, 2 or 3 steps (scratch runs on its final form
set bit 7, 7 and 8), and is in 4.

Runs
----

Each run's own lines are in build/logs/NAME.log and its tool logs in build/mutant_proofs/NAME/.

===========================  ==================================================  ==========================
run                          figures                                             outcome
===========================  ==================================================  ==========================
mutant_19_clear (A)          8,386 flops, base 12 frames in 1 s, 4-step          proved
                             induction of 601,954 gates in 4 s
mutant_19_lemmas (B)         3,066 flops, base 6 frames in 300 s, 1-step         proved
                             induction of 129,655 gates in 54 s
mutant_19_assumed (C)        miter built in 74 s, PDR 0.39 s                     proved
mutant_19_lemma_bad          double entry: bit 5 set in cycle 5                  fails, exit 1
mutant_19_lemma_error_way    error flags of ways 2 and 3 swapped: bit 12 set     fails, exit 1
                             in cycle 3
mutant_19_lemma_no_bypass    held-word bypass removed: step sets bit 14          not inductive, exit 1
mutant_19_clear_ready        ``cand_ready`` during the tag clear: bit 4 set in   fails, exit 1
                             cycle 7
mutant_19_assumed_every      error flag on every tag hit, under the assumption:  differs, by a bounded run
                             ``u_rob.entry[0].error_q`` in cycle 47 (80 s)
===========================  ==================================================  ==========================

The three steps, from ``scripts/mutant_proof_19.sh`` (log build/logs/mutant_proof_19_r3.log)::

   mutant_proof_lemma: mutant_19_clear: No output asserted in 12 frames. Resource limit reached (conf limit 0). Time =     0.08 sec
   mutant_proof_lemma: mutant_19_clear: mutant_proof_step: 4-step induction of 8386 state bits and 11 outputs, 601954 gates
   mutant_proof_lemma: mutant_19_clear: induction step: UNSATISFIABLE      Time =     2.73 sec
   mutant_proof_lemma: mutant_19_clear: holds, proved by 4-step induction (base 12 frames, step in 4 s)
   mutant_proof_lemma: mutant_19_lemmas: No output asserted in 6 frames. Resource limit reached (timeout 300 sec). Time =   300.02 sec
   mutant_proof_lemma: mutant_19_lemmas: mutant_proof_step: 1-step induction of 3066 state bits and 21 outputs, 129655 gates
   mutant_proof_lemma: mutant_19_lemmas: induction step: UNSATISFIABLE      Time =    53.21 sec
   mutant_proof_lemma: mutant_19_lemmas: holds, proved by 1-step induction (base 6 frames, step in 54 s)
   mutant_proof: mutant_19_assumed: Property proved.  Time =     0.39 sec
   mutant_proof: mutant_19_assumed: equivalent, proved in 1 s
   mutant_proof_19: all#19 is equivalent to rtl/
   exit 0

Four bad inputs fail the checkers. tests/cases/mutant_19_lemma_error_way.patch swaps the error flags of ways 2 and 3 in the tag
unit's compare and exercises the tracked word. tests/cases/mutant_19_lemma_no_bypass.patch removes the held
word bypass of a tag write; its failure lies deeper than the bounded run, and the induction step finds it.
mutant_19_clear_ready uses tests/cases/mutant_proof_ready_in_tag_clear.patch of mutants_r1 on step A::

   mutant_proof_lemma: mutant_19_lemma_bad: FAILS: lemma_19_check bit 5 is set in cycle 5
   mutant_proof_lemma: mutant_19_lemma_error_way: FAILS: lemma_19_check bit 12 is set in cycle 3
   mutant_proof_lemma: mutant_19_lemma_no_bypass: induction step: SATISFIABLE      Time =     0.60 sec
   mutant_proof_lemma: mutant_19_lemma_no_bypass: not inductive: one edge after a 1-step run with every bit 0 can set bits 14, see build/mutant_proofs/mutant_19_lemma_no_bypass/step.cex
   mutant_proof_lemma: mutant_19_clear_ready: FAILS: lemma_19_clear_check bit 4 is set in cycle 7

mutants_r2 could not show the assumed miter of step C failing on a difference of the error flag itself,
because PDR had not reached it at frame 20. We built that miter with scripts/mutant_proof.sh
(``PROOF_ASSUME=lemma_19_assume_check``, tests/cases/mutant_19_error_on_every_hit.patch, 5 s of PDR) and
gave its AIGER to ABC's ``bmc3`` ourselves. The assumption leaves the difference in place::

   Output 0 of miter "mutant_proofs/mutant_19_assumed_every/miter" was asserted in frame 47. Time =    61.13 sec
   Output 432 of miter "mutant_proofs/mutant_19_assumed_every/miter" was asserted in frame 47. Time =    79.99 sec

Output 432 is the compare of ``u_rob.entry[0].error_q``, the reorder entry's error flag.

======  ================================================  ==============================================
step    mutants_r2                                        mutants_r3
======  ================================================  ==============================================
A       PDR frame 46 at 897 s, undecided                  4-step induction, step in 4 s, proved
B       bounded 7 frames in 300 s, PDR 900 s, undecided   1-step induction, step in 54 s, proved
C       PDR 0.43 s, proved                                PDR 0.39 s, proved
======  ================================================  ==============================================

What stays unchecked
--------------------

- Every model starts from the all-zero state, as the mutant check's own proofs do, apart from the tracked tag
  word, whose index and first contents are free. A power-up state in which flops without a reset hold other
  values is not covered.
- That the tracked word stands for every word is argued above and not checked by a tool. So is the chain of
  mutants_r2 from A through B to C, which is unchanged.
- The induction steps rest on the answers of SAT solvers. Outside the script, ABC's ``sat`` also found the
  step AIGERs of the run above unsatisfiable (A in 12 s, B in 400 s), but neither solver gave a checkable
  proof.
- The failure of the assumed miter on tests/cases/mutant_19_error_on_every_hit.patch was found by a bounded
  run outside scripts/mutant_proof.sh, whose PDR had reached only frame 20 after 571 s in mutants_r2.
- The mutant check of ``signoff`` runs its own one-minute analysis, so it still counts all#19 as a survivor.
