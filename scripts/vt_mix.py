#!/usr/bin/env python3
# ============================================================================
# vt_mix.py          Threshold voltage mix of a netlist or DEF
# ============================================================================

import argparse
import re
import sys

FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
FLAVOUR_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}


class Level:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.instances = {}          # instance -> master
        self.pins = {}               # instance -> {pin: net}
        self.port_nets = {}          # port -> net


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_def(path):
    level = Level(path)
    section = None
    statement = ""
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and level.design is None:
                level.design = words[1]
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            fields = statement.split()
            statement = ""
            if fields[0] != "-":
                continue
            if section == "COMPONENTS":
                level.instances[fields[1]] = fields[2]
            else:
                net = fields[1]
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(fields[2:])):
                    if inst == "PIN":
                        level.port_nets[pin] = net
                    else:
                        level.pins.setdefault(inst, {})[pin] = net
    return level


def read_verilog(path):
    level = Level(path)
    with open(path) as text:
        source = re.sub(r"//.*", "", text.read())
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    module = re.search(r"\bmodule\s+(\S+?)\s*[(;]", source)
    if module is None:
        sys.exit(f"vt mix: {path}: no module")
    level.design = module.group(1)
    body = source[module.end():]
    for port in re.findall(r"^\s*(?:input|output|inout)\b(?:\s*\[[^]]*\])?\s*([^;]+);", body, re.M):
        for name in port.split(","):
            name = name.strip()
            level.port_nets[name] = name
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in instance.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        name = name.lstrip("\\")
        level.instances[name] = master
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            level.pins.setdefault(name, {})[pin] = net.lstrip("\\").strip()
    return level


def read_level(path):
    with open(path) as text:
        head = text.read(4096)
    if re.search(r"^\s*VERSION\s", head, re.M) or re.search(r"^\s*DESIGN\s", head, re.M):
        return read_def(path)
    return read_verilog(path)


# ----------------------------------------------------------------------------
# Clock tree cells: everything from a clock port to the clock pins
# ----------------------------------------------------------------------------

def clock_cells(level, clock_ports):
    loads = {}
    for inst, pins in level.pins.items():
        for pin, net in pins.items():
            loads.setdefault(net, []).append((inst, pin))
    frontier = [level.port_nets[port] for port in clock_ports if port in level.port_nets]
    found = set()
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in loads.get(net, []):
            master = level.instances.get(inst, "")
            pins = level.pins[inst]
            if CLOCK_GATE.match(master) and pin == "CLK":
                found.add(inst)
                if "GCLK" in pins:
                    frontier.append(pins["GCLK"])
            elif CLOCK_BUFFER.match(master) and pin == "A":
                found.add(inst)
                if "Y" in pins:
                    frontier.append(pins["Y"])
    return found, seen, [port for port in clock_ports if port not in level.port_nets]


# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

def count(level, clock_ports):
    figures = {"cells": 0, "flavour": {}, "physical": 0, "macros": {}, "faults": []}
    clocked, clock_nets, missing = clock_cells(level, clock_ports)
    slow_flops = []
    slow_clock_cells = []
    untraced = 0
    for inst, master in level.instances.items():
        if PHYSICAL.match(master):
            figures["physical"] += 1
            continue
        match = FLAVOUR.search(master)
        if match is None:
            figures["macros"].setdefault(master, []).append(inst)
            continue
        flavour = FLAVOUR_NAMES[match.group(1)]
        figures["cells"] += 1
        figures["flavour"][flavour] = figures["flavour"].get(flavour, 0) + 1
        if SEQUENTIAL.match(master):
            if flavour != "LVT":
                slow_flops.append(f"{inst} ({master})")
            if level.pins.get(inst, {}).get("CLK") not in clock_nets:
                untraced += 1
        elif flavour != "LVT" and inst in clocked:
            slow_clock_cells.append(f"{inst} ({master})")

    if missing:
        figures["faults"].append(f"no clock port {', '.join(missing)}")
    if slow_flops:
        figures["faults"].append(f"{len(slow_flops)} flops not LVT, such as {sorted(slow_flops)[0]}")
    if slow_clock_cells:
        figures["faults"].append(f"{len(slow_clock_cells)} clock tree cells not LVT, "
                                 f"such as {sorted(slow_clock_cells)[0]}")
    # A flop whose clock was not traced hides the cells in front of it.
    if untraced:
        figures["faults"].append(f"{untraced} flops with a clock pin that the trace did not reach")
    figures["clock_cells"] = len(clocked)
    return figures


def share(slvt, cells):
    return 100.0 * slvt / cells if cells else 0.0


def main():
    parser = argparse.ArgumentParser(description="Threshold voltage mix of a netlist or DEF")
    parser.add_argument("files", nargs="+", help="DEF or Verilog netlist, one a level")
    parser.add_argument("--limit", type=float, default=35.0, help="highest SLVT share in percent")
    parser.add_argument("--clocks", default="clk,ring_clk", help="clock ports, comma separated")
    args = parser.parse_args()
    clock_ports = [port for port in args.clocks.split(",") if port]

    levels = {}
    for path in args.files:
        level = read_level(path)
        if not level.instances:
            print(f"vt mix: {path}: no instances read")
            return 1
        if level.design in levels:
            print(f"vt mix: {path}: a second file of {level.design}")
            return 1
        levels[level.design] = (level, count(level, clock_ports))

    failed = 0
    print(f"{'level':<14}{'cells':>9}{'LVT':>9}{'SLVT':>9}{'other':>7}{'share':>9}"
          f"{'flops':>8}{'clock':>7}  result")
    for design, (level, figures) in levels.items():
        cells = figures["cells"]
        slvt = figures["flavour"].get("SLVT", 0)
        lvt = figures["flavour"].get("LVT", 0)
        other = cells - slvt - lvt
        flops = sum(1 for master in level.instances.values()
                    if SEQUENTIAL.match(master) and FLAVOUR.search(master))
        faults = list(figures["faults"])
        if cells == 0:
            faults.append("no standard cells")
        if share(slvt, cells) > args.limit:
            faults.append(f"SLVT share {share(slvt, cells):.1f}% over {args.limit:.0f}%")
        result = "PASS" if not faults else "FAIL"
        print(f"{design:<14}{cells:>9}{lvt:>9}{slvt:>9}{other:>7}{share(slvt, cells):>8.1f}%"
              f"{flops:>8}{figures['clock_cells']:>7}  {result}")
        for fault in faults:
            print(f"  {fault}")
        if faults:
            failed += 1

    # A level that holds other given levels as macros is counted with their cells
    for design, (level, figures) in levels.items():
        expanded = {master: insts for master, insts in figures["macros"].items() if master in levels}
        if not expanded:
            continue
        cells = figures["cells"]
        slvt = figures["flavour"].get("SLVT", 0)
        for master, insts in expanded.items():
            inner = levels[master][1]
            cells += len(insts) * inner["cells"]
            slvt += len(insts) * inner["flavour"].get("SLVT", 0)
        left = sorted(set(figures["macros"]) - set(expanded))
        result = "PASS"
        notes = []
        if left:
            result = "FAIL"
            notes.append(f"macros without a level: {', '.join(left)}")
        if share(slvt, cells) > args.limit:
            result = "FAIL"
            notes.append(f"SLVT share {share(slvt, cells):.1f}% over {args.limit:.0f}%")
        parts = " + ".join(f"{len(insts)} x {master}" for master, insts in expanded.items())
        print(f"{design + ' flat':<14}{cells:>9}{'':>9}{slvt:>9}{'':>7}{share(slvt, cells):>8.1f}%"
              f"{'':>8}{'':>7}  {result}  ({design} own cells + {parts})")
        for note in notes:
            print(f"  {note}")
        if result == "FAIL":
            failed += 1

    print(f"VT MIX {'FAIL' if failed else 'PASS'}: SLVT at most {args.limit:.0f}% of standard cells, "
          f"flops and clock cells LVT")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
