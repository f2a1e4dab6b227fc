#!/usr/bin/env bash
# ──────────────────────────────────────────────────────────────────────
#  tree.sh · patched copy of the frozen design for an ECO
# ──────────────────────────────────────────────────────────────────────

# Usage: eco/tree.sh PATCH OUT, from the project root. OUT/tree receives
# the frozen RTL, testbench, tests and model with PATCH applied, and
# OUT/design.json names the copy's files from the project root.

set -euo pipefail
cd "$(dirname "$0")/.."

patch_file=$1
out=$2

fail() {
    echo "tree: FAIL, $*" >&2
    exit 1
}

test -s "$patch_file" || fail "no patch at $patch_file"
rm -rf "$out/tree"
mkdir -p "$out/tree"
cp -r rtl tb tests model models design.json "$out/tree/"
rm -rf "$out/tree/model/tests/__pycache__" "$out/tree/model/srde_model/__pycache__"

patch --batch --quiet -p1 -d "$out/tree" < "$patch_file" || fail "$patch_file does not apply to the frozen design"
leftovers=$(find "$out/tree" -name '*.rej' -o -name '*.orig')
[[ -z $leftovers ]] || fail "$patch_file left $leftovers"

# The bench reads its vectors from the project root, so the data folders
# stay where they are. Everything else is taken from the copy.
"${PYTHON:-python3}" - "$out" <<'EOF'
import json, sys
out = sys.argv[1]
design = json.load(open(f"{out}/tree/design.json"))
prefix = f"{out}/tree/"
design["files"] = [prefix + name for name in design["files"]]
design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
design["model"] = prefix + design["model"]
json.dump(design, open(f"{out}/design.json", "w"), indent=2)
open(f"{out}/design.json", "a").write("\n")
EOF
echo "tree: $patch_file applied to a copy in $out/tree"
