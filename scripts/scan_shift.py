#!/usr/bin/env python3
# ============================================================================
# scan_shift.py      Scan chain tables and cut-chain netlist copies
# ============================================================================

import argparse
import re
import sys

CHAIN_CLOCKS = ["clk"] * 12 + ["ring_clk"]
MAX_LENGTH = 600

TILE_MODULE = "mcr_tile"
TILES = 8
TILE_CHAINS = len(CHAIN_CLOCKS)
TOP_CHAINS = {bit: "clk" for bit in range(104, 127)} | {127: "ring_clk"}
BLOCK_CHAINS = TILES * TILE_CHAINS + len(TOP_CHAINS)
SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|\S+)\s*\(")


def plain_name(name):
    """Drops Verilog escapes and the database's bracket escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_report(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 3 or not words[0].isdigit():
                sys.exit(f"scan shift: {path}:{number}: unparsed line: {line.rstrip()}")
            chain = int(words[0])
            chains.setdefault(chain, {"clock": words[1], "flops": []})
            if chains[chain]["clock"] != words[1]:
                sys.exit(f"scan shift: {path}:{number}: chain {chain} changes clock")
            chains[chain]["flops"].append(plain_name(words[2]))
    return chains


def read_scan_flops(path):
    flops = []
    with open(path) as netlist:
        for line in netlist:
            match = SCAN_FLOP.match(line)
            if match:
                flops.append(plain_name(match.group(2)))
    return flops


# Every scan flop of the netlist must be on exactly one chain of its clock.
def chain_errors(chains, flops, clocks, netlist_name):
    errors = []

    if sorted(chains) != sorted(clocks):
        errors.append(f"chains {sorted(chains)} in the report, expected {min(clocks)} to {max(clocks)}")
    for chain, entry in sorted(chains.items()):
        if chain in clocks and entry["clock"] != clocks[chain]:
            errors.append(f"chain {chain} is on {entry['clock']}, expected {clocks[chain]}")
        if len(entry["flops"]) > MAX_LENGTH:
            errors.append(f"chain {chain} holds {len(entry['flops'])} flops, over {MAX_LENGTH}")

    listed = {}
    for chain, entry in chains.items():
        for flop in entry["flops"]:
            if flop in listed:
                errors.append(f"{flop} is on chains {listed[flop]} and {chain}")
            listed[flop] = chain
    in_netlist = set(flops)
    missing = sorted(in_netlist - set(listed))
    extra = sorted(set(listed) - in_netlist)
    if missing:
        errors.append(f"{len(missing)} scan flops of the netlist are on no chain, such as {missing[0]}")
    if extra:
        errors.append(f"{len(extra)} chain entries are not in the netlist, such as {extra[0]}")
    if not flops:
        errors.append(f"no scan flop in {netlist_name}")
    return errors


def command_chains(args):
    chains = read_report(args.report)
    flops = read_scan_flops(args.netlist)
    errors = chain_errors(chains, flops, dict(enumerate(CHAIN_CLOCKS)), args.netlist)

    for error in errors:
        print(f"scan shift: {error}")
    if errors:
        return 1

    with open(args.output, "w") as output:
        for chain, entry in sorted(chains.items()):
            output.write(f"+chain{chain}_length={len(entry['flops'])}\n")
    print(f"scan shift: {len(chains)} chains, {len(flops)} scan flops, lengths "
          + " ".join(str(len(entry["flops"])) for _, entry in sorted(chains.items())))
    return 0


# The flop in the middle of the chain takes its scan input from a constant.
def command_cut(args):
    chains = read_report(args.report)
    if args.chain not in chains:
        sys.exit(f"scan shift: no chain {args.chain} in {args.report}")
    flops = chains[args.chain]["flops"]
    target = flops[len(flops) // 2]

    with open(args.netlist) as netlist:
        text = netlist.read()
    statement = re.compile(r"(^\s*SDF\w+\s+(\\\S+|\S+)\s*\()(.*?)(\);)", re.M | re.S)
    cut = 0

    def replace(match):
        nonlocal cut
        if plain_name(match.group(2)) != target:
            return match.group(0)
        pins, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", match.group(3))
        cut += count
        return match.group(1) + pins + match.group(4)

    text = statement.sub(replace, text)
    if cut != 1:
        sys.exit(f"scan shift: found {cut} scan inputs of {target} to cut, expected 1")
    with open(args.output, "w") as output:
        output.write(text)
    print(f"scan shift: chain {args.chain} cut at {target}, flop {len(flops) // 2 + 1} of {len(flops)}")
    return 0


# ----------------------------------------------------------------------------
# Structural netlist
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S", re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*$")
PORT_DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


def read_cell_pins(paths):
    """Pin directions of the cell models, by cell and pin."""
    cells = {}
    for path in paths:
        with open(path) as models:
            text = models.read()
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.M | re.S):
            cells[match.group(1)] = {pin: direction for direction, pin in PORT_DECLARATION.findall(match.group(2))}
    return cells


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        with open(path) as netlist:
            text = netlist.read()
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'a token'}, found {token} "
                               f"at token {self.position}")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\") and SIMPLE_NAME.match(token[1:]):
            return token[1:]
        if not (token.startswith("\\") or SIMPLE_NAME.match(token)):
            raise NetlistError(f"{self.path}: expected a name, found {token}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {token}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module_body(Module(self.name()))
            modules[module.name] = module
        return modules

    def module_body(self, module):
        self.take("(")
        while self.take() != ")":
            pass
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range()
                names = [self.name()]
                while self.peek() == ",":
                    self.take(",")
                    names.append(self.name())
                self.take(";")
                for name in names:
                    if token != "wire":
                        module.ports[name] = token
                    if bits is not None:
                        module.ranges[name] = bits
            elif token == "assign":
                self.take()
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                if len(target) != len(source):
                    raise NetlistError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                module.assigns.extend(zip(target, source))
            else:
                cell = self.name()
                instance = self.name()
                pins = {}
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.name()
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, pins))

    # A list of bit names, most significant first
    def expression(self, module):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: the netlist ends inside an expression")
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if re.match(r"\d+'[bB]", token):
            self.take()
            width, value = token.split("'")
            value = value[1:].replace("_", "").rjust(int(width), "0")
            return [f"1'b{bit}" for bit in value]
        if token[0].isdigit():
            raise NetlistError(f"{self.path}: constant {token} is not binary")
        name = self.name()
        if self.peek() != "[":
            return module.port_bits(name)
        self.take("[")
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Connectivity:
    """Driver and loads of every net of one module."""

    def __init__(self, module, cells, macros):
        self.module = module
        self.driver = {}
        self.loads = {}
        self.instance_pins = {}
        self.instance_of = {}
        self.assign_of = dict(module.assigns)
        for port, direction in module.ports.items():
            for bit in module.port_bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit, None)
        for target, source in module.assigns:
            self.add_driver(target, ("assign", target, None))
            self.loads.setdefault(source, []).append(("assign", target, None))
        for cell, instance, pins in module.instances:
            if cell in macros:
                directions = {}
                for port, direction in macros[cell].ports.items():
                    for bit in macros[cell].port_bits(port):
                        directions[bit] = direction
                bit_pins = {}
                for pin, bits in pins.items():
                    pin_bits = macros[cell].port_bits(pin)
                    if bits and len(bits) != len(pin_bits):
                        raise NetlistError(f"{instance}.{pin}: {len(bits)} bits on a pin of {len(pin_bits)}")
                    bit_pins.update(zip(pin_bits, bits))
            elif cell in cells:
                directions = cells[cell]
                bit_pins = {}
                for pin, bits in pins.items():
                    if len(bits) > 1:
                        raise NetlistError(f"{instance}.{pin}: {len(bits)} bits on a cell pin")
                    if bits:
                        bit_pins[pin] = bits[0]
            else:
                raise NetlistError(f"{module.name}: no model or netlist for cell {cell} of {instance}")
            self.instance_of[plain_name(instance)] = instance
            for pin, net in bit_pins.items():
                if pin not in directions:
                    raise NetlistError(f"{instance}: {cell} has no pin {pin}")
                if directions[pin] == "output":
                    self.add_driver(net, (cell, instance, pin))
                else:
                    self.loads.setdefault(net, []).append((cell, instance, pin))
                self.instance_pins.setdefault(instance, {})[pin] = net

    def add_driver(self, net, driver):
        if net in self.driver:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers")
        self.driver[net] = driver

    # From an input port bit through buffers and inverters to the one pin
    # it feeds: (cell, instance, pin, inversions)
    def forward(self, net):
        inversions = 0
        for _ in range(64):
            loads = self.loads.get(net, [])
            if len(loads) != 1:
                raise NetlistError(f"{self.module.name}: {net} feeds {len(loads)} pins, expected 1")
            cell, instance, pin = loads[0]
            if cell == "assign":
                net = instance
            elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                inversions += bool(INVERTER_CELL.match(cell))
                net = self.pin_net(instance, "Y")
            else:
                return cell, instance, pin, inversions
        raise NetlistError(f"{self.module.name}: no end to the path from {net}")

    # From an output port bit back through buffers and inverters to its
    # driving pin
    def backward(self, net):
        inversions = 0
        for _ in range(64):
            if net not in self.driver:
                raise NetlistError(f"{self.module.name}: {net} has no driver")
            cell, instance, pin = self.driver[net]
            if cell == "assign":
                net = self.assign_of[instance]
            elif BUFFER_CELL.match(cell) or INVERTER_CELL.match(cell):
                inversions += bool(INVERTER_CELL.match(cell))
                net = self.pin_net(instance, "A")
            else:
                return cell, instance, pin, inversions
        raise NetlistError(f"{self.module.name}: no end to the path into {net}")

    def pin_net(self, instance, pin):
        net = self.instance_pins.get(instance, {}).get(pin)
        if net is None:
            raise NetlistError(f"{self.module.name}: {instance}.{pin} is unconnected")
        return net


def port_index(bit, port):
    match = re.fullmatch(re.escape(port) + r"\[(\d+)\]", bit)
    return int(match.group(1)) if match else None


# ----------------------------------------------------------------------------
# Block chains
# ----------------------------------------------------------------------------

# Ends of one level's chains at its own scan ports: for each chain, the
# flop or macro pin at scan_in[chain] and at scan_out[chain], and the
# inverters on the way.
def port_ends(connectivity, bits):
    ends = {}
    for bit in bits:
        head = connectivity.forward(f"scan_in[{bit}]")
        tail = connectivity.backward(f"scan_out[{bit}]")
        ends[bit] = (head, tail)
    return ends


def flop_end_errors(level, bit, chain, head, tail):
    errors = []
    first, last = chain["flops"][0], chain["flops"][-1]
    if not head[0].startswith("SDF") or head[2] != "SI" or plain_name(head[1]) != first:
        errors.append(f"{level} scan_in[{bit}] reaches {head[1]}.{head[2]}, not the SI pin of {first}")
    if not tail[0].startswith("SDF") or tail[2] != "QN" or plain_name(tail[1]) != last:
        errors.append(f"{level} scan_out[{bit}] comes from {tail[1]}.{tail[2]}, not the QN pin of {last}")
    return errors


# Inverters between consecutive flops of a chain, and the links that do not
# run from one flop's QN to the next one's SI
def link_inversions(connectivity, level, bit, chain):
    inversions = 0
    broken = []
    for previous, flop in zip(chain["flops"], chain["flops"][1:]):
        try:
            cell, instance, pin, count = connectivity.backward(
                connectivity.pin_net(connectivity.instance_of[flop], "SI"))
        except (NetlistError, KeyError) as error:
            broken.append(f"{level} chain {bit}: no path from {previous} to {flop}: {error}")
            continue
        if plain_name(instance) != previous or pin != "QN":
            broken.append(f"{level} chain {bit}: {flop}.SI is driven by {instance}.{pin}, not by {previous}.QN")
        inversions += count
    return inversions, broken


# A chain inverts where its flops, each driving the chain from QN, and the
# inverters on its ports and links add up to an odd count. Broken links are
# reported, and the table is still written so that the simulation shows the
# effect on the shift.
def command_block(args):
    errors = []
    try:
        cells = read_cell_pins(args.cells)
        tile_modules = Parser(args.tile_netlist).modules()
        if TILE_MODULE not in tile_modules:
            raise NetlistError(f"no module {TILE_MODULE} in {args.tile_netlist}")
        tile = tile_modules[TILE_MODULE]
        block_modules = Parser(args.block_netlist).modules()
        block_names = [name for name in block_modules if name != TILE_MODULE]
        if len(block_names) != 1:
            raise NetlistError(f"{args.block_netlist} holds modules {block_names}, expected the top alone")
        block = block_modules[block_names[0]]

        tile_chains = read_report(args.tile_report)
        top_chains = read_report(args.block_report)
        errors += [f"tile: {error}" for error in chain_errors(
            tile_chains, read_scan_flops(args.tile_netlist), dict(enumerate(CHAIN_CLOCKS)), args.tile_netlist)]
        errors += [f"top: {error}" for error in chain_errors(
            top_chains, read_scan_flops(args.block_netlist), TOP_CHAINS, args.block_netlist)]
        if errors:
            raise NetlistError("the chain reports do not match the netlists")

        tile_connectivity = Connectivity(tile, cells, {})
        block_connectivity = Connectivity(block, cells, {TILE_MODULE: tile})
        tile_ends = port_ends(tile_connectivity, range(TILE_CHAINS))
        block_ends = port_ends(block_connectivity, range(BLOCK_CHAINS))
    except (NetlistError, OSError) as error:
        for line in errors + [str(error)]:
            print(f"scan shift: {line}")
        return 1

    broken = []
    tile_polarity = {}
    for chain, (head, tail) in tile_ends.items():
        errors += flop_end_errors("tile", chain, tile_chains[chain], head, tail)
        inversions, chain_broken = link_inversions(tile_connectivity, "tile", chain, tile_chains[chain])
        broken += chain_broken
        tile_polarity[chain] = head[3] + tail[3] + inversions

    rows = []
    tile_use = {}
    for bit, (head, tail) in sorted(block_ends.items()):
        if bit in top_chains:
            errors += flop_end_errors("block", bit, top_chains[bit], head, tail)
            inversions, chain_broken = link_inversions(block_connectivity, "block", bit, top_chains[bit])
            broken += chain_broken
            length = len(top_chains[bit]["flops"])
            rows.append((bit, "top", bit, top_chains[bit]["clock"], length, length + head[3] + tail[3] + inversions))
            continue
        chain_in = port_index(head[2], "scan_in")
        chain_out = port_index(tail[2], "scan_out")
        if head[0] != TILE_MODULE or tail[0] != TILE_MODULE or chain_in is None or chain_out is None:
            errors.append(f"block scan_in[{bit}] and scan_out[{bit}] reach {head[1]}.{head[2]} and "
                          f"{tail[1]}.{tail[2]}, not the scan pins of a tile")
            continue
        if head[1] != tail[1] or chain_in != chain_out:
            errors.append(f"block bit {bit} enters at {head[1]}.{head[2]} and leaves from {tail[1]}.{tail[2]}")
            continue
        tile_use.setdefault((head[1], chain_in), []).append(bit)
        length = len(tile_chains[chain_in]["flops"])
        rows.append((bit, head[1], chain_in, tile_chains[chain_in]["clock"], length,
                     length + head[3] + tail[3] + tile_polarity[chain_in]))

    tiles = sorted({instance for instance, _ in tile_use})
    if len(tiles) != TILES:
        errors.append(f"the scan ports reach {len(tiles)} tiles, expected {TILES}")
    for (instance, chain), bits in sorted(tile_use.items()):
        if len(bits) != 1:
            errors.append(f"chain {chain} of {instance} is on block bits {bits}")

    # The interface specification numbers tile t's chain c as block bit 13t + c.
    for bit, instance, chain, _, _, _ in rows:
        expected = ("top", bit) if bit in top_chains else (f"u_tile{bit // TILE_CHAINS}", bit % TILE_CHAINS)
        if (instance, chain) != expected:
            errors.append(f"block bit {bit} is chain {chain} of {instance}, expected chain {expected[1]} "
                          f"of {expected[0]}")

    for error in errors:
        print(f"scan shift: {error}")
    if errors:
        return 1

    with open(args.table, "w") as table:
        table.write(f"{'Bit':>4}  {'Level':<8}  {'Chain':>5}  {'Clock':<8}  {'Flops':>5}  Inverted\n")
        for bit, instance, chain, clock, length, inversions in rows:
            table.write(f"{bit:>4}  {instance:<8}  {chain:>5}  {clock:<8}  {length:>5}  "
                        f"{'yes' if inversions % 2 else 'no'}\n")
    with open(args.output, "w") as output:
        for bit, _, _, clock, length, inversions in rows:
            output.write(f"+chain{bit}_length={length}\n+chain{bit}_invert={inversions % 2}\n"
                         f"+chain{bit}_ring={int(clock == 'ring_clk')}\n")
    total = sum(row[4] for row in rows)
    print(f"scan shift: {len(rows)} block chains, {total} scan flops, "
          f"{sum(1 for row in rows if row[3] == 'ring_clk')} on ring_clk, "
          f"{sum(1 for row in rows if row[5] % 2)} inverting")
    for line in broken:
        print(f"scan shift: {line}")
    return 1 if broken else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain tables and cut-chain netlist copies")
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains")
    chains.add_argument("--report", required=True)
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--output", required=True)
    chains.set_defaults(run=command_chains)

    cut = commands.add_parser("cut")
    cut.add_argument("--report", required=True)
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chain", type=int, default=4)
    cut.add_argument("--output", required=True)
    cut.set_defaults(run=command_cut)

    block = commands.add_parser("block")
    block.add_argument("--block-report", required=True)
    block.add_argument("--block-netlist", required=True)
    block.add_argument("--tile-report", required=True)
    block.add_argument("--tile-netlist", required=True)
    block.add_argument("--cells", nargs="+", required=True)
    block.add_argument("--table", required=True)
    block.add_argument("--output", required=True)
    block.set_defaults(run=command_block)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
