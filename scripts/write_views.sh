#!/usr/bin/env bash
# ──────────────────────────────────────────────────────────────────────
#  write_views.sh · srde hand-off views at every corner
# ──────────────────────────────────────────────────────────────────────

# Usage: [VIEW_DB=...] [VIEW_DEF=...] [VIEW_GDS=...] [VIEW_OUT=...]
#        [VIEW_SPEF=...] scripts/write_views.sh, from the project root.

set -euo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export VIEW_DB=${VIEW_DB:-build/srde/stages/6_final.odb}
export VIEW_OUT=${VIEW_OUT:-build/srde/views}
def=${VIEW_DEF:-${VIEW_DB%.odb}.def}
gds=${VIEW_GDS:-${VIEW_DB%.odb}.gds}
logs=${VIEW_LOGS:-build/srde/logs}
threads=${NUM_CORES:-8}
openroad=${OPENROAD:-openroad}

fail() {
    echo "write_views: FAIL, $*" >&2
    exit 1
}

views=(srde_slow.lib srde_fast.lib srde_typical.lib srde.lef srde.v srde.gds)
for corner in slow fast typical; do
    views+=("srde_$corner.spef")
    for mode in func scan_shift; do
        views+=("srde_${mode}_${corner}.sdc")
    done
done

# ── Inputs ────────────────────────────────────────────────────────────

test -s "$VIEW_DB" || fail "no database at $VIEW_DB"
test -s "$def" || fail "no DEF at $def"
[[ $VIEW_DB -nt $def ]] && fail "$def is older than $VIEW_DB"

mkdir -p "$VIEW_OUT" "$logs"
for view in "${views[@]}"; do
    rm -f "$VIEW_OUT/$view"
done
rm -f "$gds"

# ── Timing views ──────────────────────────────────────────────────────

# One session a corner, each extracting its own SPEF (the kit's extraction
# rules hold one set, so the three carry the same values). A given
# VIEW_SPEF is read at every corner instead and copied to each corner's
# name.
given_spef=${VIEW_SPEF:-}
for corner in slow fast typical; do
    start=$(date +%s)
    VIEW_CORNER=$corner VIEW_SPEF=$given_spef "$openroad" -exit -no_init -threads "$threads" \
        -log "$logs/views_$corner.log" flow/views.tcl > /dev/null ||
        fail "flow/views.tcl stopped at the $corner corner, see $logs/views_$corner.log"
    echo "write_views: $corner corner, $(( $(date +%s) - start )) s"
done
for corner in slow fast typical; do
    start=$(date +%s)
    VIEW_CORNER=$corner VIEW_MODE=scan_shift VIEW_SPEF=${given_spef:-$VIEW_OUT/srde_$corner.spef} \
        "$openroad" -exit -no_init -threads "$threads" \
        -log "$logs/views_scan_shift_$corner.log" flow/views.tcl > /dev/null ||
        fail "flow/views.tcl stopped in scan shift at the $corner corner, see $logs/views_scan_shift_$corner.log"
    echo "write_views: $corner corner, scan shift constraints, $(( $(date +%s) - start )) s"
done

# ── Layout ────────────────────────────────────────────────────────────

# Sign-off reads the GDS beside the database, and the hand-off takes a copy.
start=$(date +%s)
scripts/stream_gds.sh "$def" "$gds" > "$logs/stream_gds.log" 2>&1 ||
    fail "scripts/stream_gds.sh failed, see $logs/stream_gds.log"
cp "$gds" "$VIEW_OUT/srde.gds"
tail -n 1 "$logs/stream_gds.log"
echo "write_views: GDS, $(( $(date +%s) - start )) s"

# ── Check ─────────────────────────────────────────────────────────────

for view in "${views[@]}"; do
    test -s "$VIEW_OUT/$view" || fail "$VIEW_OUT/$view is missing or empty"
done
# Each view must hold the block and nothing else at its top.
for corner in slow fast typical; do
    grep -q "library (srde_$corner)" "$VIEW_OUT/srde_$corner.lib" ||
        fail "$VIEW_OUT/srde_$corner.lib holds no library srde_$corner"
    cells=$(grep -cE '^ *cell *\(' "$VIEW_OUT/srde_$corner.lib" || true)
    grep -qE '^ *cell *\("?srde"?\)' "$VIEW_OUT/srde_$corner.lib" && [[ $cells == 1 ]] ||
        fail "$VIEW_OUT/srde_$corner.lib holds $cells cells, not the one cell srde"
    for mode in func scan_shift; do
        grep -qx "current_design srde" "$VIEW_OUT/srde_${mode}_$corner.sdc" ||
            fail "$VIEW_OUT/srde_${mode}_$corner.sdc is not written for srde"
        grep -q "^create_clock" "$VIEW_OUT/srde_${mode}_$corner.sdc" ||
            fail "$VIEW_OUT/srde_${mode}_$corner.sdc defines no clock"
    done
done
[[ $(grep -c '^MACRO ' "$VIEW_OUT/srde.lef") == 1 ]] && grep -qx "MACRO srde" "$VIEW_OUT/srde.lef" ||
    fail "$VIEW_OUT/srde.lef does not hold the one macro srde"
grep -qE '^module srde ' "$VIEW_OUT/srde.v" || fail "$VIEW_OUT/srde.v holds no module srde"
[[ $(grep -c '^module ' "$VIEW_OUT/srde.v") == 1 ]] || fail "$VIEW_OUT/srde.v holds more than the module srde"
for corner in slow fast typical; do
    grep -qx '\*DESIGN "srde"' "$VIEW_OUT/srde_$corner.spef" || fail "$VIEW_OUT/srde_$corner.spef is not extracted from srde"
done
top=$("${PYTHON_EXE:-python3}" -c 'import sys, klayout.db as db; l = db.Layout(); l.read(sys.argv[1]); print(" ".join(c.name for c in l.top_cells()))' "$VIEW_OUT/srde.gds") ||
    fail "$VIEW_OUT/srde.gds could not be read"
[[ $top == srde ]] || fail "$VIEW_OUT/srde.gds has top cells '$top', not srde"

# The abstract's pins against the netlist's ports and the pin table of
# the integration notes.
"${PYTHON:-python3}" scripts/check_pins.py --lef "$VIEW_OUT/srde.lef" --netlist "$VIEW_OUT/srde.v" ||
    fail "the abstract's pins disagree with the netlist or the pin table"
for view in "${views[@]}"; do
    printf 'write_views: %-24s %12d bytes\n' "$view" "$(stat -c %s "$VIEW_OUT/$view")"
done
