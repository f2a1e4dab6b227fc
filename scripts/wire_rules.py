#!/usr/bin/env python3
# ──────────────────────────────────────────────────────────────────────
#  wire_rules.py · bends and gaps at short edges, over the whole die
# ──────────────────────────────────────────────────────────────────────
"""Measure, on the whole GDS, the wire rules that sign-off's DRC leaves
unjudged:

- bends (M4-M7, rule AUX.3 of each layer: the layer may not bend): every
  merged shape that is not a rectangle. Sign-off's deck codes this rule,
  but reads only some windows of a die this size.
- gaps at short edges on M2 and M3 (rules S.1 to S.5 of the M1-M3 table,
  which apply to M2 and M3 too): side to side 18 nm when both edges are
  over 36 nm; tip to side 25 nm when one edge is at most 36 nm and the
  other over; tip to tip 27 nm when both edges are 24 to 36 nm; 31 nm
  when either is under 24 nm. The flow's deck drops each marker of these
  rules that touches an edge of another length class, and a marker
  between two wires touches the wires' ends: on small test layouts it
  reported none of side gaps of 10 nm and tip gaps of 20 to 28 nm.
- tip-to-tip gaps on M4-M7 (rules S.2 to S.4 of each layer): 40 nm
  between the ends of two wires on one track or on adjacent tracks.
  Sign-off does not judge the adjacent-track rules (stock blocks break
  them too), and reads only some windows.

Gaps are measured between edges that face each other and overlap in
projection, as the rules' tables measure them; a tip on an adjacent
track counts when the two ends lie within one track pitch of each other
across the track. The parallel run length rule (S.5 of M4-M7) and the
corner-to-corner rule (S.6 of M1-M3) are not measured here. M1 is not
measured: its shapes are the kit's cell layouts and pins.

Reads the stream's metal on datatype 0, as the deck does. Prints one
line for each layer and rule, with the count, the smallest gap and the
first places, and exits 1 if any rule has a miss, 2 if the file can't be
read.
"""

import argparse
import sys

try:
    import klayout.db as db
except ImportError:  # the check can't run: that is a failure, not a pass
    print("wire_rules: FAIL, the klayout Python module is not available")
    sys.exit(2)

# GDS layer numbers of the platform's stream, as the flow's deck reads them.
LAYERS = {"M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}

# Preferred direction and track pitch (nm) of M4-M7, from the technology
# LEF; width and pitch of the M1-M3 rules in nm.
TRACKS = {"M4": ("H", 48), "M5": ("V", 48), "M6": ("H", 64), "M7": ("V", 64)}
TIP_TO_TIP_UPPER = 40

# M1-M3 table: (rule, first class, second class, minimum gap in nm).
# Classes by edge length: short < 24, mid 24..36, long > 36.
LOWER_RULES = [
    ("S.1", "long", "long", 18),
    ("S.2", "tip", "long", 25),
    ("S.3", "mid", "mid", 27),
    ("S.4", "short", "short", 31),
    ("S.5", "short", "mid", 31),
]

SHOWN = 5


def merged_layer(layout, top, number):
    index = layout.find_layer(number, 0)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merged_semantics = True
    return region.merged()


def places(items, dbu, limit=SHOWN):
    out = []
    for box in items[:limit]:
        centre = box.center()
        out.append("(%.3f, %.3f)" % (centre.x * dbu, centre.y * dbu))
    return "; ".join(out)


def bends(region):
    """Concave corners of every merged shape that is not a rectangle."""
    found = []
    for polygon in region.each():
        if polygon.is_box():
            continue
        points = list(polygon.each_point_hull())
        count = len(points)
        for i in range(count):
            a, b, c = points[i - 1], points[i], points[(i + 1) % count]
            # KLayout hulls run clockwise: a left turn is a concave corner.
            cross = (b.x - a.x) * (c.y - b.y) - (b.y - a.y) * (c.x - b.x)
            if cross > 0:
                found.append(db.Box(b.x, b.y, b.x, b.y))
    return found


def pair_gap(pair):
    return pair.distance()


def lower_gaps(region, nm):
    edges = region.edges()
    lengths = {
        "short": edges.with_length(0, round(24 * nm), False),
        "mid": edges.with_length(round(24 * nm), round(37 * nm), False),
        "long": edges.with_length(round(37 * nm), None, False),
    }
    lengths["tip"] = lengths["short"] + lengths["mid"]
    results = []
    for rule, first, second, gap in LOWER_RULES:
        limit = round(gap * nm)
        if first == second:
            pairs = lengths[first].space_check(limit, False, db.Metrics.Projection)
        else:
            pairs = lengths[first].separation_check(lengths[second], limit, False, db.Metrics.Projection)
        results.append((rule, gap, list(pairs.each())))
    return results


def upper_tips(region, direction, pitch, nm):
    """Facing wire ends on one track (S.2) and on adjacent tracks (S.3/S.4)."""
    edges = region.edges()
    # Wire ends are the edges across the preferred direction.
    tips = edges.with_angle(90, False) if direction == "H" else edges.with_angle(0, False)
    widened = db.Edges()
    for edge in tips.each():
        widened.insert(edge.extended(round(pitch * nm)))
    limit = round(TIP_TO_TIP_UPPER * nm)
    same, adjacent = [], []
    for pair in widened.space_check(limit, False, db.Metrics.Projection).each():
        a, b = pair.first, pair.second
        if direction == "H":
            lo_a, hi_a = sorted((a.p1.y, a.p2.y))
            lo_b, hi_b = sorted((b.p1.y, b.p2.y))
        else:
            lo_a, hi_a = sorted((a.p1.x, a.p2.x))
            lo_b, hi_b = sorted((b.p1.x, b.p2.x))
        # Undo the widening to compare the true ends across the track.
        grow = round(pitch * nm)
        lo_a, hi_a, lo_b, hi_b = lo_a + grow, hi_a - grow, lo_b + grow, hi_b - grow
        overlap = min(hi_a, hi_b) - max(lo_a, lo_b)
        if overlap > 0:
            same.append(pair)
        elif -overlap < round(pitch * nm):
            adjacent.append(pair)
    return [("S.2", TIP_TO_TIP_UPPER, same), ("S.3/S.4", TIP_TO_TIP_UPPER, adjacent)]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("--out", help="also write the report here")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # noqa: BLE001 - any read failure fails the check
        print(f"wire_rules: FAIL, cannot read {args.gds}: {error}")
        return 2
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"wire_rules: FAIL, {args.gds} has {len(tops)} top cells")
        return 2
    top = tops[0]
    dbu = layout.dbu
    nm = 0.001 / dbu

    lines, misses = [], 0

    def line(layer, rule, limit, items, boxes):
        nonlocal misses
        if items:
            misses += len(items)
            smallest = ""
            if limit is not None:
                smallest = ", smallest gap %.0f nm (rule %d nm)" % (min(pair_gap(p) for p in items) / nm, limit)
            lines.append(f"{layer}.{rule}: {len(items)} MISS{smallest}; at {places(boxes, dbu)}")
        else:
            lines.append(f"{layer}.{rule}: 0")

    for layer, number in LAYERS.items():
        region = merged_layer(layout, top, number)
        if region.is_empty():
            print(f"wire_rules: FAIL, {layer} (layer {number}/0) holds no shape")
            return 2
        if layer in ("M2", "M3"):
            for rule, gap, pairs in lower_gaps(region, nm):
                boxes = [p.bbox() for p in pairs]
                line(layer, rule, gap, pairs, boxes)
        else:
            found = bends(region)
            line(layer, "AUX.3 bends", None, found, found)
            direction, pitch = TRACKS[layer]
            for rule, gap, pairs in upper_tips(region, direction, pitch, nm):
                line(layer, rule, gap, pairs, [p.bbox() for p in pairs])

    verdict = "PASS" if misses == 0 else f"FAIL, {misses} misses"
    report = "\n".join(lines + [f"wire_rules: {verdict} ({args.gds}, whole die)"])
    print(report)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(report + "\n")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
