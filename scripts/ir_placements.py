#!/usr/bin/env python3
# ============================================================================
# ir_placements.py   Static drop at each tile placement, with maps
# ============================================================================
"""Usage: ir_placements.py --block-ir DIR --tile-ir DIR --def BLOCK.def
                          --tile-lef TILE.lef --out DIR [--limit-pct 2.4]

The drop at a cell of tile t is the tile's own drop at that cell (from the
tile's run, fed at its pins) plus the top's drop at the nearest supply
terminal of u_tile<t> (from the block's run, fed at the bumps). Each rail is
judged against the limit at the virus power. The script prints one line a
placement and rail, writes a PNG map of each placement and of the top, and
ends with IR PASS or IR FAIL."""

import argparse
import csv
import math
import os
import re
import struct
import sys
import zlib

SUPPLY = 0.7
NETS = ("VDD", "VSS")
ORIENTS = {"N": "R0", "FS": "MX"}


def fail(message):
    print(f"IR FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_voltages(folder, net):
    path = os.path.join(folder, f"{net}.voltage.csv")
    if not os.path.isfile(path):
        fail(f"no voltage file {path}")
    rows = []
    with open(path) as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((row[0], float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unreadable line {row}")
    if not rows:
        fail(f"{path} holds no terminal")
    return rows


def drop_of(net, volts):
    """Drop in volts: below the supply on VDD, above ground on VSS."""
    return SUPPLY - volts if net == "VDD" else volts


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    dbu = int(units.group(1))
    die = [int(v) / dbu for v in die.groups()]
    tiles = {}
    for match in re.finditer(r"-\s+(u_tile\d)\s+mcr_tile\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text):
        name, x, y, orient = match.groups()
        if orient not in ORIENTS:
            fail(f"{name} has orientation {orient}")
        tiles[name] = (int(x) / dbu, int(y) / dbu, ORIENTS[orient])
    if len(tiles) != 8:
        fail(f"{path}: found {len(tiles)} tiles, not 8")
    return die, tiles


def read_tile_size(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"MACRO\s+mcr_tile\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        fail(f"{path} has no size of mcr_tile")
    return float(match.group(1)), float(match.group(2))


# ----------------------------------------------------------------------------
# Maps
# ----------------------------------------------------------------------------

def colour(fraction):
    fraction = max(0.0, min(1.0, fraction))
    stops = [(0.0, (20, 40, 160)), (0.5, (40, 200, 80)), (0.8, (250, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def draw_map(path, width_um, height_um, layers, scale_v, step_um):
    """layers: per net, a list of (x, y, drop) in the map's own frame. The
    nets are drawn side by side, VDD left, with a gap; each pixel shows the
    worst drop of the points in it, black where there are none."""
    columns = max(1, int(math.ceil(width_um / step_um)))
    rows = max(1, int(math.ceil(height_um / step_um)))
    gap = 4
    total_width = columns * len(layers) + gap * (len(layers) - 1)
    pixels = [(255, 255, 255)] * (total_width * rows)
    for index, points in enumerate(layers):
        grid = [None] * (columns * rows)
        for x, y, drop in points:
            column = min(columns - 1, max(0, int(x / step_um)))
            row = min(rows - 1, max(0, int((height_um - y) / step_um)))
            cell = row * columns + column
            if grid[cell] is None or drop > grid[cell]:
                grid[cell] = drop
        base = index * (columns + gap)
        for row in range(rows):
            for column in range(columns):
                value = grid[row * columns + column]
                pixels[row * total_width + base + column] = (0, 0, 0) if value is None else colour(value / scale_v)
    write_png(path, total_width, rows, pixels)


# ----------------------------------------------------------------------------
# Placement geometry
# ----------------------------------------------------------------------------

def to_block(tile, point, size):
    """Tile coordinates to block coordinates for R0 and MX."""
    origin_x, origin_y, orient = tile
    x, y = point
    width, height = size
    if orient == "MX":
        return origin_x + x, origin_y + height - y
    return origin_x + x, origin_y + y


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block-ir", required=True)
    parser.add_argument("--tile-ir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=2.4)
    parser.add_argument("--step-um", type=float, default=0.5)
    arguments = parser.parse_args()

    die, tiles = read_def(arguments.def_path)
    size = read_tile_size(arguments.tile_lef)
    os.makedirs(arguments.out, exist_ok=True)
    limit_v = SUPPLY * arguments.limit_pct / 100
    lines = []
    misses = 0

    block_rows = {net: read_voltages(arguments.block_ir, net) for net in NETS}
    tile_rows = {net: read_voltages(arguments.tile_ir, net) for net in NETS}

    # Top's own cells
    top_layers = []
    for net in NETS:
        points = [(x, y, drop_of(net, v)) for inst, x, y, v in block_rows[net] if not inst.startswith("u_tile")]
        if not points:
            fail(f"the block's {net} file has no cell of the top")
        worst = max(p[2] for p in points)
        verdict = "ok" if worst <= limit_v else "over"
        misses += verdict != "ok"
        lines.append(f"top      {net}  top {100 * worst / SUPPLY:5.2f}%  tile  0.00%  total {100 * worst / SUPPLY:5.2f}%  {verdict}")
        top_layers.append(points)
    draw_map(os.path.join(arguments.out, "ir_top.png"), die[2] - die[0], die[3] - die[1],
             top_layers, limit_v, 1.0)

    # Each tile placement
    for name in sorted(tiles):
        layers = []
        for net in NETS:
            pins = [(x, y, drop_of(net, v)) for inst, x, y, v in block_rows[net] if inst == name]
            if not pins:
                fail(f"the block's {net} file has no terminal of {name}")
            points = []
            worst_total = 0.0
            for inst, x, y, v in tile_rows[net]:
                bx, by = to_block(tiles[name], (x, y), size)
                nearest = min(pins, key=lambda p: (p[0] - bx) ** 2 + (p[1] - by) ** 2)
                total = drop_of(net, v) + nearest[2]
                worst_total = max(worst_total, total)
                points.append((bx - tiles[name][0], by - tiles[name][1], total))
            top_worst = max(p[2] for p in pins)
            tile_worst = max(drop_of(net, v) for inst, x, y, v in tile_rows[net])
            verdict = "ok" if worst_total <= limit_v else "over"
            misses += verdict != "ok"
            lines.append(f"{name:8s} {net}  top {100 * top_worst / SUPPLY:5.2f}%  tile {100 * tile_worst / SUPPLY:5.2f}%"
                         f"  total {100 * worst_total / SUPPLY:5.2f}%  {verdict}")
            layers.append(points)
        draw_map(os.path.join(arguments.out, f"ir_{name}.png"), size[0], size[1], layers, limit_v,
                 arguments.step_um)

    with open(os.path.join(arguments.out, "ir_placements.rpt"), "w") as handle:
        handle.write(f"limit {arguments.limit_pct:.2f}% of {SUPPLY} V per rail at the virus power\n")
        handle.write("\n".join(lines) + "\n")
    print(f"limit {arguments.limit_pct:.2f}% of {SUPPLY} V per rail at the virus power")
    print("\n".join(lines))
    if misses:
        print(f"IR FAIL {misses} placements or rails over the limit")
        sys.exit(1)
    print("IR PASS")


if __name__ == "__main__":
    main()
