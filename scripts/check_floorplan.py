#!/usr/bin/env python3
# ──────────────────────────────────────────────────────────────────────
#  check_floorplan.py · srde layout against floorplan and scan targets
# ──────────────────────────────────────────────────────────────────────

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-python", __file__, *sys.argv[1:]])

# ── Targets ──────────────────────────────────────────────────────────

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 2.5
SLVT_LIMIT = 28.0
ASPECT = 1.4
ASPECT_TOLERANCE = 0.01
HALO_UM = 2.0
CHANNEL_UM = (9.0, 11.0)
CHAIN_CLOCKS = ["clk"] * 7 + ["aclk"]
RESET_PORTS = {"rst_n", "aresetn"}
SOUTH_ORIENTS = ["MY", "R0", "MY", "R0"]
NORTH_ORIENTS = ["R180", "MX", "R180", "MX"]
HEADER_ORIENTS = {"R0", "MX"}

ROOT = Path(__file__).resolve().parent.parent
failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def note(message):
    print(f"      {message}")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bits(names, prefix):
    return sorted((name for name in names if name == prefix or name.startswith(prefix + "[")), key=natural)


# ── Netlist tracing ──────────────────────────────────────────────────

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def is_repeater(inst):
    return re.match(r"(BUF|INV|HB|CKINV)", inst.getMaster().getName()) is not None


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def is_test_gate(inst, pin):
    """AND gate that holds a chain output low unless test_mode is 1."""
    if not inst.getMaster().getName().startswith("AND2"):
        return False
    other = inst.findITerm("B" if pin == "A" else "A")
    return other is not None and source_port(other.getNet(), False) == "test_mode"


def source_port(net, through_gates):
    """Input port that drives net through buffers and inverters, and
    through clock gates when through_gates is set."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        iterm = driver(net)
        if iterm is None:
            return None
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if through_gates and master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net):
    """Scan inputs and scan_out ports reached from net through buffers
    and the test_mode gate in front of each scan_out. Inverters are not
    followed, since a QN also feeds functional logic through them."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        found += [("port", bterm.getName()) for bterm in current.getBTerms()
                  if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out")]
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SI":
                found.append(("flop", inst))
            elif is_buffer(inst) or is_test_gate(inst, pin):
                output = output_net(inst)
                if output is not None:
                    pending.append(output)
    return found


def is_flop(inst):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", inst.getMaster().getName()) is not None


# ── Checks ───────────────────────────────────────────────────────────

def check_settings():
    floorplan = (ROOT / "flow/floorplan.tcl").read_text()
    target = re.search(r"^set target\s+([\d.]+)", floorplan, re.M)
    aspect = re.search(r"^set aspect\s+([\d.]+)", floorplan, re.M)
    if not target or abs(float(target[1]) * 100 - UTILIZATION) > 1e-6:
        fail(f"flow/floorplan.tcl sizes the core for {target[1] if target else 'no'} utilization, not {UTILIZATION / 100}")
    if not aspect or abs(float(aspect[1]) - ASPECT) > 1e-6:
        fail(f"flow/floorplan.tcl sets aspect {aspect[1] if aspect else 'none'}, not {ASPECT}")
    limits = tomllib.loads((ROOT / "signoff/srde.limits.toml").read_text())
    top = int(limits["routing"]["top_layer"][1:])
    for script in sorted((ROOT / "flow").glob("*.tcl")):
        for match in re.finditer(r"set_routing_layers.*?-(?:signal|clock)\s+M(\d)-M(\d)", script.read_text()):
            if int(match[2]) > top:
                fail(f"{script.name} routes up to M{match[2]}, above M{top}")
    return top


def check_outline(block, dbu, areas):
    die = block.getDieArea()
    core = block.getCoreArea()
    for name, box in (("die", die), ("core", core)):
        ratio = box.dx() / box.dy()
        note(f"{name} {box.dx() / dbu:.3f} x {box.dy() / dbu:.3f} um, {ratio:.4f}:1")
        if abs(ratio - ASPECT) > ASPECT * ASPECT_TOLERANCE:
            fail(f"{name} aspect {ratio:.4f} is off {ASPECT}:1")
    utilization = 100.0 * sum(areas.values()) / (core.dx() * core.dy())
    note(f"utilization {utilization:.2f} % (cells {areas['cells'] / dbu ** 2:.0f}, taps {areas['taps'] / dbu ** 2:.0f}, "
         f"macros {areas['macros'] / dbu ** 2:.0f} um2)")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization {utilization:.2f} % is outside {UTILIZATION} +/- {UTILIZATION_TOLERANCE} %")


def census(block):
    """Areas and counts as sign-off takes them. Cells are row cells with a
    signal pin, so fill, decap and taps fall out of the count."""
    areas = {"cells": 0, "taps": 0, "macros": 0}
    counts = {"cells": 0, "slvt": 0, "other": 0}
    signals = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        name = master.getName()
        if name not in signals:
            signals[name] = any(mterm.getSigType() not in ("POWER", "GROUND") for mterm in master.getMTerms())
        box = inst.getBBox()
        area = box.getDX() * box.getDY()
        if kind.startswith("BLOCK"):
            areas["macros"] += area
        elif kind.startswith("CORE") and signals[name]:
            areas["cells"] += area
            counts["cells"] += 1
            counts["slvt"] += name.endswith("_SL")
        elif "WELLTAP" in kind and inst.isPlaced():
            areas["taps"] += area
        else:
            counts["other"] += 1
    return areas, counts


def check_flavours(counts):
    share = 100.0 * counts["slvt"] / max(1, counts["cells"])
    note(f"SLVT {counts['slvt']} of {counts['cells']} cells, {share:.2f} % "
         f"({counts['other']} fill, decap and other physical cells left out)")
    if counts["cells"] == 0:
        fail("no standard cell found")
    elif share > SLVT_LIMIT:
        fail(f"SLVT share {share:.2f} % is over {SLVT_LIMIT} %")


def on_track(block, layer, value, horizontal):
    grid = block.findTrackGrid(layer)
    if grid is None:
        return False
    tracks = grid.getGridY() if horizontal else grid.getGridX()
    return value in set(tracks)


def check_macros(block, tech, dbu):
    core = block.getCoreArea()
    grid = tech.getManufacturingGrid()
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"),
                   key=lambda inst: natural(inst.getName()))
    headers = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_64x28"]
    if len(banks) != 8 or len(headers) != 2:
        fail(f"found {len(banks)} data banks and {len(headers)} header memories, expected 8 and 2")
        return
    halo = int(round(HALO_UM * dbu))
    for inst in banks + headers:
        box = inst.getBBox()
        if any(value % grid for value in (box.xMin(), box.yMin())):
            fail(f"{inst.getName()} is off the manufacturing grid")
        inst_halo = inst.getHalo()
        if inst_halo is None or min(inst_halo.xMin(), inst_halo.yMin(), inst_halo.xMax(), inst_halo.yMax()) < halo:
            fail(f"{inst.getName()} has no {HALO_UM} um halo")
        for row in block.getRows():
            rbox = row.getBBox()
            if (rbox.xMin() < box.xMax() + halo and rbox.xMax() > box.xMin() - halo
                    and rbox.yMin() < box.yMax() + halo and rbox.yMax() > box.yMin() - halo):
                fail(f"row {row.getName()} enters the halo of {inst.getName()}")
                break
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin_box = iterm.getBBox()
            center = (pin_box.yMin() + pin_box.yMax()) // 2
            if not on_track(block, tech.findLayer("M4"), center, True):
                fail(f"{inst.getName()}/{mterm.getName()} is off the M4 tracks")
                break
    for index, inst in enumerate(banks):
        box = inst.getBBox()
        south = index < 4
        expected = (SOUTH_ORIENTS if south else NORTH_ORIENTS)[index % 4]
        note(f"bank {index} {inst.getName()} {inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")
        if inst.getOrient() != expected:
            fail(f"bank {index} is {inst.getOrient()}, expected {expected}")
        if south and box.yMin() != core.yMin():
            fail(f"bank {index} is not flush with the south core edge")
        if not south and box.yMax() != core.yMax():
            fail(f"bank {index} is not flush with the north core edge")
    for first in (0, 2, 4, 6):
        west, east = banks[first].getBBox(), banks[first + 1].getBBox()
        gap = (east.xMin() - west.xMax()) / dbu
        if not CHANNEL_UM[0] <= gap <= CHANNEL_UM[1]:
            fail(f"banks {first} and {first + 1} face a {gap:.3f} um channel")
        channel = (west.xMax(), max(west.yMin(), east.yMin()), east.xMin(), min(west.yMax(), east.yMax()))
        covered = any(blockage.getBBox().xMin() <= channel[0] and blockage.getBBox().xMax() >= channel[2]
                      and blockage.getBBox().yMin() <= channel[1] and blockage.getBBox().yMax() >= channel[3]
                      and blockage.getMaxDensity() < 100
                      for blockage in block.getBlockages())
        if not covered:
            fail(f"channel of banks {first} and {first + 1} has no partial placement blockage")
    south_top = max(bank.getBBox().yMax() for bank in banks[:4])
    north_bottom = min(bank.getBBox().yMin() for bank in banks[4:])
    for inst in headers:
        box = inst.getBBox()
        note(f"header {inst.getName()} {inst.getOrient()} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f}")
        if inst.getOrient() not in HEADER_ORIENTS:
            fail(f"{inst.getName()} is {inst.getOrient()}, its pins do not face west")
        if box.yMin() < south_top or box.yMax() > north_bottom or box.xMax() > core.xMin() + core.dx() // 2:
            fail(f"{inst.getName()} is outside the west band between the memory rows")


def pin_side(block, box):
    die = block.getDieArea()
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


def check_pins(block, top):
    names = [bterm.getName() for bterm in block.getBTerms()]
    scan_pairs = []
    for index in range(len(bits(names, "scan_in"))):
        scan_pairs += [f"scan_in[{index}]", f"scan_out[{index}]"]
    axi = []
    for channel in ("aw", "w", "b", "ar", "r"):
        for signal in ("valid", "ready", "addr", "data", "strb", "resp"):
            axi += bits(names, f"axi_{channel}{signal}")
    expected = {
        "west": bits(names, "snap_data") + bits(names, "snap_header")
                + ["snap_first", "snap_last", "snap_valid", "snap_ready"],
        "east": bits(names, "res_data") + ["res_valid", "res_ready"],
        "north": ["test_mode", "scan_en"] + scan_pairs + ["rst_n", "clk", "aclk", "aresetn"] + axi,
    }
    placed = {"west": [], "east": [], "north": [], "south": [], "inside": []}
    off_track = []
    supply_layers = set()
    for bterm in block.getBTerms():
        pins = bterm.getBPins()
        if bterm.getSigType() in ("POWER", "GROUND"):
            supply_layers |= {shape.getTechLayer().getName() for pin in pins for shape in pin.getBoxes()}
            continue
        if len(pins) == 0:
            fail(f"port {bterm.getName()} is not placed")
            continue
        box = pins[0].getBBox()
        side = pin_side(block, box)
        position = box.yMin() if side in ("west", "east") else box.xMin()
        placed[side].append((position, bterm.getName()))
        for shape in pins[0].getBoxes():
            layer = shape.getTechLayer()
            level = layer.getRoutingLevel()
            if level > top or level < 1:
                fail(f"port {bterm.getName()} is on {layer.getName()}, above M{top}")
            horizontal = layer.getDirection() == "HORIZONTAL"
            center = (shape.yMin() + shape.yMax()) // 2 if horizontal else (shape.xMin() + shape.xMax()) // 2
            if not on_track(block, layer, center, horizontal):
                off_track.append(bterm.getName())
    for side, order in expected.items():
        found = [name for _, name in sorted(placed[side])]
        if sorted(found) != sorted(order):
            wrong = sorted(set(found) ^ set(order), key=natural)
            fail(f"{side} edge holds the wrong ports: {' '.join(wrong[:8])}{' ...' if len(wrong) > 8 else ''}")
        elif found != order:
            index = next(i for i, (a, b) in enumerate(zip(found, order)) if a != b)
            fail(f"{side} edge order breaks at {found[index]} (expected {order[index]})")
        else:
            note(f"{side} edge: {len(found)} ports in order")
    if off_track:
        fail(f"{len(off_track)} port pins lie off their layer's tracks: {' '.join(sorted(off_track, key=natural)[:8])}")
    else:
        note("every signal port pin is centred on a track")
    if supply_layers != {"M8", "M9"}:
        fail(f"supply pins are on {' '.join(sorted(supply_layers)) or 'no layer'}, not on the M8 and M9 mesh")
    for side in ("south", "inside"):
        if placed[side]:
            fail(f"ports on the {side}: {' '.join(name for _, name in placed[side][:8])}")


def check_wires(block, top):
    level = block.getMaxRoutingLayer()
    if level > top:
        fail(f"the database allows signal routing up to level {level}, above M{top}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.TECH_VIA:
                layer = decoder.getTechVia().getTopLayer()
            elif opcode == odb.dbWireDecoder.VIA:
                layer = decoder.getVia().getTopLayer()
            elif opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                layer = decoder.getLayer()
            else:
                continue
            if layer.getRoutingLevel() > top:
                fail(f"net {net.getName()} is routed on {layer.getName()}")
                break


def check_chains(block):
    flops = [inst for inst in block.getInsts() if is_flop(inst)]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    if plain:
        fail(f"{len(plain)} flops are not scan flops, for example {plain[0]}")
    scan_enable = [inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDFH")
                   and source_port(inst.findITerm("SE").getNet(), False) != "scan_en"]
    if scan_enable:
        fail(f"{len(scan_enable)} scan flops have SE off scan_en, for example {scan_enable[0]}")
    first_stages = {inst.getName() for inst in flops
                    if source_port(inst.findITerm("D").getNet(), False) in RESET_PORTS}
    note(f"reset synchronizer first stages: {' '.join(sorted(first_stages)) or 'none'}")
    if len(first_stages) != len(RESET_PORTS):
        fail(f"found {len(first_stages)} reset synchronizer first stages, expected {len(RESET_PORTS)}")
    stitched = set()
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = block.findBTerm(f"scan_in[{index}]")
        if port is None or port.getNet() is None:
            fail(f"scan_in[{index}] is missing")
            continue
        net = port.getNet()
        chain = []
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                fail(f"chain {index} forks or ends after {len(chain)} flops ({len(loads)} scan loads)")
                break
            kind, item = loads[0]
            if kind == "port":
                if item != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {item}")
                break
            if item.getName() in stitched or item in chain:
                fail(f"chain {index} loops at {item.getName()}")
                break
            chain.append(item)
            net = item.findITerm("QN").getNet()
            if net is None:
                fail(f"chain {index} stops at {item.getName()}, whose QN is open")
                break
        clocks = {source_port(inst.findITerm("CLK").getNet(), True) for inst in chain}
        note(f"chain {index}: {len(chain)} flops on {', '.join(sorted(str(c) for c in clocks)) or 'no clock'}")
        if clocks != {clock}:
            fail(f"chain {index} should hold only {clock} flops, holds {sorted(str(c) for c in clocks)}")
        if len(chain) == 0:
            fail(f"chain {index} is empty")
        for position, inst in enumerate(chain):
            if inst.getName() in first_stages:
                following = chain[position + 1] if position + 1 < len(chain) else None
                qn = inst.findITerm("QN").getNet()
                feeds_next = following is not None and any(
                    iterm.getInst() == following and iterm.getMTerm().getName() == "D"
                    for iterm in walk_forward(qn))
                if not feeds_next:
                    fail(f"chain {index} leaves reset synchronizer {inst.getName()} for a flop that is not its second stage")
        stitched.update(inst.getName() for inst in chain)
    missing = [inst.getName() for inst in flops if inst.getName() not in stitched]
    if missing:
        fail(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")


def walk_forward(net):
    """Input pins reached from net through buffers and inverters."""
    found = []
    pending = [net]
    while pending:
        current = pending.pop()
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            found.append(iterm)
            inst = iterm.getInst()
            if is_repeater(inst):
                output = output_net(inst)
                if output is not None:
                    pending.append(output)
    return found


# ── Main ─────────────────────────────────────────────────────────────

def main():
    parser = argparse.ArgumentParser(prog="check_floorplan.py")
    parser.add_argument("--final", action="store_true", help="judge the routed layout, with the SLVT share")
    parser.add_argument("database", help="placed or final .odb")
    arguments = parser.parse_args()
    path = Path(arguments.database)
    if not path.is_file():
        print(f"FAIL  {path} does not exist")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    print(f"{'Final layout' if arguments.final else 'Floorplan'} and scan check of {path}")
    top = check_settings()
    areas, counts = census(block)
    check_outline(block, dbu, areas)
    if arguments.final:
        check_flavours(counts)
    check_macros(block, tech, dbu)
    check_pins(block, top)
    check_wires(block, top)
    check_chains(block)
    if failures:
        print(f"FLOORPLAN CHECK FAILED: {len(failures)} misses")
        return 1
    print("FLOORPLAN CHECK PASSED")
    return 0


if __name__ == "__main__":
    sys.exit(main())
