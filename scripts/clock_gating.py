#!/usr/bin/env python3
# ============================================================================
# clock_gating.py    Clock gating and scan share against the tables
# ============================================================================

import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SCAN_FLOP = re.compile(r"^SDF")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CELL_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
GATE_CELL_INSTANCE = "u_icg"
TEST_ENABLE = "scan_en"
BYPASS_BUFFER = "BUFx2_ASAP7_75t_L"

TABLE_KINDS = {
    frozenset(("group", "registers", "gates", "enable")): "gated",
    frozenset(("ungated group", "registers", "reason")): "ungated",
    frozenset(("non-scan group", "registers", "reason")): "non-scan",
}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Flat netlist
# ----------------------------------------------------------------------------

def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}          # instance -> master
        self.pins = {}               # instance -> {pin: net}
        self.aliases = {}            # net -> the net assigned to it
        self.read()

    def declare(self, statement):
        words = re.match(r"^(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$",
                         statement, re.S)
        direction, msb, lsb, names = words.groups()
        for name in (plain(part) for part in names.split(",")):
            if not name:
                continue
            if msb is None:
                bits = [name]
            else:
                low, high = sorted((int(msb), int(lsb)))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

    def read(self):
        text = read_text(self.path)
        text = re.sub(r"/\*.*?\*/", " ", re.sub(r"//[^\n]*", " ", text), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise CheckError(f"{self.path}: {len(modules)} modules, expected one flat module")
        self.design, _, body = modules[0]

        instance = re.compile(r"^(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            keyword = statement.split()[0]
            if keyword in ("input", "output", "inout"):
                self.declare(statement)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                sides = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if sides is None:
                    raise CheckError(f"{self.path}: unparsed statement: {statement[:120]}")
                self.aliases[plain(sides.group(1))] = plain(sides.group(2))
            else:
                match = instance.match(statement)
                if match is None:
                    raise CheckError(f"{self.path}: unparsed statement: {statement[:120]}")
                master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
                self.instances[name] = master
                self.pins[name] = {pin: plain(net) for pin, net in connection.findall(pins)
                                   if not net.startswith("{")}
        if not self.instances:
            raise CheckError(f"{self.path}: no instances read")

    def drivers(self, macro_outputs):
        driver = {}
        for name, pins in self.pins.items():
            outputs = macro_outputs.get(self.instances[name], CELL_OUTPUTS)
            for pin, net in pins.items():
                if pin in outputs:
                    driver[net] = (name, pin)
        return driver


# ----------------------------------------------------------------------------
# Tables of the documents
# ----------------------------------------------------------------------------

class Row:
    def __init__(self, kind, source, cells):
        self.kind = kind
        self.source = source
        self.group = cells["group"]
        self.patterns = re.findall(r"``([^`]+)``", cells["registers"])
        self.gates = None
        self.flops = []
        self.gate_names = set()
        if kind == "gated":
            try:
                self.gates = int(cells["gates"].replace(",", ""))
            except ValueError:
                raise CheckError(f"{source}: gate count '{cells['gates']}' is not a number")
        elif not cells.get("reason"):
            raise CheckError(f"{source}: group '{self.group}' gives no reason")
        if not self.patterns:
            raise CheckError(f"{source}: group '{self.group}' names no registers")
        # A star stands for any part of one level of the name
        expression = "|".join(re.escape(pattern).replace(r"\*", r"[^.]*") for pattern in self.patterns)
        self.match = re.compile(rf"(?:{expression})(?:\[\d+\])*$").match


def table_spans(line):
    return [match.span() for match in re.finditer(r"=+", line)]


def cell_texts(line, spans):
    cells = []
    for column, (start, _) in enumerate(spans):
        stop = spans[column + 1][0] if column + 1 < len(spans) else None
        cells.append(line[start:stop].strip())
    return cells


def find_tables(lines):
    """Yields (kind, header line, body first line, body end line, spans, keys)
    for every simple table whose header names one of the table kinds."""
    border = re.compile(r"^=+( +=+)+\s*$")
    index = 0
    while index < len(lines):
        if not border.match(lines[index]) or index + 2 >= len(lines) or not border.match(lines[index + 2]):
            index += 1
            continue
        spans = table_spans(lines[index])
        keys = [cell.lower() for cell in cell_texts(lines[index + 1], spans)]
        end = next((number for number in range(index + 3, len(lines)) if border.match(lines[number])), None)
        if end is None:
            raise CheckError(f"table at line {index + 1} has no closing border")
        kind = TABLE_KINDS.get(frozenset(keys))
        if kind is not None:
            yield kind, index + 1, index + 3, end, spans, keys
        index = end + 1


def read_tables(path):
    lines = read_text(path).splitlines()
    rows = []
    try:
        tables = list(find_tables(lines))
    except CheckError as error:
        raise CheckError(f"{path}: {error}")
    for kind, _, first, end, spans, keys in tables:
        keys = ["group" if key.endswith("group") else key for key in keys]
        current = None
        for number in range(first, end):
            if not lines[number].strip():
                continue
            cells = dict(zip(keys, cell_texts(lines[number], spans)))
            if cells["group"]:
                current = {"source": f"{path}:{number + 1}", "cells": cells}
                rows.append((kind, current))
            elif current is None:
                raise CheckError(f"{path}:{number + 1}: continuation line before the first row")
            else:
                for key, cell in cells.items():
                    if cell:
                        current["cells"][key] = f"{current['cells'][key]} {cell}".strip()
    return [Row(kind, entry["source"], entry["cells"]) for kind, entry in rows]


# ----------------------------------------------------------------------------
# Clock trace
# ----------------------------------------------------------------------------

def register_name(instance):
    return instance.split("$", 1)[0]


def unit_of(register):
    parts = register.split(".")[:-1]
    while parts and not parts[-1].startswith("u_"):
        parts.pop()
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def group_of(register):
    return re.sub(r"\[\d+\]", "[*]", re.sub(r"(\[\d+\])+$", "", register))


def trace(netlist, driver, net):
    """Follows a clock net back through buffers, inverters and gates to a
    port, and returns the nearest gate (or None) and the port."""
    gate = None
    seen = set()
    while True:
        net = netlist.aliases.get(net, net)
        if net in seen:
            raise CheckError(f"loop through net {net}")
        seen.add(net)
        if net in netlist.inputs:
            return gate, net
        if net not in driver:
            raise CheckError(f"net {net} has no driver")
        name, pin = driver[net]
        master = netlist.instances[name]
        if CLOCK_GATE.match(master) and pin == "GCLK":
            gate = gate or name
            net = netlist.pins[name].get("CLK")
        elif BUFFER.match(master) and pin == "Y":
            net = netlist.pins[name].get("A")
        else:
            raise CheckError(f"net {net} is driven by {name} ({master}) pin {pin}")
        if net is None:
            raise CheckError(f"{name} ({master}) has no input connected")


def analyse(netlist, macros):
    driver = netlist.drivers({design: level["outputs"] for design, level in macros.items()})
    flops = {}
    faults = []
    untraced = []

    for name, master in netlist.instances.items():
        if not SEQUENTIAL.match(master):
            continue
        clock = netlist.pins[name].get("CLK")
        try:
            if clock is None:
                raise CheckError("no clock pin connected")
            gate, root = trace(netlist, driver, clock)
        except CheckError as error:
            untraced.append(f"{name}: {error}")
            continue
        flops[name] = {"register": register_name(name), "scan": bool(SCAN_FLOP.match(master)),
                       "gate": gate, "root": root}
    if untraced:
        faults.append(f"{len(untraced)} flops trace to no gate or clock port, such as {untraced[0]}")

    # Every gate is the cell inside the wrapper, with scan_en as its test enable
    gates = {}
    for name, master in netlist.instances.items():
        if not CLOCK_GATE.match(master):
            continue
        gates[name] = 0
        if name.rpartition(".")[2] != GATE_CELL_INSTANCE:
            faults.append(f"clock gate {name} ({master}) is not the cell of a clock gate wrapper")
        try:
            _, enable_root = trace(netlist, driver, netlist.pins[name].get("SE", ""))
        except CheckError:
            enable_root = None
        if enable_root != TEST_ENABLE:
            faults.append(f"clock gate {name}: test enable is not driven from {TEST_ENABLE}")
    for flop in flops.values():
        if flop["gate"] is not None:
            gates[flop["gate"]] += 1
    idle = sorted(name for name, count in gates.items() if count == 0)
    if idle:
        faults.append(f"{len(idle)} clock gates drive no flop, such as {idle[0]}")

    macro_clocks = {}
    for name, master in netlist.instances.items():
        if master not in macros:
            continue
        for pin in macros[master]["clocks"]:
            try:
                if pin not in netlist.pins[name]:
                    raise CheckError("not connected")
                macro_clocks[(name, pin)] = trace(netlist, driver, netlist.pins[name][pin])
            except CheckError as error:
                faults.append(f"clock pin {pin} of {name}: {error}")
    return flops, gates, macro_clocks, faults


# ----------------------------------------------------------------------------
# Comparison with the tables
# ----------------------------------------------------------------------------

def compare(flops, gates, rows):
    faults = []
    for row in rows:
        row.flops = [name for name, flop in flops.items() if row.match(flop["register"])]

    # A flop belongs to one gated group at most, and an ungated group claims
    # only the flops of its patterns that are not behind a gate.
    for kind in ("gated", "ungated", "non-scan"):
        owner = {}
        for row in rows:
            if row.kind != kind:
                continue
            for name in row.flops:
                if kind == "ungated" and flops[name]["gate"] is not None:
                    continue
                if name in owner:
                    faults.append(f"{flops[name]['register']} is in groups '{owner[name].group}' "
                                  f"({owner[name].source}) and '{row.group}' ({row.source})")
                owner[name] = row

    for row in rows:
        label = f"{row.source}: group '{row.group}'"
        if row.kind == "gated":
            if not row.flops:
                faults.append(f"{label} matches no flop of the netlist")
                continue
            ungated = sorted(flops[name]["register"] for name in row.flops if flops[name]["gate"] is None)
            if ungated:
                faults.append(f"{label}: {len(ungated)} of its {len(row.flops)} flops are not behind a clock gate, "
                              f"such as {ungated[0]}")
            row.gate_names = {flops[name]["gate"] for name in row.flops} - {None}
            if len(row.gate_names) != row.gates:
                faults.append(f"{label}: the table gives {row.gates} gates, the netlist has {len(row.gate_names)}")
        elif row.kind == "ungated":
            row.flops = [name for name in row.flops if flops[name]["gate"] is None]
            if not row.flops:
                faults.append(f"{label} matches no ungated flop of the netlist")
        else:
            scanned = sorted(flops[name]["register"] for name in row.flops if flops[name]["scan"])
            if not row.flops or scanned:
                faults.append(f"{label} matches {len(row.flops)} flops, {len(scanned)} of them scan flops")

    listed = set().union(*(row.gate_names for row in rows if row.kind == "gated"))
    unlisted = sorted(name for name, count in gates.items() if count and name not in listed)
    if unlisted:
        faults.append(f"{len(unlisted)} clock gates are in no gated group of the tables, such as {unlisted[0]}")

    named = set().union(*(set(row.flops) for row in rows if row.kind == "ungated"))
    exempt = set().union(*(set(row.flops) for row in rows if row.kind == "non-scan"))
    unnamed = {}
    plain_flops = {}
    for name, flop in flops.items():
        if flop["gate"] is None and name not in named:
            unnamed.setdefault(group_of(flop["register"]), []).append(name)
        if not flop["scan"] and name not in exempt:
            plain_flops.setdefault(group_of(flop["register"]), []).append(name)
    for group, names in sorted(unnamed.items()):
        faults.append(f"ungated group {group} ({len(names)} flops) is not named in the tables")
    for group, names in sorted(plain_flops.items()):
        faults.append(f"non-scan group {group} ({len(names)} flops) is not named in the tables")
    return faults


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def shares(flops):
    flops = list(flops)
    return len(flops), sum(flop["gate"] is not None for flop in flops), sum(flop["scan"] for flop in flops)


def print_units(design, flops, gates):
    units = {}
    for flop in flops.values():
        entry = units.setdefault(unit_of(flop["register"]) or design, {"flops": [], "gates": set()})
        entry["flops"].append(flop)
        entry["gates"].add(flop["gate"])
    width = max(len(unit) for unit in units)
    print(f"{'Unit':<{width}}  {'Flops':>6}  {'Gates':>5}  {'Gated':>6}  {'Share':>6}  {'Scan':>6}  {'Share':>6}")
    listing = [(unit, entry["flops"], len(entry["gates"] - {None})) for unit, entry in sorted(units.items())]
    for unit, unit_flops, gate_count in listing + [("total", flops.values(), len(gates))]:
        total, gated, scan = shares(unit_flops)
        print(f"{unit:<{width}}  {total:>6}  {gate_count:>5}  {gated:>6}  {percent(gated, total):>5.1f}%  "
              f"{scan:>6}  {percent(scan, total):>5.1f}%")


def print_rows(rows):
    width = max([len(row.group) for row in rows] + [5])
    print(f"{'Group':<{width}}  {'Kind':<8}  {'Flops':>6}  {'Gates':>10}  Source")
    for row in rows:
        gates = f"{len(row.gate_names)} of {row.gates}" if row.kind == "gated" else ""
        print(f"{row.group:<{width}}  {row.kind:<8}  {len(row.flops):>6}  {gates:>10}  {row.source}")


def command_check(args):
    try:
        macros = {}
        for path in args.macro:
            level = Netlist(path)
            flops, gates, _, faults = analyse(level, {})
            if faults:
                raise CheckError(f"{path}: " + "; ".join(faults))
            macros[level.design] = {"outputs": level.outputs, "flops": flops,
                                    "clocks": sorted({flop["root"] for flop in flops.values()})}

        netlist = Netlist(args.netlist)
        rows = [row for path in args.doc for row in read_tables(path)]
        if not any(row.kind == "gated" for row in rows):
            raise CheckError(f"no table of gated groups in {', '.join(args.doc)}")
        if not any(row.kind == "ungated" for row in rows):
            raise CheckError(f"no table of ungated groups in {', '.join(args.doc)}")
        flops, gates, macro_clocks, faults = analyse(netlist, macros)
        if not flops:
            raise CheckError(f"{args.netlist}: no flops")
        faults += compare(flops, gates, rows)
    except CheckError as error:
        print(f"CLOCK GATING FAIL: {error}")
        return 1

    print(f"{netlist.design}: {args.netlist}")
    print_units(netlist.design, flops, gates)
    print()
    print_rows(rows)

    level_total, level_gated, level_scan = shares(flops.values())
    total, gated, scan = level_total, level_gated, level_scan
    for design, level in macros.items():
        instances = sorted(name for name, master in netlist.instances.items() if master == design)
        if not instances:
            faults.append(f"no instance of {design} in {args.netlist}")
            continue
        print()
        sources = {}
        for (name, pin), (gate, root) in sorted(macro_clocks.items()):
            if netlist.instances[name] == design:
                source = f"through {gate} from {root}" if gate else f"from {root}"
                sources.setdefault((pin, source), []).append(name)
        for (pin, source), names in sorted(sources.items()):
            print(f"Pin {pin} of {len(names)} x {design}: {source}")
        inner_total, inner_gated, inner_scan = shares(level["flops"].values())
        total += len(instances) * inner_total
        gated += len(instances) * inner_gated
        scan += len(instances) * inner_scan
        print(f"{netlist.design} and {len(instances)} x {design}: {total} flops, "
              f"{gated} gated ({percent(gated, total):.1f}%), {scan} scan ({percent(scan, total):.1f}%)")

    print()
    for fault in faults:
        print(f"  {fault}")
    whole = f"; with the partitions {total} flops, {percent(gated, total):.1f}% gated" if macros else ""
    print(f"CLOCK GATING {'FAIL' if faults else 'PASS'} {netlist.design}: {len(faults)} faults, "
          f"{level_total} flops, {percent(level_gated, level_total):.1f}% gated, "
          f"{percent(level_scan, level_total):.1f}% scan{whole}")
    return 1 if faults else 0


# ----------------------------------------------------------------------------
# Bad inputs for the fault targets
# ----------------------------------------------------------------------------

# The gate cell becomes a buffer from its clock input to its output, so every
# flop behind it runs on the free clock.
def command_bypass(args):
    text = read_text(args.netlist)
    target = f"{args.gate}.{GATE_CELL_INSTANCE}"
    statement = re.compile(r"^(\s*)(ICG\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    replaced = 0

    def replace(match):
        nonlocal replaced
        if plain(match.group(3)) != target:
            return match.group(0)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(4)))
        replaced += 1
        return f"{match.group(1)}{BYPASS_BUFFER} {match.group(3)} (.A({pins['CLK']}),\n    .Y({pins['GCLK']}));"

    text = statement.sub(replace, text)
    if replaced != 1:
        print(f"clock gating: found {replaced} cells {target}, expected 1")
        return 1
    with open(args.output, "w") as output:
        output.write(text)
    print(f"clock gating: {target} bypassed in {args.output}")
    return 0


def command_extra_group(args):
    lines = read_text(args.doc).splitlines()
    tables = [table for table in find_tables(lines) if table[0] == "gated"]
    if not tables:
        print(f"clock gating: no table of gated groups in {args.doc}")
        return 1
    _, _, first, _, spans, keys = tables[0]
    values = {"group": args.group, "registers": args.registers, "gates": str(args.gates), "enable": args.enable}
    row = ""
    for column, ((start, end), key) in enumerate(zip(spans, keys)):
        text = values[key]
        if column + 1 < len(spans) and len(text) > end - start:
            print(f"clock gating: '{text}' is wider than the column {key}")
            return 1
        row = row.ljust(start) + text
    lines.insert(first, row.rstrip())
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"clock gating: group '{args.group}' added to {args.output}, line {first + 1}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Clock gating and scan share against the tables")
    commands = parser.add_subparsers(dest="command", required=True)

    check = commands.add_parser("check")
    check.add_argument("--netlist", required=True)
    check.add_argument("--doc", action="append", required=True)
    check.add_argument("--macro", action="append", default=[])
    check.set_defaults(run=command_check)

    bypass = commands.add_parser("bypass")
    bypass.add_argument("--netlist", required=True)
    bypass.add_argument("--gate", required=True)
    bypass.add_argument("--output", required=True)
    bypass.set_defaults(run=command_bypass)

    extra = commands.add_parser("extra-group")
    extra.add_argument("--doc", required=True)
    extra.add_argument("--group", required=True)
    extra.add_argument("--registers", required=True)
    extra.add_argument("--gates", type=int, required=True)
    extra.add_argument("--enable", required=True)
    extra.add_argument("--output", required=True)
    extra.set_defaults(run=command_extra_group)

    args = parser.parse_args()
    try:
        return args.run(args)
    except CheckError as error:
        print(f"CLOCK GATING FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
