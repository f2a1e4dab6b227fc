#!/usr/bin/env python3
# ──────────────────────────────────────────────────────────────────────
#  scan_flush.py · scan chain trace and shift simulation of srde
# ──────────────────────────────────────────────────────────────────────

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
MACRO_MODELS = [ROOT / "models/fakeram_256x64.sv", ROOT / "models/fakeram7_64x28.sv"]

CHAINS = 8
MARGIN = 64
PERIOD_NS = 10
CLOCK_TO_Q_NS = 0.02
SEED = 0x5CA7
TIMEOUT_S = 1800

HELD_INPUTS = {"test_mode": 1, "scan_en": 1, "rst_n": 1, "aresetn": 1}
CLOCKS = ["clk", "aclk"]

BUFFER = re.compile(r"^(BUF|HB|CKBUF|assign$)")
INVERTER = re.compile(r"^(INV|CKINV)")
AND_GATE = re.compile(r"^AND2x")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF)")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"scan_flush: FAIL, {message}")
    sys.exit(1)


def display(name):
    return name.removeprefix("\\")


# Macro buses are connected by concatenation
def bits(connection):
    return [bit.strip() for bit in connection.strip("{}").split(",") if bit.strip()]


# ── Netlist ───────────────────────────────────────────────────────────

NAME = r"\\\S+|[A-Za-z_][\w\[\]]*"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
ASSIGN = re.compile(rf"^\s*assign\s+({NAME})\s*=\s*({NAME}|1'b[01])\s*;", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class Netlist:
    def __init__(self, text):
        self.text = text
        header = re.search(r"^module\s+srde\s*\(", text, re.M)
        if header is None or text.find("endmodule", header.start()) < 0:
            fail("no module srde in the netlist")
        start = header.start()
        end = text.find("endmodule", start)
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text[start:end]):
            self.ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        self.instances = {}
        for match in INSTANCE.finditer(text, start, end):
            master, name, pins = match.groups()
            if master in ("input", "output", "inout", "wire", "module", "assign"):
                continue
            self.instances[name] = {
                "master": master,
                "pins": dict(CONNECTION.findall(pins)),
                "span": match.span(3),
                "statement": match.span(0),
            }

        # Assignments act as buffers between two nets
        for match in ASSIGN.finditer(text, start, end):
            target, source = match.groups()
            self.instances[f"assign {target}"] = {
                "master": "assign",
                "pins": {"A": source, "Y": target},
                "span": match.span(2),
                "statement": match.span(0),
            }
        if len(re.findall(r"^\s*assign\b", text[start:end], re.M)) != sum(
                instance["master"] == "assign" for instance in self.instances.values()):
            fail("the netlist holds an assignment that is not between two nets")

    def masters(self):
        return sorted({instance["master"] for instance in self.instances.values()})


# ── Cell models ───────────────────────────────────────────────────────

def kit_library():
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if not files or missing or not any(path.name.startswith("asap7sc7p5t_SEQ") for path in files):
        fail(f"ASAP7 cell models not found under {KIT_MODELS}")
    primitives = {}
    modules = {}
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
    return primitives, modules


def pin_directions(module_text):
    directions = {}
    for direction, names in re.findall(r"^\s*(input|output)\b([^;]+);", module_text, re.M):
        for name in re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", names).split(","):
            directions[name.strip()] = direction
    return directions


# Drops the timing section of a kit model and wires the delayed copies
# of the timing checks straight to their pins, as Icarus does itself
# under -gspecify. The module paths and timing checks are all zero and
# cost most of the run time.
def functional(module_text):
    start = module_text.find("// Timing")
    if start < 0:
        return module_text
    text = module_text[:start] + "endmodule"
    text = re.sub(r"^\s*wire\s+delayed_[^;]*;\n", "", text, flags=re.M)
    return re.sub(r"\bdelayed_(\w+)", r"\1", text)


# The kit ships RVT models only, so LVT and SLVT cells take the RVT
# function under their own name. Sequential outputs get 20 ps, because
# in Icarus a zero-delay flop deep in a buffered clock tree can take the
# new value of the flop ahead of it and lose a bit.
def write_models(masters, path):
    primitives, modules = kit_library()
    directions = {}
    blocks = ["`timescale 1ns/10ps", *primitives.values()]
    missing = []
    for master in masters:
        if master.startswith("fakeram") or master == "assign":
            continue
        base = FLAVOUR.sub("_ASAP7_75t_R", master)
        if base not in modules:
            missing.append(master)
            continue
        text = functional(modules[base]).replace(base, master, 1)
        if "altos_dff" in text or "altos_latch" in text:
            text = re.sub(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({CLOCK_TO_Q_NS}) (\1,", text)
        blocks.append(text)
        directions[master] = pin_directions(text)
    if missing:
        fail(f"no kit model for {', '.join(missing)}")
    path.write_text("\n\n".join(blocks) + "\n")
    for model in MACRO_MODELS:
        if not model.is_file():
            fail(f"macro model {model} is missing")
        directions[model.stem] = pin_directions(model.read_text())
    directions["assign"] = {"A": "input", "Y": "output"}
    return directions


# ── Chain trace ───────────────────────────────────────────────────────

def port_bits(netlist, direction):
    names = []
    for name, (kind, msb, lsb) in netlist.ports.items():
        if kind != direction:
            continue
        if msb is None:
            names.append(name)
        else:
            names.extend(f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1))
    return names


def drivers(netlist, directions):
    driver = {bit: ("port", bit) for bit in port_bits(netlist, "input")}
    unknown = set()
    for name, instance in netlist.instances.items():
        pins = directions.get(instance["master"])
        if pins is None:
            unknown.add(instance["master"])
            continue
        for pin, connection in instance["pins"].items():
            if pins.get(pin) == "output":
                for net in bits(connection):
                    driver[net] = (name, pin)
    if unknown:
        fail(f"no pin directions for {', '.join(sorted(unknown))}")
    return driver


def reaches_port(netlist, driver, net, port):
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return False
        if source[0] == "port":
            return source[1] == port
        master = netlist.instances[source[0]]["master"]
        if not (BUFFER.match(master) or INVERTER.match(master)):
            return False
        net = netlist.instances[source[0]]["pins"].get("A")
    return False


# Steps back from a link net to the flop or port that feeds it, through
# buffers, inverters and AND gates held open by test_mode. Returns the
# source, the inversions passed and a reason when the link is broken.
def link_source(netlist, driver, net):
    inversions = 0
    for _ in range(256):
        if net in ("1'b0", "1'b1"):
            return None, inversions, f"tied to {net[-1]}"
        source = driver.get(net)
        if source is None:
            return None, inversions, f"{net} has no driver"
        if source[0] == "port":
            return source, inversions, None
        name, pin = source
        instance = netlist.instances[name]
        master = instance["master"]
        if SCAN_FLOP.match(master) and pin == "QN":
            return source, inversions + 1, None
        if BUFFER.match(master):
            net = instance["pins"].get("A")
        elif INVERTER.match(master):
            net = instance["pins"].get("A")
            inversions += 1
        elif AND_GATE.match(master):
            gated = [pin for pin in ("A", "B") if reaches_port(netlist, driver, instance["pins"].get(pin), "test_mode")]
            if len(gated) != 1:
                return None, inversions, f"{display(name)} is not gated by test_mode"
            net = instance["pins"].get("B" if gated[0] == "A" else "A")
        else:
            return None, inversions, f"driven by {display(name)} ({master})"
    return None, inversions, f"more than 256 cells on the link to {net}"


def clock_port(netlist, driver, net):
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            return "?"
        if source[0] == "port":
            return source[1]
        instance = netlist.instances[source[0]]
        if BUFFER.match(instance["master"]) or INVERTER.match(instance["master"]):
            net = instance["pins"].get("A")
        elif instance["master"].startswith("ICG"):
            net = instance["pins"].get("CLK")
        else:
            return "?"
    return "?"


def trace_chains(netlist, directions):
    driver = drivers(netlist, directions)
    flops = {name for name, instance in netlist.instances.items() if SCAN_FLOP.match(instance["master"])}
    chains = []
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inversions": 0, "error": None, "clocks": set()}
        net = f"scan_out[{index}]"
        seen = set()
        while True:
            source, inversions, error = link_source(netlist, driver, net)
            chain["inversions"] += inversions
            if error:
                place = f"SI of {display(chain['flops'][-1])}" if chain["flops"] else f"scan_out[{index}]"
                chain["error"] = f"{place} {error}"
                break
            if source[0] == "port":
                if source[1] != f"scan_in[{index}]":
                    chain["error"] = f"chain starts at port {source[1]}"
                break
            name = source[0]
            if name in seen:
                chain["error"] = f"chain loops at {display(name)}"
                break
            seen.add(name)
            chain["flops"].append(name)
            pins = netlist.instances[name]["pins"]
            chain["clocks"].add(clock_port(netlist, driver, pins.get("CLK")))
            net = pins.get("SI")
            if not net:
                chain["error"] = f"{display(name)} has no SI connection"
                break
        chain["flops"].reverse()
        chains.append(chain)

    owners = {}
    for chain in chains:
        for name in chain["flops"]:
            owners.setdefault(name, []).append(chain["index"])
    shared = [name for name, indices in owners.items() if len(indices) > 1]
    orphans = sorted(flops - set(owners))
    return chains, shared, orphans


# ── Shift cone ────────────────────────────────────────────────────────

# Keeps the cells that can reach a scan flop's SI, SE or CLK pin or a
# scan_out port, and drops the functional logic. A flop whose D is left
# open reads z there, so a flop that fails to take its SI shows X
# rather than passing by chance.
def shift_cone(netlist, directions):
    driver = drivers(netlist, directions)
    kept = set()
    nets = [bit for bit in port_bits(netlist, "output") if bit.startswith("scan_out")]
    for name, instance in netlist.instances.items():
        if SCAN_FLOP.match(instance["master"]):
            kept.add(name)
            nets.extend(instance["pins"].get(pin) for pin in ("SI", "SE", "CLK"))
    seen = set()
    while nets:
        net = nets.pop()
        if not net or net in seen:
            continue
        seen.add(net)
        source = driver.get(net)
        if source is None or source[0] == "port" or source[0] in kept:
            continue
        name = source[0]
        kept.add(name)
        pins = directions[netlist.instances[name]["master"]]
        for pin, connection in netlist.instances[name]["pins"].items():
            if pins.get(pin) == "input":
                nets.extend(bits(connection))

    pieces = []
    position = 0
    for name, instance in sorted(netlist.instances.items(), key=lambda item: item[1]["statement"][0]):
        if name not in kept:
            start, end = instance["statement"]
            pieces.append(netlist.text[position:start])
            position = end
    pieces.append(netlist.text[position:])
    return "".join(pieces), len(kept)


# ── Mutation ──────────────────────────────────────────────────────────

# Ties one pin of the middle flop of a chain low, so the check has a
# known fault to find. SI breaks the chain itself, SE leaves the chain
# whole for the trace and is found by the shift alone.
def break_flop(netlist, chains, index, pin):
    members = chains[index]["flops"]
    if not members:
        fail(f"chain {index} has no flops to break")
    victim = members[len(members) // 2]
    start, end = netlist.instances[victim]["span"]
    mutated, count = re.subn(rf"\.{pin}\s*\([^()]*\)", f".{pin}(1'b0)", netlist.text[start:end])
    if count != 1:
        fail(f"cannot find {pin} of {display(victim)}")
    print(f"scan_flush: {pin} of flop {len(members) // 2} of chain {index} ({display(victim)}) tied to 0")
    return Netlist(netlist.text[:start] + mutated + netlist.text[end:])


# ── Testbench ─────────────────────────────────────────────────────────

def write_testbench(netlist, cycles, path):
    connections = []
    for name, (direction, msb, lsb) in netlist.ports.items():
        if name in HELD_INPUTS:
            connections.append(f".{name}(1'b{HELD_INPUTS[name]})")
        elif name in CLOCKS or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    missing = [name for name in [*HELD_INPUTS, *CLOCKS, "scan_in", "scan_out"] if name not in netlist.ports]
    if missing:
        fail(f"netlist has no port {', '.join(missing)}")
    ports = ",\n    ".join(connections)
    half = PERIOD_NS / 2
    path.write_text(f"""`timescale 1ns/10ps

module scan_flush_tb;

  reg              clk = 1'b0;
  reg              aclk = 1'b0;
  reg  [{CHAINS - 1}:0]        scan_in = '0;
  wire [{CHAINS - 1}:0]        scan_out;
  reg  [{CHAINS - 1}:0]        pattern [0:{cycles - 1}];
  integer          cycle;
  integer          log;

  srde dut (
    {ports}
  );

  // Inputs change and outputs are sampled in the low phase of both clocks
  initial begin
    $readmemb("pattern.mem", pattern);
    log = $fopen("scan_out.log", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #1 scan_in = pattern[cycle];
      #{half - 2} $fdisplay(log, "%b", scan_out);
      #1 clk = 1'b1;
      aclk = 1'b1;
      #{half} clk = 1'b0;
      aclk = 1'b0;
    end
    $fclose(log);
    $finish;
  end

endmodule
""")


# ── Simulation ────────────────────────────────────────────────────────

def simulate(netlist_path, models, testbench, work):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    image = work / "scan_flush.vvp"
    image.unlink(missing_ok=True)
    sources = [models, *MACRO_MODELS, netlist_path, testbench]
    with open(work / "compile.log", "w") as log:
        status = subprocess.run(["iverilog", "-g2012", "-s", "scan_flush_tb", "-o", str(image),
                                 *map(str, sources)], stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not image.is_file():
        fail(f"iverilog failed (exit {status}), log {work / 'compile.log'}")

    (work / "scan_out.log").unlink(missing_ok=True)
    try:
        with open(work / "sim.log", "w") as log:
            status = subprocess.run(["vvp", "-n", str(image)], cwd=work, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        fail(f"vvp ran past {TIMEOUT_S} s, log {work / 'sim.log'}")
    if status != 0:
        fail(f"vvp failed (exit {status}), log {work / 'sim.log'}")
    return (work / "scan_out.log").read_text().split()


def compare(chain, patterns, samples):
    index = chain["index"]
    length = len(chain["flops"])
    parity = chain["inversions"] % 2
    mismatches = 0
    unknown = 0
    first = None
    for cycle in range(length + MARGIN):
        seen = samples[cycle + length][CHAINS - 1 - index]
        expected = str(patterns[cycle][index] ^ parity)
        if seen != expected:
            mismatches += 1
            unknown += seen not in "01"
            if first is None:
                first = cycle
    return mismatches, unknown, first


# ── Main ──────────────────────────────────────────────────────────────

def main():
    parser = argparse.ArgumentParser(description="Scan flush check of the srde netlist.")
    parser.add_argument("netlist", nargs="?", default=str(ROOT / "build/srde/views/srde.v"))
    parser.add_argument("--work", default=str(ROOT / "build/scan_flush"))
    parser.add_argument("--full", action="store_true", help="simulate the functional logic too")
    parser.add_argument("--break-chain", type=int, metavar="K", help="tie one SI of chain K low first")
    parser.add_argument("--break-enable", type=int, metavar="K", help="tie one SE of chain K low first")
    arguments = parser.parse_args()
    started = time.monotonic()

    netlist_path = Path(arguments.netlist).resolve()
    if not netlist_path.is_file():
        fail(f"netlist {netlist_path} not found")
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    netlist = Netlist(netlist_path.read_text())
    directions = write_models(netlist.masters(), work / "cells.v")

    # Mutations
    for index, pin in ((arguments.break_chain, "SI"), (arguments.break_enable, "SE")):
        if index is None:
            continue
        if not 0 <= index < CHAINS:
            fail(f"no chain {index}")
        chains, _, _ = trace_chains(netlist, directions)
        netlist = break_flop(netlist, chains, index, pin)
        netlist_path = work / "srde_broken.v"
        netlist_path.write_text(netlist.text)

    # Structure
    chains, shared, orphans = trace_chains(netlist, directions)
    scan_flops = sum(1 for instance in netlist.instances.values() if SCAN_FLOP.match(instance["master"]))
    plain_flops = sum(1 for instance in netlist.instances.values() if PLAIN_FLOP.match(instance["master"]))
    print(f"scan_flush: {netlist_path}")
    print(f"scan_flush: {sum(len(chain['flops']) for chain in chains)} of {scan_flops} scan flops in chains")
    faults = []
    if shared:
        faults.append(f"{len(shared)} flops in more than one chain")
    if orphans:
        faults.append(f"{len(orphans)} scan flops in no chain")
    if plain_flops:
        faults.append(f"{plain_flops} flops without scan")

    # Shift
    if arguments.full:
        simulated = netlist_path
        print(f"scan_flush: simulating all {len(netlist.instances)} cells")
    else:
        text, count = shift_cone(netlist, directions)
        simulated = work / "srde_shift.v"
        simulated.write_text(text)
        print(f"scan_flush: simulating {count} of {len(netlist.instances)} cells in the shift cone")
    cycles = max(2 * len(chain["flops"]) + MARGIN for chain in chains)
    generator = random.Random(SEED)
    patterns = [[generator.getrandbits(1) for _ in range(CHAINS)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in patterns))
    write_testbench(netlist, cycles, work / "scan_flush_tb.sv")
    samples = simulate(simulated, work / "cells.v", work / "scan_flush_tb.sv", work)
    if len(samples) != cycles or any(len(sample) != CHAINS for sample in samples):
        fail(f"simulation wrote {len(samples)} of {cycles} samples, log {work / 'sim.log'}")

    # Results
    print(f"{'chain':<7}{'clock':<7}{'flops':>7}  {'parity':<8}{'result'}")
    for chain in chains:
        index = chain["index"]
        length = len(chain["flops"])
        mismatches, unknown, first = compare(chain, patterns, samples)
        notes = []
        if chain["error"]:
            notes.append(f"broken, {chain['error']}")
            faults.append(f"chain {index} broken")
        elif length == 0:
            notes.append("no flops")
            faults.append(f"chain {index} empty")
        if mismatches:
            notes.append(f"{mismatches} of {length + MARGIN} bits wrong, {unknown} X or Z, first at bit {first}")
            faults.append(f"chain {index} shift mismatch")
        clocks = ",".join(sorted(chain["clocks"])) or "-"
        parity = "invert" if chain["inversions"] % 2 else "true"
        print(f"{index:<7}{clocks:<7}{length:>7}  {parity:<8}{'; '.join(notes) or 'pass'}")
    print(f"scan_flush: {cycles} shift cycles, {time.monotonic() - started:.0f} s")

    if faults:
        fail(", ".join(faults))
    print("scan_flush: PASS")


if __name__ == "__main__":
    main()
