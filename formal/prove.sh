#!/usr/bin/env bash
# ──────────────────────────────────────────────────────────────────────
#  prove.sh · QUEUE_PEAK proof on the patch and a mutant
# ──────────────────────────────────────────────────────────────────────

# Usage: formal/prove.sh WORK, from the project root.

set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"

fail() {
  echo "prove: FAIL, $*"
  exit 1
}

[ $# -eq 1 ] || fail "usage formal/prove.sh WORK"
work="$(realpath -m "$1")"
cd "$root" || fail "cannot enter $root"

# Tools
for tool in sby yosys yosys-smtbmc yices-smt2 patch python3 realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done
yosys -q -p "help read_slang" > /dev/null 2>&1 || fail "yosys has no read_slang frontend"
mkdir -p "$work" || fail "cannot create $work"

# Patched copy
eco/tree.sh eco/queue_peak.patch "$work/copy" > "$work/copy.log" 2>&1 || fail "$(tail -n 1 "$work/copy.log")"
patched="$work/copy/tree/rtl/core_stats.sv"
grep -q "fill_peak <= queue_fill;" "$patched" || fail "the patched core_stats has no fill_peak update"

# Mutant copy
# The clear is kept only where the fill does not rise, so a rise in the
# same cycle as a clear is taken instead of the 0.
eco/tree.sh eco/queue_peak.patch "$work/mutant" > "$work/mutant.log" 2>&1 || fail "$(tail -n 1 "$work/mutant.log")"
mutant="$work/mutant/tree/rtl/core_stats.sv"
sed -i '/Largest queue fill/,/^  end/s/if (rst || clear)$/if (rst || clear \&\& queue_fill <= fill_peak)/' "$mutant"
[ "$(grep -c "if (rst || clear && queue_fill <= fill_peak)" "$mutant")" -eq 1 ] ||
  fail "the update-wins edit did not match the fill_peak clear in $mutant"

# Proof runs
proofs="$work/proof"
mkdir -p "$proofs" || fail "cannot create $proofs"

# Sets code, status (first word of the SBY status file) and seconds
run_proof() {
  local name=$1
  local rtl=$2
  local start
  start=$(date +%s%N)
  QUEUE_PEAK_RTL="$rtl" timeout 600 sby -j 1 -f -d "$proofs/$name" formal/queue_peak.sby > "$proofs/$name.log" 2>&1
  code=$?
  local elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  seconds="$((elapsed / 1000)).$(( (elapsed % 1000) / 100 ))"
  status=$(awk 'NR == 1 { print $1 }' "$proofs/$name/status" 2> /dev/null)
  [ "$code" -ne 124 ] || fail "$name proof timed out after 600 s, log $proofs/$name.log"
  [ -n "$status" ] || fail "$name proof left no status (exit $code), log $proofs/$name.log"
}

run_proof patched "$patched"
if [ "$status" != PASS ] || [ "$code" -ne 0 ]; then
  fail "patched proof gave $status (exit $code), log $proofs/patched.log"
fi
grep -q "successful proof by k-induction" "$proofs/patched.log" ||
  fail "patched proof passed without a k-induction result, log $proofs/patched.log"
echo "prove: patched PASS, k-induction, $seconds s"

run_proof mutant "$mutant"
case "$status" in
  PASS)
    fail "mutant update-wins survived the proof, log $proofs/mutant.log" ;;
  FAIL) ;;
  *)
    fail "mutant proof undecided, $status (exit $code), log $proofs/mutant.log" ;;
esac
[ "$code" -eq 2 ] || fail "mutant proof gave FAIL with exit $code, log $proofs/mutant.log"

# A failure elsewhere would mean the mutant was caught for the wrong reason.
grep -q "Assert failed in core_stats: peak_checks.clear_wins" "$proofs/mutant.log" ||
  fail "mutant failed, but not on clear_wins, log $proofs/mutant.log"
echo "prove: mutant update-wins caught by clear_wins, $seconds s"
