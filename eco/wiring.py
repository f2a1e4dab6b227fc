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


def main():
    parser = argparse.ArgumentParser(description="Nets whose wiring differs between two DEFs.")
    parser.add_argument("start", type=Path)
    parser.add_argument("final", type=Path)
    parser.add_argument("--listed", type=Path, nargs="*", default=[],
                        help="the ECO's own net lists, to count the nets it did not list")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    start = nets(args.start)
    final = nets(args.final)
    changed = sorted(name for name in start.keys() | final.keys()
                     if start.get(name) != final.get(name) and start.get(name, set()) | final.get(name, set()))
    listed = set()
    for path in args.listed:
        listed |= {line.strip() for line in path.read_text().splitlines() if line.strip()}
    beside = [name for name in changed if name not in listed and "eco_qp" not in name]
    args.out.write_text("".join(f"{name}\n" for name in changed))
    print(f"wiring: {len(changed)} nets changed, {len(beside)} of them not in the ECO's lists")
    for name in beside:
        print(f"wiring: laid again beside the change: {name}")


if __name__ == "__main__":
    main()
