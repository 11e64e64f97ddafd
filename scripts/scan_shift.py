#!/usr/bin/env python3
# ============================================================================
# scan_shift.py      Scan chain table and cut-chain copy of a netlist
# ============================================================================

import argparse
import re
import sys

CHAIN_CLOCKS = ["clk"] * 11 + ["ring_clk"]
MAX_LENGTH = 600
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
def command_chains(args):
    chains = read_report(args.report)
    flops = read_scan_flops(args.netlist)
    errors = []

    if sorted(chains) != list(range(len(CHAIN_CLOCKS))):
        errors.append(f"chains {sorted(chains)} in the report, expected 0 to {len(CHAIN_CLOCKS) - 1}")
    for chain, entry in sorted(chains.items()):
        if chain < len(CHAIN_CLOCKS) and entry["clock"] != CHAIN_CLOCKS[chain]:
            errors.append(f"chain {chain} is on {entry['clock']}, expected {CHAIN_CLOCKS[chain]}")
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
        errors.append(f"no scan flop in {args.netlist}")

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


def main():
    parser = argparse.ArgumentParser(description="Scan chain table and cut-chain copy of a netlist")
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

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
