#!/usr/bin/env bash
set -uo pipefail

# The proof of all#19 in three steps, each of which must end in a proof: the tag clear condition on the
# whole design, the lemma set of the lookup core that assumes it, and the miter that assumes the lemma set's
# condition on the gold design.
cd "$(dirname "$0")/.."
lemmas=scripts/mutant_proof_lemma_19.v

PROOF_ENGINE=induction PROOF_DEPTH=4 scripts/mutant_proof_lemma.sh mutant_19_clear full $lemmas lemma_19_clear_check || exit 1
PROOF_ENGINE=induction PROOF_DEPTH=1 scripts/mutant_proof_lemma.sh mutant_19_lemmas lookup $lemmas lemma_19_check || exit 1
PROOF_ASSUME=lemma_19_assume_check PROOF_ASSUME_FILE=$lemmas \
  scripts/mutant_proof.sh mutant_19_assumed tests/cases/mutant_19_hit_tag.patch tests/cases/mutant_19_hit_tag.differ || exit 1
echo "mutant_proof_19: all#19 is equivalent to rtl/"
