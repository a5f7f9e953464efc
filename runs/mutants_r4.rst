mutants_r4: the survivors on the mended RTL
===========================================

At 53a523c, with the reorder unit's wake per entry and the drain write's fields of 5a0e20f, the mutants check
(``signoff run signoff/edisto_rfe.toml --only lock,design,bench,coverage,mutants -j 3``) passed at its bars
with five survivors. Four are the survivors of mutants_r1 and mutants_r3, one line lower where rfe_pmt.v
grew. The r_valid reset mutant is now number 99, and control#90 is new in this draw. We ran the existing
proofs again on the mended RTL and gave control#90 a better test.

.. list-table::
   :header-rows: 1
   :widths: 12 22 46 20

   * - mutant
     - place
     - change, as mutants/mutants.csv gives it
     - outcome
   * - all#3
     - rtl/rfe_pmt.v:203
     - ``u_pmt.p_older[8]`` stuck at 0 in ``if (c_valid) begin``
     - proved equivalent again
   * - all#14
     - rtl/rfe_clock_gate.v:14
     - ``u_assembler_gate.test_enable`` stuck at 0 in ``enable | test_enable``
     - proved equivalent again
   * - all#19
     - rtl/rfe_pmt.v:453
     - ``u_pmt.hit_tag[2]`` stuck at 1 in ``hit_tag & hit_error``
     - proved equivalent again
   * - control#90
     - rtl/rfe_rob.v:266
     - ``u_cand.load_pin`` inverted as the condition of ``older_q[rob_alloc_entry] <= 1'b0;``, in
       ``u_rob.entry[0].older_q``
     - caught by test=cold_then_hits
   * - control#99
     - rtl/rfe_tag.v:198
     - ``core_reset_stretch[3]`` stuck at 0 as the condition of ``r_valid <= 1'b0;``
     - proved equivalent again

The proofs again
----------------

Every patch applies to 53a523c as it stands. Those of all#3, all#14 and all#19 apply one line lower, which
``patch -F 0`` in the scripts accepts, so none was renewed. The patch and differ list of the r_valid mutant
are renamed after its new number (tests/cases/mutant_99_r_valid_reset.patch and .differ). The first run below
used the old names, the last one the new ones. Each run but the last shared the machine with one other job
of ours::

   scripts/mutant_proof.sh mutant_100 tests/cases/mutant_100_r_valid_reset.patch tests/cases/mutant_100_r_valid_reset.differ
   mutant_proof: mutant_100: Property proved.  Time =    23.38 sec
   mutant_proof: mutant_100: equivalent, proved in 24 s
   scripts/mutant_proof.sh mutant_3 tests/cases/mutant_3_p_older_hold.patch tests/cases/mutant_3_p_older_hold.differ
   mutant_proof: mutant_3: Property proved.  Time =   456.10 sec
   mutant_proof: mutant_3: equivalent, proved in 457 s
   scripts/mutant_proof.sh mutant_14 tests/cases/mutant_14_assembler_test_enable.patch tests/cases/mutant_14_assembler_test_enable.differ
   mutant_proof: mutant_14: Property proved.  Time =   271.54 sec
   mutant_proof: mutant_14: equivalent, proved in 273 s
   scripts/mutant_proof_19.sh
   mutant_proof_lemma: mutant_19_clear: holds, proved by 4-step induction (base 12 frames, step in 6 s)
   mutant_proof_lemma: mutant_19_lemmas: holds, proved by 1-step induction (base 6 frames, step in 75 s)
   mutant_proof: mutant_19_assumed: equivalent, proved in 1 s
   mutant_proof_19: all#19 is equivalent to rtl/
   scripts/mutant_proof.sh mutant_99 tests/cases/mutant_99_r_valid_reset.patch tests/cases/mutant_99_r_valid_reset.differ
   mutant_proof: mutant_99: Property proved.  Time =    16.30 sec
   mutant_proof: mutant_99: equivalent, proved in 17 s

.. list-table::
   :header-rows: 1

   * - run
     - exit
     - miter or models built
     - proof
     - wall time
     - before: built, proof
   * - mutant_100 (r_valid reset, old names)
     - 0
     - 95 s
     - 24 s
     - 119 s
     - 98 s, 11 s (mutants_r1)
   * - mutant_3
     - 0
     - 117 s
     - 457 s
     - 574 s
     - 115 s, 618 s (mutants_r1)
   * - mutant_14
     - 0
     - 106 s
     - 273 s
     - 379 s
     - 141 s, 480 s (mutants_r1)
   * - mutant_proof_19 (three steps)
     - 0
     - 34 s, 25 s, 120 s
     - 6 s, 301 + 75 s, 1 s
     - 562 s
     - 480 s wall (mutants_r3)
   * - mutant_99 (r_valid reset, new names)
     - 0
     - 86 s
     - 17 s
     - 103 s
     - first run

No differ list and no lemma was changed.

control#90: a test
------------------

``older_q`` of a reorder entry holds the entries that were valid at its allocation, and each allocation
clears its own bit in every other entry. In the mutant, entry 0 keeps that bit at an allocation, and clears
the bit of the lowest free entry in cycles without one instead. Entry 0 keeps a wrong bit only if an entry
that was older than it is freed and allocated again with no cycle between in which it is the lowest free
entry. When entry 0 and that entry then complete in the same cycle, each is ordered behind the other and
neither is released.

The bench's equal cold pairs aim at this case: the older of two equal cold candidates takes entry 0 behind
two all-hit windows, and the younger one is offered at every gap from 0 to 39 cycles, so that it should take
the second window's entry in the cycle that entry is freed. The two all-hit windows were random, and their
lookups moved that release from round to round. In a scratch copy with the mutant and a print of each
allocation and release, the younger candidate's allocation came 0 cycles before the release in one round
and 2 cycles after it in the next, and the round in between never came, so the mutant survived.

The pairs now sit behind one fixed all-hit window (d1feef0). The allocation then comes 17 cycles before the
release at gap 0 and one cycle later at each step. At gap 18 the younger candidate takes the entry in the
cycle it is freed, and the mutant fails the run::

   rtl/ with the mutant (tests/cases/mutant_90_older_clear.patch):
   ERROR t=27446.8 ns tb: time-out: two equal cold candidates not done after 3000 cycles
     in flight: id 8 seq 207 group 2 accepted at cycle 23211, rows 0, frame choices 1
     in flight: id 227 seq 206 group 2 accepted at cycle 23209, rows 0, frame choices 1
   BENCH FAIL

All twelve runs pass on rtl/ with the new bench.

The mutants run after the test
------------------------------

The same check on d1feef0 (``--out build/signoff_function -j 2``) gave::

   PASS  coverage     3 of 3 items passed, 139 s
   PASS  bench        16 of 16 items passed, 139 s
   PASS  mutants      2 of 2 items passed, 778 s
         note: survivor 3 (all): rtl/rfe_pmt.v:203: u_pmt.p_older[8] stuck at 0 in 'if (c_valid) begin', ...
         note: survivor 14 (all): rtl/rfe_clock_gate.v:14: u_assembler_gate.test_enable stuck at 0 in 'enable | test_enable', ...
         note: survivor 19 (all): rtl/rfe_pmt.v:453: u_pmt.hit_tag[2] stuck at 1 in 'hit_tag & hit_error', ...
         note: survivor 99 (control): rtl/rfe_tag.v:198: core_reset_stretch[3] stuck at 0 as the condition of 'r_valid <= 1'b0;', ...

mutants/mutants.csv has control#90 caught by ``test=cold_then_hits``. Control logic went from 18 to 19 of 20
caught (95%). Over all modules it stays at 27 of 30 (90%), with two more proved equivalent by the check.

Not run or not covered
----------------------

- What mutants_r1 and mutants_r3 list as unchecked still holds: every proof starts from the all-zero state,
  the register port side is cut out, and the arguments that chain the steps of all#19 are not
  machine-checked.
- The new flop ``giveback_owner_q`` in rfe_rob has no reset. Like every flop without a reset, it starts at 0
  in the proofs, and other power-up values are not covered.
- tests/cases/mutant_90_older_clear.patch was not given to scripts/mutant_proof.sh. The bench run above is
  what shows the mutant is not equivalent.
- The check still counts all#3, all#14, all#19 and control#99 as survivors, since it does not read our
  proofs.
