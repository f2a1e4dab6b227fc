#!/usr/bin/env python3
# ──────────────────────────────────────────────────────────────────────
#  clock_layers.py · clock trunk routing layers on the final layout
# ──────────────────────────────────────────────────────────────────────

import os
import re
import sys
from collections import defaultdict
from pathlib import Path

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-exit", "-no_init", "-python", __file__, *sys.argv[1:]])

# ── Rule ─────────────────────────────────────────────────────────────

TRUNK_LAYERS = ("M6", "M7")
STUB_LAYERS = ("M1", "M2", "M3", "M4", "M5")
CLOCK_PORTS = ("clk", "aclk")
DEFAULT_DATABASE = "build/srde/stages/6_final.odb"

# A via stack and a jog of a few tracks reach a buffer pin under the trunk.
STUB_LIMIT_UM = 2.0

TREE_CELL = re.compile(r"(BUF|INV|CKINV|HB)")
CLOCK_GATE = re.compile(r"ICG")


# ── Clock network ────────────────────────────────────────────────────

def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def clock_nets(block):
    """Nets reached from the clock ports and CLOCK nets through buffers,
    inverters and clock gates."""
    pending = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
    for name in CLOCK_PORTS:
        bterm = block.findBTerm(name)
        if bterm is not None and bterm.getNet() is not None:
            pending.append(bterm.getNet())
    found = {}
    while pending:
        net = pending.pop()
        if net.getName() in found:
            continue
        found[net.getName()] = net
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            pin = iterm.getMTerm().getName()
            if TREE_CELL.match(master) or (CLOCK_GATE.match(master) and pin == "CLK"):
                following = output_net(inst)
                if following is not None:
                    pending.append(following)
    return [found[name] for name in sorted(found)]


def describe(net):
    driver = "none"
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            driver = f"port {bterm.getName()}"
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            driver = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
    loads = defaultdict(int)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        # The tree builder's dummy loads are buffers with no output net,
        # so they end a branch like a register does.
        if TREE_CELL.match(master.getName()):
            loads["buf" if output_net(inst) is not None else "dummy"] += 1
        elif CLOCK_GATE.match(master.getName()):
            loads["icg"] += 1
        elif master.isBlock():
            loads["macro"] += 1
        else:
            loads["reg"] += 1
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            loads["port"] += 1
    return driver, loads


# ── Wire geometry ────────────────────────────────────────────────────

class Element:
    """A wire segment, patch or via, with its box on each layer it touches."""

    def __init__(self, kind, layer, length, boxes):
        self.kind = kind
        self.layer = layer
        self.length = length
        self.boxes = boxes


def segment_box(start, end, half):
    return (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)


def decode(wire):
    """Segments, patches and vias of a routed wire, in database units."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    elements = []
    places = {}
    layer = None
    point = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
            point = None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            point = places.get(decoder.getJunctionValue())
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            if opcode == odb.dbWireDecoder.POINT:
                x, y = decoder.getPoint()
            else:
                x, y, _ = decoder.getPoint_ext()
            if point is not None and (x, y) != point:
                half = layer.getWidth() // 2
                length = abs(x - point[0]) + abs(y - point[1])
                elements.append(Element("wire", layer.getName(), length,
                                        {layer.getName(): segment_box(point, (x, y), half)}))
            point = (x, y)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            if point is not None:
                box = (point[0], point[1], point[0], point[1])
                elements.append(Element("via", f"{bottom.getName()}-{top.getName()}", 0,
                                        {bottom.getName(): box, top.getName(): box}))
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif opcode == odb.dbWireDecoder.RECT and point is not None:
            # The Python binding cannot return a patch's offsets, so a
            # patch counts as a point on its layer and adds no length.
            box = (point[0], point[1], point[0], point[1])
            elements.append(Element("patch", layer.getName(), 0, {layer.getName(): box}))
        if point is not None:
            places[decoder.getJunctionId()] = point
    return elements


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def groups(elements):
    """Connected groups of elements, joined where their boxes meet on a layer."""
    parent = list(range(len(elements)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    by_layer = defaultdict(list)
    for index, element in enumerate(elements):
        for layer, box in element.boxes.items():
            by_layer[layer].append((box, index))
    for shapes in by_layer.values():
        shapes.sort()
        for position, (box, index) in enumerate(shapes):
            for other, other_index in shapes[position + 1:]:
                if other[0] > box[2]:
                    break
                if touches(box, other):
                    parent[root(other_index)] = root(index)
    members = defaultdict(list)
    for index in range(len(elements)):
        members[root(index)].append(elements[index])
    return list(members.values())


def pin_shapes(net):
    """Pin boxes of every instance pin and port on net, by layer."""
    shapes = []
    for iterm in net.getITerms():
        name = f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
        for layer, rect in iterm.getGeometries():
            shapes.append((name, layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.append((f"port {bterm.getName()}", box.getTechLayer().getName(),
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return shapes


# ── Trunk check ──────────────────────────────────────────────────────

def check_trunk(net, dbu):
    """Length per layer class, stubs and misses of one trunk net. Wiring
    below M6 is a stub where it touches exactly one pin, and trunk on a
    wrong layer where it joins several pins or none."""
    wire = net.getWire()
    result = {"M6": 0.0, "M7": 0.0, "stub": 0.0, "other": 0.0, "stubs": [], "misses": [], "routed": False}
    if wire is None:
        result["misses"].append("no routed wire")
        return result
    elements = decode(wire)
    result["routed"] = bool(elements)
    if not elements:
        result["misses"].append("no routed wire")
        return result
    low = []
    for element in elements:
        if element.kind == "via":
            layers = element.layer.split("-")
            if layers[0] in STUB_LAYERS:
                low.append(element)
            continue
        if element.layer in TRUNK_LAYERS:
            result[element.layer] += element.length / dbu
        elif element.layer in STUB_LAYERS:
            low.append(element)
        else:
            result["other"] += element.length / dbu
            result["misses"].append(f"{element.length / dbu:.3f} um on {element.layer}")
    pins = pin_shapes(net)
    for group in groups(low):
        per_layer = defaultdict(float)
        for element in group:
            if element.kind != "via":
                per_layer[element.layer] += element.length / dbu
        length = sum(per_layer.values())
        reached = sorted({name for name, layer, pin_box in pins for element in group
                          if layer in element.boxes and touches(element.boxes[layer], pin_box)})
        if len(reached) != 1:
            joined = f"joining {len(reached)} pins" if reached else "joining no pin"
            result["other"] += length
            layers = ", ".join(f"{layer} {value:.3f}" for layer, value in sorted(per_layer.items())) or "vias only"
            result["misses"].append(f"{length:.3f} um below M6 ({layers}), {joined}")
            continue
        result["stub"] += length
        result["stubs"].append((", ".join(reached), dict(per_layer), length))
        if length > STUB_LIMIT_UM:
            result["misses"].append(f"stub to {', '.join(reached)} is {length:.3f} um, over {STUB_LIMIT_UM} um")
    return result


# ── Main ─────────────────────────────────────────────────────────────

def main():
    # --nets FILE judges the nets named in FILE, one a line, as trunk nets.
    # The trunk pass of the route stage (flow/trunks.tcl) uses it on its
    # copy of the design, which holds no leaf nets, so that the buffers
    # that a tap drives have no output net there.
    args = sys.argv[1:]
    names = None
    if len(args) >= 2 and args[0] == "--nets":
        names_path = Path(args[1])
        if not names_path.is_file():
            print(f"clock_layers: FAIL, {names_path} does not exist")
            return 1
        names = [line.strip() for line in names_path.read_text().splitlines() if line.strip()]
        args = args[2:]
    if len(args) > 1:
        print("usage: clock_layers.py [--nets FILE] [ROUTED.odb]")
        return 2
    path = Path(args[0] if args else DEFAULT_DATABASE)
    if not path.is_file():
        print(f"clock_layers: FAIL, {path} does not exist")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    print(f"Clock trunk layers of {path}")

    trunks = []
    if names is None:
        nets = clock_nets(block)
        leaves = []
        for net in nets:
            driver, loads = describe(net)
            (trunks if loads["buf"] else leaves).append((net, driver, loads))
        print(f"{len(nets)} clock nets: {len(trunks)} trunk, {len(leaves)} leaf (leaf nets are not judged)")
    else:
        for name in names:
            net = block.findNet(name)
            if net is None:
                print(f"clock_layers: FAIL, trunk net {name} is not in {path}")
                return 1
            trunks.append((net, *describe(net)))
        print(f"{len(trunks)} trunk nets named in {names_path}")
    if not trunks:
        print("clock_layers: FAIL, no clock trunk net found")
        return 1

    # Per-net table
    results = []
    header = f"{'net':<32} {'driver':<34} {'loads':<22} {'M6 um':>9} {'M7 um':>9} {'stub um':>8} {'other um':>9}"
    print()
    print(header)
    print("-" * len(header))
    for net, driver, loads in trunks:
        result = check_trunk(net, dbu)
        results.append((net, result))
        load_text = " ".join(f"{count} {kind}" for kind, count in loads.items() if count)
        print(f"{net.getName():<32} {driver:<34} {load_text:<22} "
              f"{result['M6']:>9.3f} {result['M7']:>9.3f} {result['stub']:>8.3f} {result['other']:>9.3f}")

    # Pin-access stubs
    print()
    print(f"Pin-access stubs (limit {STUB_LIMIT_UM} um each)")
    for net, result in results:
        for pins, per_layer, length in result["stubs"]:
            layers = " ".join(f"{layer} {value:.3f}" for layer, value in sorted(per_layer.items())) or "vias only"
            flag = "  over limit" if length > STUB_LIMIT_UM else ""
            print(f"  {net.getName():<30} {pins:<40} {layers:<28} {length:7.3f}{flag}")
        if result["stubs"]:
            print(f"  {net.getName():<30} {'total':<40} {'':<28} {result['stub']:7.3f}")

    # Verdict
    if not any(result["routed"] for _, result in results):
        print("clock_layers: FAIL, no clock trunk net has a routed wire")
        return 1
    failed = [(net, result) for net, result in results if result["misses"]]
    if failed:
        print()
        for net, result in failed:
            for miss in result["misses"][:6]:
                print(f"FAIL  {net.getName()}: {miss}")
            if len(result["misses"]) > 6:
                print(f"FAIL  {net.getName()}: {len(result['misses']) - 6} more")
        print(f"clock_layers: FAIL {len(failed)} nets")
        return 1
    print("clock_layers: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
