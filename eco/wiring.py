#!/usr/bin/env python3
# ──────────────────────────────────────────────────────────────────────
#  wiring.py · nets whose wiring an ECO changed, from two DEFs
# ──────────────────────────────────────────────────────────────────────

import argparse
import re
import sys
from pathlib import Path

# A point's third value is the wire's extension at that end. Sign-off's
# frozen check does not count it, so it is left out here too.
EXTENSION = re.compile(r"\(\s*(\S+)\s+(\S+)\s+\S+\s*\)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def fail(message):
    print(f"wiring: FAIL, {message}")
    sys.exit(1)


# Each net's routing as a set of segment lines, so that the order in
# which the writer lists them does not count
def nets(path):
    routing = {}
    inside = False
    name = None
    with open(path) as definition:
        for line in definition:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                return routing
            text = line.strip()
            if text.startswith("- "):
                name = text[2:].split()[0]
                routing[name] = set()
            elif name is not None and (text.startswith("+ ROUTED") or text.startswith("NEW")):
                segment = text.removeprefix("+ ROUTED").removeprefix("NEW").rstrip(" ;")
                routing[name].add(EXTENSION.sub(r"( \1 \2 )", segment))
    fail(f"{path} has no complete NETS section")


# A writer can split a straight wire in two at a point where nothing
# connects. Sign-off compares shapes, so collinear wires that touch or
# overlap on one layer are joined before two nets are compared.
WIRE = re.compile(r"^(\S+) \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)$")


def joined(segments):
    lines = {}
    result = set()
    for segment in segments:
        match = WIRE.match(segment.strip())
        if not match:
            result.add(segment.strip())
            continue
        layer, x, y, x_end, y_end = match.groups()
        x, y = int(x), int(y)
        if x_end == "*" and y_end == "*":
            result.add(segment.strip())
        elif y_end == "*":
            lines.setdefault((layer, "H", y), []).append(tuple(sorted((x, int(x_end)))))
        else:
            lines.setdefault((layer, "V", x), []).append(tuple(sorted((y, int(y_end)))))
    for (layer, direction, fixed), spans in lines.items():
        spans.sort()
        merged = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], high)
            else:
                merged.append([low, high])
        for low, high in merged:
            result.add((layer, direction, fixed, low, high))
    return result


def distance_units(path):
    with open(path) as definition:
        for line in definition:
            if line.startswith("UNITS DISTANCE MICRONS"):
                return int(line.split()[3])
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} gives no UNITS DISTANCE MICRONS")


# Bounding box of each segment line, in database units
def boxes(segments):
    result = []
    for segment in segments:
        xs, ys = [], []
        for x, y in POINT.findall(segment):
            xs.append(xs[-1] if x == "*" else int(x))
            ys.append(ys[-1] if y == "*" else int(y))
        if xs:
            result.append((min(xs), min(ys), max(xs), max(ys)))
    return result


def gap(first, second):
    return (max(0, max(first[0], second[0]) - min(first[2], second[2]))
            + max(0, max(first[1], second[1]) - min(first[3], second[3])))


def main():
    parser = argparse.ArgumentParser(description="Nets whose wiring differs between two DEFs.")
    parser.add_argument("start", type=Path)
    parser.add_argument("final", type=Path)
    parser.add_argument("--listed", type=Path, nargs="*", default=[],
                        help="the ECO's own net lists, to count the nets it did not list")
    parser.add_argument("--near", type=float, default=2.0,
                        help="um from the change's wiring within which an unlisted net may change")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    start = nets(args.start)
    final = nets(args.final)
    changed = sorted(name for name in start.keys() | final.keys()
                     if start.get(name) != final.get(name)
                     and joined(start.get(name, set())) != joined(final.get(name, set())))
    listed = set()
    for path in args.listed:
        listed |= {line.strip() for line in path.read_text().splitlines() if line.strip()}
    own = [name for name in changed if name in listed or "eco_qp" in name]
    region = [box for name in own for box in boxes(final.get(name, set()))]
    if not region:
        fail("the ECO's own nets have no wiring in the final DEF")

    # The router may lay again an old net next to the change. Such a net
    # joins the change only when every wire it gained or lost lies within
    # --near of the change's own wiring; any other changed net is left
    # out, so that the frozen check fails on it.
    units = distance_units(args.final)
    limit = args.near * units
    beside, away = [], []
    for name in changed:
        if name in own:
            continue
        moved = boxes(start.get(name, set()) ^ final.get(name, set()))
        reach = max(min(gap(box, other) for other in region) for box in moved) if moved else 0
        (beside if reach <= limit else away).append((name, reach / units))

    claimed = sorted(own + [name for name, _ in beside])
    args.out.write_text("".join(f"{name}\n" for name in claimed))
    print(f"wiring: {len(changed)} nets changed, {len(beside) + len(away)} of them not in the ECO's lists, "
          f"{len(away)} farther than {args.near} um from the change")
    for name, reach in beside:
        print(f"wiring: laid again beside the change: {name} ({reach:.3f} um)")
    for name, reach in away:
        print(f"wiring: changed away from the change, not listed: {name} ({reach:.3f} um)")


if __name__ == "__main__":
    main()
