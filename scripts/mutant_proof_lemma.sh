#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 4 ] || [ $# -gt 5 ]; then
  echo "usage: scripts/mutant_proof_lemma.sh NAME lookup|full CHECKER_FILE CHECKER_MODULE [PATCH]" >&2
  exit 2
fi
name=$1
checker_file=$(realpath "$3")
patch=
if [ $# -eq 5 ]; then
  patch=$(realpath "$5")
fi
cd "$(dirname "$0")/.."
export PROOF_WORK=build/mutant_proofs/$name
export PROOF_MODEL=$2
export PROOF_CHECKER_FILE=$checker_file
export PROOF_CHECKER=$4
limit=${PROOF_SECONDS:-3600}

fail() {
  echo "mutant_proof_lemma: $name: $1" >&2
  exit 1
}

# MODEL AND CHECKER
# The design is rtl/, or a copy of it with the patch applied.
rm -rf "$PROOF_WORK"
mkdir -p "$PROOF_WORK"
cp -r rtl "$PROOF_WORK/"
if [ -n "$patch" ]; then
  patch -s -F 0 -d "$PROOF_WORK" -p1 --no-backup-if-mismatch < "$patch" || fail "$patch does not apply"
  if diff -rq rtl "$PROOF_WORK/rtl" > /dev/null; then
    fail "$patch changes nothing"
  fi
fi
start=$(date +%s)
yosys -q -l "$PROOF_WORK/yosys.log" -c scripts/mutant_proof_lemma.tcl > /dev/null 2>&1 || fail "yosys stopped, see $PROOF_WORK/yosys.log"
grep -h "^mutant_proof_" "$PROOF_WORK/yosys.log" | sed "s/^/mutant_proof_lemma: $name: /"
echo "mutant_proof_lemma: $name: model built in $(( $(date +%s) - start )) s"

# A checker bit that synthesis folded to a constant would prove nothing, so each must reach the AIGER.
bits=$(sed -n 's/^mutant_proof_lemma: .*, \([0-9]*\) bits folded$/\1/p' "$PROOF_WORK/yosys.log" | head -1)
outputs=$(grep -c "^output [0-9]* 0 proof_lemma_" "$PROOF_WORK/lemma.map" || true)
if [ -z "$bits" ] || [ "$outputs" -ne "$bits" ]; then
  fail "the model has $outputs checker outputs of ${bits:-no} bits, see $PROOF_WORK/lemma.map"
fi

# BOUNDED SEARCH
# Each output is one checker bit, which is 1 when its invariant fails while the assumption has held so far.
# A bounded run from the all-zero start finds a shallow failure sooner than PDR on a model of this size, and
# names the bit.
frames=${PROOF_BMC_FRAMES:-12}
bmc_seconds=${PROOF_BMC_SECONDS:-300}
start=$(date +%s)
timeout $(( bmc_seconds + 60 )) yosys-abc -c "read_aiger $PROOF_WORK/lemma.aig; &get; &scl; &put; bmc3 -F $frames -T $bmc_seconds" \
  > "$PROOF_WORK/bmc.log" 2>&1 || true
grep -E "No output asserted|was asserted in frame" "$PROOF_WORK/bmc.log" | sed "s/^/mutant_proof_lemma: $name: /" || true
echo "mutant_proof_lemma: $name: bounded run in $(( $(date +%s) - start )) s"
output=$(sed -n 's/^Output \([0-9]*\) .*was asserted in frame.*/\1/p' "$PROOF_WORK/bmc.log" | head -1)
if [ -n "$output" ]; then
  cycle=$(sed -n 's/^Output [0-9]* .*was asserted in frame *\([0-9]*\).*/\1/p' "$PROOF_WORK/bmc.log" | head -1)
  signal=$(awk -v n="$output" '$1 == "output" && $2 == n {print $4}' "$PROOF_WORK/lemma.map")
  fail "FAILS: $PROOF_CHECKER bit ${signal#proof_lemma_} is set in cycle $cycle"
fi
if ! grep -q "No output asserted in" "$PROOF_WORK/bmc.log"; then
  fail "the bounded run did not finish, see $PROOF_WORK/bmc.log"
fi

# INDUCTION STEP
# With PROOF_ENGINE=induction the lemma set must be inductive in PROOF_DEPTH steps: from any run of that many
# states in which every bit is 0, one more edge must leave every bit 0. With the bounded run above as the base
# case, an unsatisfiable step is a proof. A satisfiable one is a counter-example to induction, which names a
# missing lemma and is not a trace from the start.
if [ "${PROOF_ENGINE:-pdr}" = induction ]; then
  depth=${PROOF_DEPTH:-1}
  checked=$(sed -n 's/^No output asserted in *\([0-9]*\) frames.*/\1/p' "$PROOF_WORK/bmc.log" | head -1)
  if [ -z "$checked" ] || [ "$checked" -lt "$depth" ]; then
    fail "the bounded run checked ${checked:-no} frames, fewer than the induction depth $depth"
  fi
  start=$(date +%s)
  python3 scripts/mutant_proof_step.py build "$PROOF_WORK/lemma.aig" "$PROOF_WORK/step.aig" "$depth" \
    | sed "s/^/mutant_proof_lemma: $name: /"
  yosys-abc -c "read_aiger $PROOF_WORK/step.aig; strash; write_cnf $PROOF_WORK/step.cnf" > /dev/null 2>&1 \
    || fail "ABC did not write the CNF of the induction step"
  status=0
  timeout "$limit" yosys-abc -c "&glucose $PROOF_WORK/step.cnf" > "$PROOF_WORK/step.log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  rm -f "$PROOF_WORK/step.cnf"
  echo "abc exit $status after $seconds s" >> "$PROOF_WORK/step.log"
  grep -aE "^(UN)?SATISFIABLE" "$PROOF_WORK/step.log" | sed "s/^/mutant_proof_lemma: $name: induction step: /" || true
  if [ "$status" -eq 124 ]; then
    fail "undecided: the induction step ran out of its $limit s"
  fi
  if grep -aq "^UNSATISFIABLE" "$PROOF_WORK/step.log"; then
    echo "mutant_proof_lemma: $name: holds, proved by $depth-step induction (base $checked frames, step in $seconds s)"
    exit 0
  fi
  if grep -aq "^SATISFIABLE" "$PROOF_WORK/step.log"; then
    timeout "$limit" yosys-abc -c "read_aiger $PROOF_WORK/step.aig; strash; sat; write_cex -n $PROOF_WORK/step.cex" \
      > "$PROOF_WORK/step_cex.log" 2>&1 || true
    bits=$(python3 scripts/mutant_proof_step.py name "$PROOF_WORK/lemma.aig" "$PROOF_WORK/step.cex" "$PROOF_WORK/lemma.map" \
           "$depth" 2> /dev/null | sed 's/proof_lemma_//g' || true)
    fail "not inductive: one edge after a $depth-step run with every bit 0 can set bits ${bits:-(unnamed)}, see $PROOF_WORK/step.cex"
  fi
  fail "the induction step stopped with exit $status, see $PROOF_WORK/step.log"
fi

# PROOF
# PDR either proves the OR of the bits always 0 from the all-zero start or finds an input sequence that sets
# it.
start=$(date +%s)
status=0
timeout "$limit" yosys-abc -c "read_aiger $PROOF_WORK/lemma.aig; print_stats; &get; &scl; &put; orpos; print_stats; pdr -T $limit" \
  > "$PROOF_WORK/abc.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "abc exit $status after $seconds s" >> "$PROOF_WORK/abc.log"
grep -E "i/o =|Property|was asserted in frame|Invariant|invariant|timeout" "$PROOF_WORK/abc.log" \
  | sed "s/^/mutant_proof_lemma: $name: /" || true

if [ "$status" -eq 124 ]; then
  fail "undecided: ABC ran out of its $limit s"
fi
if [ "$status" -ne 0 ]; then
  fail "ABC stopped with exit $status, see $PROOF_WORK/abc.log"
fi

# COUNTER-EXAMPLE
# A bounded run to the same frame names the first checker bit that is set.
frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$PROOF_WORK/abc.log" | head -1)
if [ -n "$frame" ]; then
  timeout "$limit" yosys-abc -c "read_aiger $PROOF_WORK/lemma.aig; &get; &scl; &put; bmc3 -F $(( frame + 1 ))" \
    > "$PROOF_WORK/cex.log" 2>&1 || true
  output=$(sed -n 's/^Output \([0-9]*\) .*was asserted in frame.*/\1/p' "$PROOF_WORK/cex.log" | head -1)
  cycle=$(sed -n 's/^Output [0-9]* .*was asserted in frame *\([0-9]*\).*/\1/p' "$PROOF_WORK/cex.log" | head -1)
  signal=$(awk -v n="$output" '$1 == "output" && $2 == n {print $4}' "$PROOF_WORK/lemma.map")
  case "$signal" in
    proof_lemma_*) fail "FAILS: $PROOF_CHECKER bit ${signal#proof_lemma_} is set in cycle $cycle" ;;
    *) fail "FAILS: PDR found a counter-example of $frame frames, see $PROOF_WORK/abc.log" ;;
  esac
fi
if [ "$(grep -c "^Property proved" "$PROOF_WORK/abc.log")" -ne 1 ]; then
  fail "undecided: no proof in $PROOF_WORK/abc.log"
fi
echo "mutant_proof_lemma: $name: holds, proved in $seconds s"
