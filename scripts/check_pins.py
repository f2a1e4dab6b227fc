#!/usr/bin/env python3
# ──────────────────────────────────────────────────────────────────────
#  check_pins.py · abstract pins against the netlist and the pin table
# ──────────────────────────────────────────────────────────────────────

"""Compares the pins of the block's LEF abstract with the ports of its
netlist and with the pin table of the integration notes.

    check_pins.py [--lef L] [--netlist V] [--table T]
    check_pins.py --write [--lef L] [--table T] [--run NAME]

Every signal pin of the abstract must be a port of the netlist and the
reverse, and each must stand in the table on the same edge, at the same
place in the edge's order, on the same layer and at the same position.
The supply pins VDD and VSS must be on M8 or M9. With --write the table
is generated from the abstract instead, for the integration notes to
include; the table file says so in its first lines.
"""

import argparse
import csv
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_LEF = ROOT / "build/srde/views/srde.lef"
DEFAULT_NETLIST = ROOT / "build/srde/views/srde.v"
DEFAULT_TABLE = ROOT / "doc/pin_table.inc"
CELL = "srde"
SUPPLY_LAYERS = ("M8", "M9")
EDGE_ORDER = ("west", "north", "east", "south")
# Positions in the table are rounded to the nanometre.
TOLERANCE_UM = 0.0015


class PinError(Exception):
    pass


# ── Clocks ───────────────────────────────────────────────────────────

def clock_of(pin):
    """The clock that times a port, as the constraints give it."""
    base = pin.split("[")[0]
    if base in ("clk", "aclk"):
        return "clock pin"
    if base in ("test_mode", "scan_en"):
        return "static in each mode"
    if base == "rst_n":
        return "core_clk, asynchronous"
    if base == "aresetn":
        return "axi_clk, asynchronous"
    if base in ("scan_in", "scan_out"):
        index = int(pin.split("[")[1].rstrip("]")) if "[" in pin else 0
        return "axi_clk in shift" if index == 7 else "core_clk in shift"
    if base.startswith(("snap_", "res_")):
        return "core_clk"
    if base.startswith("axi_"):
        return "axi_clk"
    raise PinError(f"no clock rule for port {pin}")


# ── Abstract ─────────────────────────────────────────────────────────

def parse_lef(path, cell=CELL):
    """Size and pins of one macro: name -> direction, use, layer, box."""
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(cell)}\s*$(.*?)^END {re.escape(cell)}\s*$", text, re.M | re.S)
    if macro is None:
        raise PinError(f"{path} holds no MACRO {cell}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size is None:
        raise PinError(f"{path}: MACRO {cell} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if layer is None:
                    raise PinError(f"{path}: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        if not shapes:
            raise PinError(f"{path}: pin {name} has no shape")
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    if not pins:
        raise PinError(f"{path}: MACRO {cell} has no pin")
    return (width, height), pins


def edge_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if abs(x0) < 1e-6:
        return "west"
    if abs(x1 - width) < 1e-6:
        return "east"
    if abs(y1 - height) < 1e-6:
        return "north"
    if abs(y0) < 1e-6:
        return "south"
    return "inside"


def lef_rows(size, pins):
    """Signal pins by edge and order: south to north on the west and east
    edges, west to east on the north and south edges."""
    rows = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            raise PinError(f"signal pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        rows.append({
            "pin": name,
            "direction": pin["direction"].lower(),
            "edge": edge_of(box, size),
            "layer": layer,
            "x": round((box[0] + box[2]) / 2, 3),
            "y": round((box[1] + box[3]) / 2, 3),
        })
    for row in rows:
        if row["edge"] == "inside":
            raise PinError(f"signal pin {row['pin']} does not touch an edge of the {size[0]} x {size[1]} um outline")
    ordered = []
    for edge in EDGE_ORDER:
        along = "y" if edge in ("west", "east") else "x"
        members = sorted((row for row in rows if row["edge"] == edge), key=lambda row: (row[along], row["pin"]))
        for index, row in enumerate(members, 1):
            row["order"] = index
            row["clock"] = clock_of(row["pin"])
            ordered.append(row)
    return ordered


# ── Netlist ──────────────────────────────────────────────────────────

def netlist_ports(path, cell=CELL):
    """Port bits of one module: name -> direction."""
    text = Path(path).read_text()
    module = re.search(rf"^\s*module\s+{re.escape(cell)}\s*\((.*?)\);(.*?)^\s*endmodule", text, re.M | re.S)
    if module is None:
        raise PinError(f"{path} holds no module {cell}")
    listed = [name.strip().lstrip("\\") for name in module.group(1).split(",") if name.strip()]
    ports = {}
    declared = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(2), re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            declared.add(name)
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    missing = [name for name in listed if name not in declared]
    if missing:
        raise PinError(f"{path}: ports listed without a declaration: {', '.join(missing[:5])}")
    return ports


# ── Table ────────────────────────────────────────────────────────────

COLUMNS = ("Edge", "Order", "Pin", "Direction", "Layer", "x (um)", "y (um)", "Clock")


def write_table(rows, path, run):
    lines = [
        ".. Generated by scripts/check_pins.py --write from the LEF abstract",
        f".. of run {run}. Do not edit: write it again from a new abstract.",
        "",
        ".. csv-table::",
        "   :header: " + ", ".join(f'"{column}"' for column in COLUMNS),
        "   :widths: 8 6 22 8 6 10 10 30",
        "",
    ]
    for row in rows:
        cells = (row["edge"], str(row["order"]), f"``{row['pin']}``", row["direction"], row["layer"],
                 f"{row['x']:.3f}", f"{row['y']:.3f}", row["clock"])
        lines.append("   " + ", ".join(f'"{cell}"' for cell in cells))
    Path(path).write_text("\n".join(lines) + "\n")


def read_table(path):
    text = Path(path).read_text()
    header = re.search(r"^   :header: (.*)$", text, re.M)
    if header is None:
        raise PinError(f"{path} holds no csv-table header")
    columns = next(csv.reader([header.group(1)], skipinitialspace=True))
    if tuple(columns) != COLUMNS:
        raise PinError(f"{path}: table columns {columns}, expected {list(COLUMNS)}")
    rows = []
    for number, line in enumerate(text.splitlines(), 1):
        if not line.startswith('   "'):
            continue
        cells = next(csv.reader([line.strip()], skipinitialspace=True))
        if len(cells) != len(COLUMNS):
            raise PinError(f"{path}: line {number} has {len(cells)} cells, {len(COLUMNS)} expected: {cells}")
        try:
            rows.append({
                "edge": cells[0], "order": int(cells[1]), "pin": cells[2].strip("`"),
                "direction": cells[3], "layer": cells[4], "x": float(cells[5]), "y": float(cells[6]),
                "clock": cells[7],
            })
        except ValueError as error:
            raise PinError(f"{path}: line {number} does not parse: {error}") from None
    if not rows:
        raise PinError(f"{path} holds no table rows")
    return rows


# ── Check ────────────────────────────────────────────────────────────

def compare(size, pins, ports, table):
    """Differences between abstract, netlist and table, as text lines."""
    problems = []
    lef = {row["pin"]: row for row in lef_rows(size, pins)}
    for name in sorted(set(ports) - set(lef)):
        problems.append(f"port {name} of the netlist has no pin in the abstract")
    for name in sorted(set(lef) - set(ports)):
        problems.append(f"pin {name} of the abstract is no port of the netlist")
    for name in sorted(set(lef) & set(ports)):
        if lef[name]["direction"] != ports[name]:
            problems.append(f"pin {name} is {lef[name]['direction']} in the abstract, {ports[name]} in the netlist")
    listed = {}
    for row in table:
        if row["pin"] in listed:
            problems.append(f"pin {row['pin']} stands twice in the table")
        listed[row["pin"]] = row
    for name in sorted(set(lef) - set(listed)):
        problems.append(f"pin {name} of the abstract is missing from the table")
    for name in sorted(set(listed) - set(lef)):
        problems.append(f"pin {name} of the table is not in the abstract")
    for name in sorted(set(lef) & set(listed)):
        have, want = lef[name], listed[name]
        for key in ("edge", "order", "direction", "layer", "clock"):
            if have[key] != want[key]:
                problems.append(f"pin {name}: {key} is {have[key]} in the abstract, {want[key]} in the table")
        for key in ("x", "y"):
            if abs(have[key] - want[key]) > TOLERANCE_UM:
                problems.append(f"pin {name}: {key} is {have[key]:.3f} um in the abstract, {want[key]:.3f} in the table")
    for supply in ("VDD", "VSS"):
        if supply not in pins:
            problems.append(f"supply pin {supply} is missing from the abstract")
            continue
        layers = sorted({layer for layer, _ in pins[supply]["shapes"]})
        wrong = [layer for layer in layers if layer not in SUPPLY_LAYERS]
        if wrong:
            problems.append(f"supply pin {supply} has shapes on {', '.join(wrong)}, only M8 and M9 expected")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", default=str(DEFAULT_LEF))
    parser.add_argument("--netlist", default=str(DEFAULT_NETLIST))
    parser.add_argument("--table", default=str(DEFAULT_TABLE))
    parser.add_argument("--write", action="store_true", help="write the table from the abstract")
    parser.add_argument("--run", default="", help="run named in the written table")
    args = parser.parse_args()
    try:
        for path in (args.lef, args.table) if not args.write else (args.lef,):
            if not Path(path).is_file():
                raise PinError(f"{path} is missing")
        size, pins = parse_lef(args.lef)
        if args.write:
            if not args.run:
                raise PinError("--write needs --run, the run whose abstract the table comes from")
            rows = lef_rows(size, pins)
            write_table(rows, args.table, args.run)
            print(f"check_pins: wrote {len(rows)} pins to {args.table}")
            return 0
        if not Path(args.netlist).is_file():
            raise PinError(f"{args.netlist} is missing")
        ports = netlist_ports(args.netlist)
        table = read_table(args.table)
        problems = compare(size, pins, ports, table)
    except PinError as error:
        print(f"check_pins: FAIL, {error}")
        return 1
    for line in problems[:40]:
        print(f"check_pins: {line}")
    if len(problems) > 40:
        print(f"check_pins: ... and {len(problems) - 40} more")
    if problems:
        print(f"check_pins: FAIL, {len(problems)} differences")
        return 1
    print(f"check_pins: PASS, {len(table)} signal pins agree in abstract, netlist and table; VDD and VSS on M8-M9")
    return 0


if __name__ == "__main__":
    sys.exit(main())
