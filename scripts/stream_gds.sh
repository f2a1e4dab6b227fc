#!/usr/bin/env bash
# ──────────────────────────────────────────────────────────────────────
#  stream_gds.sh · srde DEF to GDS with KLayout
# ──────────────────────────────────────────────────────────────────────

# Usage: scripts/stream_gds.sh [DEF [GDS]]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
def=$(realpath -m "${1:-$root/build/srde/stages/6_final.def}")
gds=$(realpath -m "${2:-$root/build/srde/stages/6_final.gds}")
cd "$root"

top=srde
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
klayout=${KLAYOUT:-klayout}
kit=${KIT_DIR:-build/kit}

fail() {
    echo "stream_gds: FAIL, $*" >&2
    exit 1
}

# ── Inputs ────────────────────────────────────────────────────────────

command -v "$klayout" > /dev/null || fail "klayout ($klayout) is not installed"
test -s "$def" || fail "no DEF at $def"
test -s "$kit/grade.mk" || fail "no $kit/grade.mk, run make kit"

grade_value() {
    sed -n "s/^$1 *= *//p" "$kit/grade.mk"
}

# The kit ships these SRAMs as LEF and Liberty only. They stay empty cells
# in the GDS, as in the stock flow, and are black boxes to DRC and LVS.
black_boxes=${STREAM_BLACK_BOXES:-fakeram_256x64 fakeram7_64x28}

lefs=("$platform/lef/asap7_tech_1x_201209.lef")
layouts=()
for flavour in $(grade_value GRADE_FLAVOURS); do
    tag=${flavour%VT}
    lefs+=("$platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef")
    layouts+=("$platform/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done
for lef in $(grade_value GRADE_MACRO_LEFS); do
    macro=$(basename "$lef" .lef)
    lefs+=("$lef")
    if [[ -e $platform/gds/$macro.gds ]]; then
        layouts+=("$platform/gds/$macro.gds")
    elif [[ " $black_boxes " != *" $macro "* ]]; then
        fail "the kit has no layout for macro $macro"
    fi
done
for file in "${lefs[@]}" "${layouts[@]}"; do
    test -s "$file" || fail "$file is missing"
done

# ── Technology ────────────────────────────────────────────────────────

mkdir -p "$(dirname "$gds")"
work=$(mktemp -d "$(dirname "$gds")/.stream.XXXXXX")
trap 'rm -rf "$work"' EXIT

# KLayout resolves relative LEF paths of a .lyt from the DEF's folder and
# only warns when it misses them, which drops every via. The paths are
# made absolute. LEF files beside the DEF are not read, because an
# abstract of srde itself can sit there.
lef_entries=$(printf '<lef-files>%s</lef-files>' "${lefs[@]}")
sed -e "s#<lef-files>.*</lef-files>#$lef_entries<read-lef-with-def>false</read-lef-with-def>#" \
    -e "s#<base-path>.*</base-path>#<base-path>$platform/KLayout</base-path>#" \
    "$platform/KLayout/asap7.lyt" > "$work/klayout.lyt"
test "$(grep -o '<lef-files>' "$work/klayout.lyt" | wc -l)" -eq "${#lefs[@]}" ||
    fail "the LEF list did not go into $work/klayout.lyt"

# The asap7 layer map lives in the .lyt. A separate map file is passed on
# only where the platform has one.
layer_map=$(find "$platform" -maxdepth 1 -name '*.map' | head -n 1)

# ── Stream ────────────────────────────────────────────────────────────

allow_empty="^($(tr ' ' '|' <<< "$black_boxes"))\$"
GDS_ALLOW_EMPTY=$allow_empty "$klayout" -zz \
    -rd design_name="$top" \
    -rd in_def="$def" \
    -rd in_files="${layouts[*]}" \
    -rd seal_file="" \
    -rd out_file="$work/$top.gds" \
    -rd tech_file="$work/klayout.lyt" \
    -rd layer_map="$layer_map" \
    -r "$flow_home/util/def2stream.py" 2>&1 | tee "$work/stream.log" ||
    fail "def2stream.py stopped with errors on $def"

# KLayout only warns of a LEF, macro or via that it could not find, so
# every reader warning fails the stream. The DEF's 1 nm unit is a whole
# number of the reader's 0.25 nm unit, and that warning is dropped.
if grep '^Warning:' "$work/stream.log" | grep -v 'DEF UNITS does not match reader DBU'; then
    fail "KLayout did not resolve every LEF, macro or via of $def"
fi

# ── Check ─────────────────────────────────────────────────────────────

cat > "$work/check.py" << 'EOF'
import os
import re
import sys

import pya

layout = pya.Layout()
layout.read(stream)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"stream_gds: FAIL, top cells {tops}, not exactly {top}")
    sys.exit(1)

components = {}
with open(def_file) as text:
    inside = False
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                components[match[1]] = components.get(match[1], 0) + 1

placed = {}
for instance in layout.cell(top).each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()

errors = []
for master, count in sorted(components.items()):
    if placed.get(master, 0) != count:
        errors.append(f"{master}: {count} in the DEF, {placed.get(master, 0)} in the GDS")

boxes = set(black_boxes.split())
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for name in empty:
    if name not in boxes:
        errors.append(f"{name} has no layout")
for message in errors:
    print(f"stream_gds: {message}")
if errors:
    print(f"stream_gds: FAIL, cell layouts missing or miscounted ({len(errors)})")
    sys.exit(1)

instances = sum(components.values())
size = os.path.getsize(stream) / 1e6
print(f"stream_gds: {output}, top {top}, {instances} instances of {len(components)} cells "
      f"({len(empty)} empty black boxes: {' '.join(empty) or 'none'}), {size:.1f} MB")
EOF

"$klayout" -zz \
    -rd stream="$work/$top.gds" \
    -rd output="$gds" \
    -rd top="$top" \
    -rd def_file="$def" \
    -rd black_boxes="$black_boxes" \
    -r "$work/check.py" || fail "$work/$top.gds did not pass its check"

mv -f "$work/$top.gds" "$gds"
