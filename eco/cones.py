#!/usr/bin/env python3
# ──────────────────────────────────────────────────────────────────────
#  cones.py · fan-in cones of ECO registers from a new netlist
# ──────────────────────────────────────────────────────────────────────

import argparse
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeram)")
BUFFER = re.compile(r"^(BUF|HB)")


def fail(message):
    print(f"cones: FAIL, {message}")
    sys.exit(1)


def database_name(name):
    # The database keeps an escaped identifier's brackets escaped, so that
    # they are not read as a bus index.
    path, _, leaf = name.rpartition("/")
    leaf = leaf.replace("[", "\\[").replace("]", "\\]")
    return f"{path}/{leaf}" if path else leaf


# Module bodies of a hierarchical netlist, without source attributes
def module_bodies(path):
    text = open(path).read()
    bodies = {}
    for match in re.finditer(r"^module (\S+)\s*\(.*?^endmodule", text, re.M | re.S):
        bodies[match.group(1)] = re.sub(r"\(\* src = .*?\*\)\n", "", match.group(0))
    return bodies


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of the new and changed registers.")
    parser.add_argument("netlist", help="flattened netlist as Yosys JSON")
    parser.add_argument("--register", action="append", required=True, metavar="REGEX",
                        help="registers whose cones are taken, by netlist name")
    parser.add_argument("--unit", action="append", required=True, metavar="NAME",
                        help="instance of a changed module, whose gates are copied; top-level gates always are")
    parser.add_argument("--frozen", required=True, metavar="NETLIST",
                        help="hierarchical netlist of the frozen design, to show the other modules unchanged")
    parser.add_argument("--changed", required=True, metavar="NETLIST",
                        help="hierarchical netlist of the patched design")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Gates outside the listed units are taken from the database by name,
    # which holds only where their modules synthesized exactly as before.
    frozen = module_bodies(args.frozen)
    changed = module_bodies(args.changed)
    for name in sorted(set(frozen) | set(changed)):
        if frozen.get(name) == changed.get(name) or name == "srde":
            continue
        if not any(name.endswith(f".{unit}") for unit in args.unit):
            fail(f"module {name} differs from the frozen netlist but is not a listed unit")
        print(f"cones: module {name} changed")

    design = json.load(open(args.netlist))
    modules = design["modules"]
    if "srde" not in modules:
        fail(f"{args.netlist} holds no module srde")
    top = modules["srde"]
    for name, cell in top["cells"].items():
        if cell["type"] in modules and modules[cell["type"]]["attributes"].get("blackbox") is None:
            fail(f"{args.netlist} is not flat: {name} is an instance of {cell['type']}")

    # Drivers
    drivers = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if port["direction"] == "input":
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                drivers[bit] = ("port", label)
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            fail(f"cell {name} of type {cell['type']} has no pin directions")
        for pin, bits in cell["connections"].items():
            if directions[pin] == "output":
                for bit in bits:
                    if bit in drivers:
                        fail(f"net bit {bit} has two drivers")
                    drivers[bit] = ("cell", name, pin)

    # Registers of the ECO
    patterns = [re.compile(pattern) for pattern in args.register]
    registers = sorted(name for name, cell in top["cells"].items()
                       if SEQUENTIAL.match(cell["type"]) and any(p.fullmatch(name) for p in patterns))
    for pattern in patterns:
        if not any(pattern.fullmatch(name) for name in registers):
            fail(f"no register matches {pattern.pattern}")

    # Cones
    cone = {}
    boundary = {}
    nets = {}

    def reference(bit):
        if bit in ("0", "1"):
            return {"kind": "const", "value": int(bit)}
        if bit in boundary:
            return boundary[bit]
        if bit in nets:
            return {"kind": "new", "name": nets[bit]}
        driver = drivers.get(bit)
        if driver is None:
            fail(f"net bit {bit} has no driver")
        if driver[0] == "port":
            boundary[bit] = {"kind": "port", "name": driver[1]}
            return boundary[bit]
        _, cell_name, pin = driver
        cell = top["cells"][cell_name]
        # Gates of unchanged modules are synthesized as before, so the
        # database holds them under the same names.
        unit = cell_name.split("/")[0] if "/" in cell_name else None
        # Buffers of those modules are looked through, since the flow
        # removes synthesis buffers from the database.
        if unit is not None and unit not in args.unit and BUFFER.match(cell["type"]):
            boundary[bit] = reference(cell["connections"]["A"][0])
            return boundary[bit]
        if SEQUENTIAL.match(cell["type"]) or (unit is not None and unit not in args.unit):
            boundary[bit] = {"kind": "pin", "inst": database_name(cell_name), "pin": pin}
            return boundary[bit]
        prefix = cell_name.rpartition("/")[0]
        nets[bit] = f"{prefix + '/' if prefix else ''}eco_qp_n{len(nets)}"
        if cell_name not in cone:
            cone[cell_name] = None
            for input_pin, bits in cell["connections"].items():
                if cell["port_directions"][input_pin] == "input":
                    for input_bit in bits:
                        reference(input_bit)
        return {"kind": "new", "name": nets[bit]}

    sys.setrecursionlimit(100000)
    register_plan = []
    for name in registers:
        cell = top["cells"][name]
        if list(cell["connections"].get("D", [])) == []:
            fail(f"register {name} has no D pin")
        register_plan.append({"name": database_name(name), "netlist_name": name, "type": cell["type"],
                              "D": reference(cell["connections"]["D"][0])})

    cells = []
    for index, cell_name in enumerate(cone):
        cell = top["cells"][cell_name]
        prefix = cell_name.rpartition("/")[0]
        pins = {}
        for pin, bits in cell["connections"].items():
            if len(bits) != 1:
                fail(f"cell {cell_name} pin {pin} has {len(bits)} bits")
            bit = bits[0]
            if cell["port_directions"][pin] == "output":
                pins[pin] = {"kind": "new", "name": nets[bit]} if bit in nets else {"kind": "open"}
            else:
                pins[pin] = reference(bit)
        cells.append({"name": f"{prefix + '/' if prefix else ''}eco_qp_c{index}",
                      "netlist_name": cell_name, "type": cell["type"], "pins": pins})

    plan = {"registers": register_plan, "cells": cells, "nets": sorted(set(nets.values())),
            "boundary": sorted({json.dumps(ref, sort_keys=True) for ref in boundary.values()})}
    plan["boundary"] = [json.loads(ref) for ref in plan["boundary"]]
    with open(args.out, "w") as out:
        json.dump(plan, out, indent=1, sort_keys=True)
    print(f"cones: {len(register_plan)} registers, {len(cells)} cells, {len(plan['nets'])} nets, "
          f"{len(plan['boundary'])} boundary points")


if __name__ == "__main__":
    main()
