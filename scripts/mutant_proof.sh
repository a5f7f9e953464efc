#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 2 ] || [ $# -gt 3 ]; then
  echo "usage: scripts/mutant_proof.sh NAME PATCH [FLOPS_THAT_MAY_DIFFER]" >&2
  exit 2
fi
name=$1
patch=$(realpath "$2")
export PROOF_DIFFER=-
if [ $# -eq 3 ]; then
  PROOF_DIFFER=$(realpath "$3")
fi
export PROOF_ASSUME=${PROOF_ASSUME:-}
export PROOF_ASSUME_FILE=${PROOF_ASSUME_FILE:-}
if [ -n "$PROOF_ASSUME" ]; then
  PROOF_ASSUME_FILE=$(realpath "$PROOF_ASSUME_FILE")
fi
cd "$(dirname "$0")/.."
export PROOF_WORK=build/mutant_proofs/$name
export PROOF_TAG_MEMORY=${PROOF_TAG_MEMORY:-0}
limit=${PROOF_SECONDS:-3600}

fail() {
  echo "mutant_proof: $name: $1" >&2
  exit 1
}

# GOLD AND GATE SOURCES
rm -rf "$PROOF_WORK"
mkdir -p "$PROOF_WORK/gold" "$PROOF_WORK/gate"
cp -r rtl "$PROOF_WORK/gold/"
cp -r rtl "$PROOF_WORK/gate/"
patch -s -F 0 -d "$PROOF_WORK/gate" -p1 --no-backup-if-mismatch < "$patch" || fail "$patch does not apply"
if diff -rq "$PROOF_WORK/gold/rtl" "$PROOF_WORK/gate/rtl" > /dev/null; then
  fail "$patch changes nothing"
fi

# MITER
start=$(date +%s)
yosys -q -l "$PROOF_WORK/yosys.log" -c scripts/mutant_proof.tcl > /dev/null 2>&1 || fail "yosys stopped, see $PROOF_WORK/yosys.log"
grep -h "^mutant_proof_" "$PROOF_WORK/yosys.log" | sed "s/^/mutant_proof: $name: /"
echo "mutant_proof: $name: miter built in $(( $(date +%s) - start )) s"

# PROOF
# Flops with the same driver merge, the compare outputs are ORed, and PDR either proves the OR always 0
# from the all-zero start or finds an input sequence that sets it.
start=$(date +%s)
status=0
timeout "$limit" yosys-abc -c "read_aiger $PROOF_WORK/miter.aig; print_stats; &get; &scl; &put; orpos; print_stats; pdr -T $limit" \
  > "$PROOF_WORK/abc.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
echo "abc exit $status after $seconds s" >> "$PROOF_WORK/abc.log"
grep -E "i/o =|Property|was asserted in frame|Reached|timeout" "$PROOF_WORK/abc.log" | sed "s/^/mutant_proof: $name: /" || true

if [ "$status" -eq 124 ]; then
  fail "undecided: ABC ran out of its $limit s"
fi
if [ "$status" -ne 0 ]; then
  fail "ABC stopped with exit $status, see $PROOF_WORK/abc.log"
fi

# COUNTER-EXAMPLE
# A bounded run to the same frame names the first compare output that is set.
frame=$(sed -n 's/.*was asserted in frame \([0-9]*\).*/\1/p' "$PROOF_WORK/abc.log" | head -1)
if [ -n "$frame" ]; then
  timeout "$limit" yosys-abc -c "read_aiger $PROOF_WORK/miter.aig; &get; &scl; &put; bmc3 -F $(( frame + 1 ))" \
    > "$PROOF_WORK/cex.log" 2>&1 || true
  output=$(sed -n 's/^Output \([0-9]*\) .*was asserted in frame.*/\1/p' "$PROOF_WORK/cex.log" | head -1)
  cycle=$(sed -n 's/^Output [0-9]* .*was asserted in frame *\([0-9]*\).*/\1/p' "$PROOF_WORK/cex.log" | head -1)
  signal=$(awk -v n="$output" '$1 == "output" && $2 == n {print $4}' "$PROOF_WORK/miter.map")
  case "$signal" in
    proof_port.*) fail "NOT equivalent: output ${signal#proof_port.} differs from gold in cycle $cycle" ;;
    proof_flop.*) fail "not proved: flop ${signal#proof_flop.} differs from gold in cycle $cycle" ;;
    *) fail "not proved: PDR found a counter-example of $frame frames, see $PROOF_WORK/abc.log" ;;
  esac
fi
if [ "$(grep -c "^Property proved" "$PROOF_WORK/abc.log")" -ne 1 ]; then
  fail "undecided: no proof in $PROOF_WORK/abc.log"
fi
echo "mutant_proof: $name: equivalent, proved in $seconds s"
