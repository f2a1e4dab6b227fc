#!/usr/bin/env bash
# ──────────────────────────────────────────────────────────────────────
#  reset_x_check.sh · Icarus four-state check of outputs after reset
# ──────────────────────────────────────────────────────────────────────

set -uo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
work="${1:-$root/build/reset_x}"
design="${2:-design.json}"
bench="${3:-tests/reset_x_tb.sv}"

fail() {
  echo "reset_x_check: FAIL, $*"
  exit 1
}

# Tools
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found on PATH"
done

# Sources
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/$design")
[ "${#rtl[@]}" -gt 0 ] || fail "$design lists no RTL files"

sources=()
for file in "${rtl[@]}" models/fakeram_256x64.sv models/fakeram7_64x28.sv "$bench"; do
  [ -f "$root/$file" ] || fail "missing source $file"
  sources+=("$root/$file")
done

# Compile
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work/reset_x.vvp"

if ! iverilog -g2012 -o "$work/reset_x.vvp" -s reset_x_tb "${sources[@]}" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects in always_\* processes" "$work/compile.log"
  fail "compile error, log $work/compile.log"
fi
[ -f "$work/reset_x.vvp" ] || fail "iverilog wrote no image"

# Simulate
status=0
timeout 300 vvp -n "$work/reset_x.vvp" > "$work/sim.log" 2>&1 || status=$?
grep "^reset_x_tb:" "$work/sim.log"

# The verdict needs a clean exit and the bench's own pass line, so a crash or timeout is never a pass.
if [ "$status" -ne 0 ] || ! grep -q "^reset_x_tb: PASS" "$work/sim.log"; then
  fail "X or Z on a control output or simulation error (exit $status), log $work/sim.log"
fi

echo "reset_x_check: PASS, no control output unknown after reset"
