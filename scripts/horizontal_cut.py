#!/usr/bin/env python3
# ============================================================================
# horizontal_cut.py  Top horizontal wires and tracks at vertical cuts
# ============================================================================
"""Usage: horizontal_cut.py BLOCK.def --tile-lef LEF [--guides FILE]
                         [--step UM] [--band-um UM] [--cut UM ...]

Counts the top's routed wires on M2, M4 and M6 that cross each vertical cut
of the block, by layer and by horizontal strip of the die (the tile rows and
the channels), and the tracks that each strip offers on those layers. The
band is the M6 strip along each tile's north edge that the top may use. The
busiest cut is reported, with any cut given by --cut. With --guides the
wires are taken from the global route's guides instead of the DEF's routes,
so that a placed database can be counted: a net crosses a cut where one of
its guide boxes on the layer spans the cut and is wider than it is high."""

import argparse
import re
import sys
from collections import defaultdict

LAYERS = ("M2", "M4", "M6")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
SEGMENT = re.compile(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d)\s+((?:\(\s*[-\d*\s]+\)\s*)+)")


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
                        if layer not in LAYERS:
                            continue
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
    if need_routes and not any(spans.values()):
        fail(f"{path}: no routed horizontal wire on {', '.join(LAYERS)}")
    return units, die, tracks, tiles, spans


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
            if layer not in LAYERS:
                continue
            x0, y0, x1, y1 = (int(word) for word in words[:4])
            if x1 - x0 > y1 - y0:
                spans[layer].append((x0, x1, (y0 + y1) // 2, net))
    if not any(spans.values()):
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
        ("south tile row", south, south + tile_height),
        ("central channel", south + tile_height, north),
        ("north tile row", north, north + tile_height),
        ("north channel", north + tile_height, die[3]),
    ]


def count_at(spans, x, strips):
    result = {name: {layer: set() for layer in LAYERS} for name, _, _ in strips}
    for layer in LAYERS:
        for left, right, y, net in spans[layer]:
            if left < x < right:
                for name, low, high in strips:
                    if low <= y < high:
                        result[name][layer].add((net, y))
                        break
    return {name: {layer: len(wires) for layer, wires in layers.items()} for name, layers in result.items()}


def report(label, x, counts, units):
    """Prints one cut's wires by strip and layer."""
    total = sum(sum(layers.values()) for layers in counts.values())
    print(f"{label} x = {x / units:.2f} um: {total} wires")
    print(f"  {'strip':<18} " + " ".join(f"{layer:>6}" for layer in LAYERS) + f" {'total':>6}")
    for name, layers in counts.items():
        print(f"  {name:<18} " + " ".join(f"{layers[layer]:>6}" for layer in LAYERS) + f" {sum(layers.values()):>6}")
    return total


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
    arguments = parser.parse_args()

    units, die, tracks, tiles, spans = read_def(arguments.def_file, need_routes=arguments.guides is None)
    if arguments.guides:
        spans = read_guides(arguments.guides)
        print(f"wires from the guides {arguments.guides}")
    width, height = read_size(arguments.tile_lef)
    tile_height = round(height * units)
    strips = strip_list(die, tiles, tile_height)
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


if __name__ == "__main__":
    main()
