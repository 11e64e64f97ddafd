#!/usr/bin/env python3
# ============================================================================
# horizontal_cut.py  Top horizontal wires and tracks at vertical cuts
# ============================================================================
"""Usage: horizontal_cut.py BLOCK.def --tile-lef LEF [--guides FILE]
                         [--step UM] [--band-um UM] [--cut UM ...]
                         [--whole-cut UM ... --tech-lef LEF --limits TOML
                          --adjustments TCL]

Counts the top's routed wires on M2, M4 and M6 that cross each vertical cut
of the block, by layer and by horizontal strip of the die (the tile rows and
the channels), and the tracks that each strip offers on those layers. The
band is the M6 strip along each tile's north edge that the top may use. The
busiest cut is reported, with any cut given by --cut. With --guides the
wires are taken from the global route's guides instead of the DEF's routes,
so that a placed database can be counted: a net crosses a cut where one of
its guide boxes on the layer spans the cut and is wider than it is high.

With --whole-cut every track across the cut is counted, on every horizontal
layer of the technology LEF up to the top routing layer of the limits file,
in every strip from the south edge of the die to the north edge. A track is
open unless a shape of the tile abstract (pin or obstruction) or a routing
blockage on its layer, with the layer's spacing, lies on it at the cut. The
open tracks are scaled by the global router's layer adjustments. Tracks
under the supply's wires (the rails) are given apart, with the adjusted
count less those tracks. A layer without tracks or without an adjustment,
or a supply via at the cut, fails the count."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict

LAYERS = ("M2", "M4", "M6")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\s+((?:\(\s*[-\d*\s]+\)\s*)+)")
SUPPLY_WIRE = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?((?:\s*\(\s*[-\d*\s]+\))+)\s*(\w*)")
RECT = re.compile(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)")
# Supply vias are not counted as shapes, so a cut must keep this clear of them
VIA_REACH_UM = 0.5


def fail(message):
    print(f"CUT FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def read_def(path, need_routes=True):
    units = None
    die = None
    tracks = defaultdict(list)
    tiles = []
    spans = defaultdict(list)
    supply = {"wires": defaultdict(list), "vias": [], "blockages": defaultdict(list)}
    section = None
    net = None
    with open(path) as handle:
        text_net = []
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    die = numbers
                elif words[0] == "TRACKS" and words[1] == "Y":
                    tracks[words[-2]].append((int(words[2]), int(words[4]), int(words[6])))
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] == "NETS":
                    section = "nets"
                elif words[0] == "SPECIALNETS":
                    section = "specialnets"
                elif words[0] == "BLOCKAGES":
                    section = "blockages"
                continue
            if section == "specialnets":
                if words[0] == "END":
                    section = None
                else:
                    read_supply_line(line, supply)
                continue
            if section == "blockages":
                if words[0] == "END":
                    section = None
                elif "LAYER" in words:
                    layer = words[words.index("LAYER") + 1]
                    if "POLYGON" in words:
                        fail(f"{path}: routing blockage polygon on {layer}")
                    for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line):
                        supply["blockages"][layer].append(tuple(int(value) for value in rect))
                continue
            if section == "components":
                if words[0] == "END":
                    section = None
                elif words[0] == "-" and "mcr_tile" == words[2]:
                    place = line[line.index("(") + 1:line.index(")")].split()
                    tiles.append((words[1], int(place[0]), int(place[1]), words[-2]))
                continue
            if section == "nets":
                if words[0] == "END" and words[1] == "NETS":
                    break
                if words[0] == "-":
                    net = words[1]
                text_net.append(line)
                if line.rstrip().endswith(";"):
                    body = " ".join(text_net)
                    text_net = []
                    if "USE POWER" in body or "USE GROUND" in body:
                        continue
                    for match in SEGMENT.finditer(body):
                        layer = match.group(1)
                        points = POINT.findall(match.group(2))
                        if len(points) < 2:
                            continue
                        x0, y0 = int(points[0][0]), int(points[0][1])
                        for x, y in points[1:]:
                            x1 = x0 if x == "*" else int(x)
                            y1 = y0 if y == "*" else int(y)
                            if y1 == y0 and x1 != x0:
                                spans[layer].append((min(x0, x1), max(x0, x1), y0, net))
                            x0, y0 = x1, y1
    if units is None or die is None:
        fail(f"{path}: no UNITS or DIEAREA")
    if not tiles:
        fail(f"{path}: no tile instance")
    if need_routes and not any(spans[layer] for layer in LAYERS):
        fail(f"{path}: no routed horizontal wire on {', '.join(LAYERS)}")
    return units, die, tracks, tiles, spans, supply


def read_supply_line(line, supply):
    """Keeps one supply wire as a rectangle, or one supply via by its place."""
    match = SUPPLY_WIRE.search(line)
    if not match:
        return
    layer, width = match.group(1), int(match.group(2))
    points = POINT.findall(match.group(3))
    x0, y0 = int(points[0][0]), int(points[0][1])
    if len(points) == 1:
        if match.group(4):
            supply["vias"].append((x0, y0, match.group(4)))
        return
    half = width // 2
    for x, y in points[1:]:
        x1 = x0 if x == "*" else int(x)
        y1 = y0 if y == "*" else int(y)
        supply["wires"][layer].append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
        x0, y0 = x1, y1


def read_guides(path):
    spans = defaultdict(list)
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0] in ("(", ")"):
                continue
            if len(words) == 1:
                net = words[0]
                continue
            if len(words) != 5 or net is None:
                fail(f"{path}: unparsed line: {line.strip()}")
            layer = words[4]
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            if x1 - x0 > y1 - y0:
                spans[layer].append((x0, x1, (y0 + y1) // 2, net))
    if not any(spans[layer] for layer in LAYERS):
        fail(f"{path}: no horizontal guide on {', '.join(LAYERS)}")
    return spans


def track_count(tracks, layer, low, high):
    count = 0
    for start, number, step in tracks[layer]:
        first = max(0, -(-(low - start) // step))
        last = min(number - 1, (high - start) // step)
        if last >= first:
            count += last - first + 1
    return count


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

def read_size(path):
    with open(path) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not match:
        fail(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


def strip_list(die, tiles, tile_height):
    rows = sorted({y for _, _, y, _ in tiles})
    if len(rows) != 2:
        fail(f"expected two tile rows, found {len(rows)}")
    south, north = rows
    return [
        ("south channel", die[1], south),
        ("south tile row", south, south + tile_height),
        ("central channel", south + tile_height, north),
        ("north tile row", north, north + tile_height),
        ("north channel", north + tile_height, die[3]),
    ]


def count_at(spans, x, strips, layers=LAYERS):
    result = {name: {layer: set() for layer in layers} for name, _, _ in strips}
    for layer in layers:
        for left, right, y, net in spans[layer]:
            if left < x < right:
                for name, low, high in strips:
                    if low <= y < high:
                        result[name][layer].add((net, y))
                        break
    return {name: {layer: len(wires) for layer, wires in row.items()} for name, row in result.items()}


def report(label, x, counts, units):
    """Prints one cut's wires by strip and layer."""
    total = sum(sum(layers.values()) for layers in counts.values())
    print(f"{label} x = {x / units:.2f} um: {total} wires")
    print(f"  {'strip':<18} " + " ".join(f"{layer:>6}" for layer in LAYERS) + f" {'total':>6}")
    for name, layers in counts.items():
        print(f"  {name:<18} " + " ".join(f"{layers[layer]:>6}" for layer in LAYERS) + f" {sum(layers.values()):>6}")
    return total


# ----------------------------------------------------------------------------
# Whole cut
# ----------------------------------------------------------------------------

def read_tech_lef(path, top_layer, units):
    """Returns the horizontal routing layers up to the top layer, each with
    its half width and its spacing by the width of the neighbouring shape."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    order = []
    horizontal = {}
    for name, body in re.findall(r"\nLAYER (\S+)(.*?)\nEND \1", text, re.S):
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        order.append(name)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        width = re.search(r"\n\s*WIDTH\s+([\d.]+)\s*;", body)
        spacing = re.search(r"\n\s*SPACING\s+([\d.]+)\s*;", body)
        if not direction or not width:
            fail(f"{path}: no DIRECTION or WIDTH for {name}")
        if direction.group(1) == "HORIZONTAL":
            rules = [(0, round(float(spacing.group(1)) * units))] if spacing else []
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+[\d.]+(.*?);", body, re.S)
            if table:
                rules += [(round(float(low) * units), round(float(space) * units))
                          for low, space in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", table.group(1))]
            if not rules:
                fail(f"{path}: no spacing for {name}")
            horizontal[name] = (round(float(width.group(1)) * units) // 2, sorted(rules))
        if name == top_layer:
            break
    else:
        fail(f"{path}: no routing layer {top_layer}")
    layers = [name for name in order if name in horizontal]
    if not layers:
        fail(f"{path}: no horizontal routing layer up to {top_layer}")
    return order, layers, horizontal


def read_top_layer(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    top_layer = limits.get("routing", {}).get("top_layer")
    if not top_layer:
        fail(f"{path}: no top_layer in [routing]")
    return top_layer


def read_adjustments(path, order):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    adjustments = {}
    for names, value in re.findall(r"^\s*set_global_routing_layer_adjustment\s+(\S+)\s+(\S+)", text, re.M):
        first, _, last = names.partition("-")
        last = last or first
        if first not in order or last not in order:
            fail(f"{path}: cannot read the layers {names}")
        for name in order[order.index(first):order.index(last) + 1]:
            adjustments[name] = float(value)
    return adjustments


def read_tile_shapes(path, layers, units):
    """Returns the abstract's pin and obstruction rectangles by layer, in its
    own frame."""
    text = open(path).read()
    shapes = defaultdict(list)
    for block in re.findall(r"\n  PIN \S+(.*?)\n  END \S+", text, re.S) + re.findall(r"\n  OBS(.*?)\n  END", text, re.S):
        for layer, body in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|$)", block, re.S):
            if layer in layers:
                shapes[layer] += [tuple(round(float(value) * units) for value in rect) for rect in RECT.findall(body)]
    return shapes


def place_shape(rect, tile, width, height):
    """Moves a rectangle of the abstract to its place in the block."""
    _, tile_x, tile_y, orient = tile
    x0, y0, x1, y1 = rect
    if orient in ("S", "FN"):
        x0, x1 = width - x1, width - x0
    elif orient not in ("N", "FS"):
        fail(f"tile orientation {orient} is not counted")
    if orient in ("S", "FS"):
        y0, y1 = height - y1, height - y0
    return (tile_x + x0, tile_y + y0, tile_x + x1, tile_y + y1)


def spacing_for(rules, thickness):
    return max(space for low, space in rules if thickness >= low)


def open_tracks(positions, shapes, x, half, rules):
    """Keeps the track positions on which no shape spanning x lies, with the
    layer's spacing to that shape."""
    keep = []
    near = [(y0, y1, spacing_for(rules, y1 - y0)) for x0, y0, x1, y1 in shapes if x0 < x < x1]
    for y in positions:
        if not any(y0 - space < y + half and y - half < y1 + space for y0, y1, space in near):
            keep.append(y)
    return keep


def whole_cut(x, die, tracks, tiles, supply, strips, spans, units, layers, horizontal, adjustments, tile_shapes, tile_size):
    """Prints every horizontal track and wire across the cut at x, by strip
    and layer, and returns the totals."""
    if not die[0] < x < die[2]:
        fail(f"cut x = {x / units:.2f} um is outside the die")
    reach = round(VIA_REACH_UM * units)
    for via_x, via_y, name in supply["vias"]:
        if abs(via_x - x) < reach:
            fail(f"supply via {name} at ({via_x / units:.3f}, {via_y / units:.3f}) um lies within "
                 f"{VIA_REACH_UM} um of the cut x = {x / units:.2f} um, which is not counted")
    for layer in layers:
        if not tracks[layer]:
            fail(f"no {layer} tracks in the DEF")
        if layer not in adjustments:
            fail(f"no global-route adjustment for {layer}")

    width, height = tile_size
    wires = count_at(spans, x, strips, layers)
    print(f"whole cut x = {x / units:.2f} um: horizontal layers {', '.join(layers)}")
    print(f"  {'strip':<18} {'layer':<5} {'tracks':>6} {'open':>6} {'supply':>6} {'adjust':>6} {'adjusted':>8} {'wires':>6}")
    totals = defaultdict(float)
    for name, low, high in strips:
        if high <= low:
            print(f"  {name:<18} none, the tile row meets the die's edge")
            continue
        for layer in layers:
            half, rules = horizontal[layer]
            positions = [start + k * step for start, number, step in tracks[layer] for k in range(number)]
            positions = sorted(y for y in positions if low <= y < high or (high == die[3] and y == high))
            placed = [place_shape(rect, tile, width, height) for tile in tiles for rect in tile_shapes[layer]]
            free = open_tracks(positions, placed + supply["blockages"][layer], x, half, rules)
            powered = len(free) - len(open_tracks(free, supply["wires"][layer], x, half, rules))
            adjusted = len(free) * (1.0 - adjustments[layer])
            unpowered = (len(free) - powered) * (1.0 - adjustments[layer])
            print(f"  {name:<18} {layer:<5} {len(positions):>6} {len(free):>6} {powered:>6} "
                  f"{adjustments[layer]:>6.2f} {adjusted:>8.1f} {wires[name][layer]:>6}")
            row = {"tracks": len(positions), "open": len(free), "supply": powered, "adjusted": adjusted,
                   "unpowered": unpowered, "wires": wires[name][layer]}
            for key, value in row.items():
                totals[key] += value
                totals[(name, key)] += value

    # Strip totals
    for name, low, high in strips:
        if high > low:
            print(f"  {name:<18} total {totals[(name, 'tracks')]:>6.0f} {totals[(name, 'open')]:>6.0f} "
                  f"{totals[(name, 'supply')]:>6.0f} {'':>6} {totals[(name, 'adjusted')]:>8.1f} {totals[(name, 'wires')]:>6.0f}")
    print(f"  {'all strips':<18} total {totals['tracks']:>6.0f} {totals['open']:>6.0f} {totals['supply']:>6.0f} "
          f"{'':>6} {totals['adjusted']:>8.1f} {totals['wires']:>6.0f}")
    print(f"  adjusted, less the tracks under the supply: {totals['unpowered']:.1f}")
    return totals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--guides")
    parser.add_argument("--step", type=float, default=1.0)
    parser.add_argument("--band-um", type=float, default=None)
    parser.add_argument("--strap-pairs", type=int, default=3)
    parser.add_argument("--strap-tracks", type=int, default=14)
    parser.add_argument("--cut", type=float, action="append", default=[])
    parser.add_argument("--whole-cut", type=float, action="append", default=[])
    parser.add_argument("--tech-lef")
    parser.add_argument("--limits")
    parser.add_argument("--adjustments")
    arguments = parser.parse_args()
    if arguments.whole_cut and not (arguments.tech_lef and arguments.limits and arguments.adjustments):
        fail("--whole-cut needs --tech-lef, --limits and --adjustments")

    units, die, tracks, tiles, spans, supply = read_def(arguments.def_file, need_routes=arguments.guides is None)
    for layer in LAYERS:
        if not tracks[layer]:
            fail(f"no {layer} tracks in the DEF")
    if arguments.guides:
        spans = read_guides(arguments.guides)
        print(f"wires from the guides {arguments.guides}")
    width, height = read_size(arguments.tile_lef)
    tile_height = round(height * units)
    strips = strip_list(die, tiles, tile_height)
    all_strips = strips
    strips = [strip for strip in strips if strip[2] > strip[1]]
    band = arguments.band_um if arguments.band_um is not None else height / 3 + 0.4
    print(f"tile {width:g} x {height:g} um, band {band:.2f} um at each tile's north edge")

    # Busiest cut
    step = round(arguments.step * units)
    best = None
    tile_width = round(width * units)
    columns = sorted({x for _, x, _, _ in tiles})
    positions = [x for column in columns for x in range(column + step // 2, column + tile_width, step)]
    for x in positions:
        counts = count_at(spans, x, strips)
        total = sum(sum(layers.values()) for layers in counts.values())
        if best is None or total > best[0]:
            best = (total, x, counts)
    report("busiest cut through a tile column", best[1], best[2], units)
    for cut in arguments.cut:
        x = round(cut * units)
        report("cut", x, count_at(spans, x, strips), units)

    # Tracks offered
    print("tracks offered to the top's horizontal wires at a cut through a tile column:")
    offered = 0
    for name, low, high in strips:
        if "channel" in name:
            row = {layer: track_count(tracks, layer, low, high - 1) for layer in LAYERS}
        else:
            band_dbu = round(band * units)
            # Each tile's north edge faces the central channel
            low_band, high_band = (high - band_dbu, high) if name.startswith("south") else (low, low + band_dbu)
            m6 = track_count(tracks, "M6", low_band, high_band - 1) - arguments.strap_pairs * arguments.strap_tracks
            row = {"M2": 0, "M4": 0, "M6": m6}
        offered += sum(row.values())
        print(f"  {name:<18} " + " ".join(f"{layer} {row[layer]:>5}" for layer in LAYERS) + f"  total {sum(row.values()):>5}")
    print(f"  all strips         {offered}")
    print(f"busiest cut {best[0]} wires against {offered} tracks ({100.0 * best[0] / offered:.0f}%)")

    # Whole cuts
    if arguments.whole_cut:
        top_layer = read_top_layer(arguments.limits)
        order, layers, horizontal = read_tech_lef(arguments.tech_lef, top_layer, units)
        adjustments = read_adjustments(arguments.adjustments, order)
        tile_shapes = read_tile_shapes(arguments.tile_lef, layers, units)
        tile_size = (round(width * units), tile_height)
        for cut in arguments.whole_cut:
            whole_cut(round(cut * units), die, tracks, tiles, supply, all_strips, spans, units,
                      layers, horizontal, adjustments, tile_shapes, tile_size)


if __name__ == "__main__":
    main()
