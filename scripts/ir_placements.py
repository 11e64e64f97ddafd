#!/usr/bin/env python3
# ============================================================================
# ir_placements.py   Static drop at each tile placement, with maps
# ============================================================================
"""Usage: ir_placements.py --block-ir DIR --tile-ir DIR --def BLOCK.def
                          --tile-lef TILE.lef --sources BLOCK.toml
                          --block-run NAME --tile-run NAME --out DIR
                          [--limit-pct 3.0]"""

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

from bump_offsets import BUMP_FIRST, BUMP_PITCH, bump_net

SUPPLY = 0.7
NETS = ("VDD", "VSS")
ORIENTS = {"N": "R0", "FS": "MX"}
PAD = 16.0

# The solver runs at the virus power only. Static drop is linear in the
# load current, so the figures at 1.25 times that power are scaled, not solved.
FACTOR = 1.25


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


def read_solved_power(folder, net):
    path = os.path.join(folder, f"{net}.log")
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^Total power\s*:\s*(\S+)\s*W\s*$", text, re.M)
    if not match:
        fail(f"{path} has no Total power line")
    try:
        return float(match.group(1))
    except ValueError:
        fail(f"{path}: unreadable power {match.group(1)}")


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
    if die[0] != 0 or die[1] != 0:
        fail(f"{path}: the die does not start at the origin")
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


def read_bumps(path, die):
    """Bump centres per net, from the solver's sources. Every source must lie
    under the pad of a checkerboard bump of its own net, and every such bump
    on the die must hold a source."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    sources = config.get("power", {}).get("sources", {})
    columns = [i for i in range(100) if BUMP_FIRST + i * BUMP_PITCH < die[2]]
    rows = [j for j in range(100) if BUMP_FIRST + j * BUMP_PITCH < die[3]]
    bumps = {}
    for net in NETS:
        points = sources.get(net)
        if not points:
            fail(f"{path} gives no sources for {net}")
        fed = set()
        for point in points:
            try:
                x, y = float(point[1]), float(point[2])
            except (IndexError, TypeError, ValueError):
                fail(f"{path}: unreadable source {point} of {net}")
            i = round((x - BUMP_FIRST) / BUMP_PITCH)
            j = round((y - BUMP_FIRST) / BUMP_PITCH)
            centre = (BUMP_FIRST + i * BUMP_PITCH, BUMP_FIRST + j * BUMP_PITCH)
            if abs(x - centre[0]) > PAD / 2 or abs(y - centre[1]) > PAD / 2 or bump_net(i, j) != net:
                fail(f"{path}: {net} source at ({x}, {y}) is under no {net} bump of the grid")
            fed.add((i, j))
        grid = {(i, j) for i in columns for j in rows if bump_net(i, j) == net}
        if fed != grid:
            fail(f"{path}: {net} sources feed {len(fed)} bumps, the grid holds {len(grid)}")
        bumps[net] = sorted((BUMP_FIRST + i * BUMP_PITCH, BUMP_FIRST + j * BUMP_PITCH) for i, j in fed)
    return bumps


# ----------------------------------------------------------------------------
# Placement geometry
# ----------------------------------------------------------------------------

def to_block(tile, point, size):
    """Tile coordinates to block coordinates for R0 and MX."""
    origin_x, origin_y, orient = tile
    x, y = point
    if orient == "MX":
        return origin_x + x, origin_y + size[1] - y
    return origin_x + x, origin_y + y


def grid_offset(tile, size):
    """Bump grid point nearest the tile's origin, in the tile's own frame,
    with the net of its bump."""
    origin_x, origin_y, orient = tile
    dx = (BUMP_FIRST - origin_x) % BUMP_PITCH
    dy = (BUMP_FIRST - origin_y) % BUMP_PITCH
    if orient == "MX":
        dy = (size[1] - dy) % BUMP_PITCH
    bx, by = to_block(tile, (dx, dy), size)
    net = bump_net(round((bx - BUMP_FIRST) / BUMP_PITCH), round((by - BUMP_FIRST) / BUMP_PITCH))
    return dx, dy, net


# ----------------------------------------------------------------------------
# Font, 5 x 7 with two rows of descender
# ----------------------------------------------------------------------------

GLYPHS = {
    " ": "00000 00000 00000 00000 00000 00000 00000",
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11111 00010 00100 00010 00001 10001 01110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 10001 01010 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    "a": "00000 00000 01110 00001 01111 10001 01111",
    "b": "10000 10000 10110 11001 10001 10001 11110",
    "c": "00000 00000 01110 10000 10000 10001 01110",
    "d": "00001 00001 01101 10011 10001 10001 01111",
    "e": "00000 00000 01110 10001 11111 10000 01110",
    "f": "00110 01001 01000 11100 01000 01000 01000",
    "g": "00000 00000 01111 10001 10001 10011 01101 00001 01110",
    "h": "10000 10000 10110 11001 10001 10001 10001",
    "i": "00100 00000 01100 00100 00100 00100 01110",
    "j": "00010 00000 00110 00010 00010 00010 00010 10010 01100",
    "k": "10000 10000 10010 10100 11000 10100 10010",
    "l": "01100 00100 00100 00100 00100 00100 01110",
    "m": "00000 00000 11010 10101 10101 10101 10101",
    "n": "00000 00000 10110 11001 10001 10001 10001",
    "o": "00000 00000 01110 10001 10001 10001 01110",
    "p": "00000 00000 11110 10001 10001 11001 10110 10000 10000",
    "q": "00000 00000 01111 10001 10001 10011 01101 00001 00001",
    "r": "00000 00000 10110 11001 10000 10000 10000",
    "s": "00000 00000 01111 10000 01110 00001 11110",
    "t": "01000 01000 11100 01000 01000 01001 00110",
    "u": "00000 00000 10001 10001 10001 10011 01101",
    "v": "00000 00000 10001 10001 10001 01010 00100",
    "w": "00000 00000 10001 10001 10101 10101 01010",
    "x": "00000 00000 10001 01010 00100 01010 10001",
    "y": "00000 00000 10001 10001 10001 10011 01101 00001 01110",
    "z": "00000 00000 11111 00010 00100 01000 11111",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 00000 01100 01100 00100 01000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "%": "11000 11001 00010 00100 01000 10011 00011",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "/": "00000 00001 00010 00100 01000 10000 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
    "'": "00100 00100 01000 00000 00000 00000 00000",
}
ADVANCE = 6
LINE = 11


# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

WHITE, BLACK, EMPTY, OVER = 0, 1, 2, 3
FIXED_COLOURS = [(255, 255, 255), (0, 0, 0), (222, 222, 222), (200, 0, 200)]
LEVELS = 20
RAMP = [(0.0, (35, 35, 130)), (0.15, (40, 90, 220)), (0.3, (30, 170, 230)), (0.45, (60, 200, 120)),
        (0.6, (190, 220, 50)), (0.72, (250, 200, 40)), (0.86, (240, 120, 30)), (1.0, (190, 20, 20))]


def ramp(fraction):
    for (f0, c0), (f1, c1) in zip(RAMP, RAMP[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return RAMP[-1][1]


PALETTE = FIXED_COLOURS + [ramp((k + 0.5) / LEVELS) for k in range(LEVELS)]


def level(drop_v, limit_v):
    """Palette index of a drop against the map's full scale, the limit."""
    if drop_v > limit_v:
        return OVER
    return len(FIXED_COLOURS) + min(LEVELS - 1, int(LEVELS * drop_v / limit_v))


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(width * height)

    def put(self, x, y, index, clip=None):
        x0, y0, x1, y1 = clip or (0, 0, self.width, self.height)
        if x0 <= x < x1 and y0 <= y < y1:
            self.pixels[y * self.width + x] = index

    def fill(self, x0, y0, x1, y1, index):
        x0, x1 = max(0, x0), min(self.width, x1)
        if x1 <= x0:
            return
        for y in range(max(0, y0), min(self.height, y1)):
            start = y * self.width
            self.pixels[start + x0:start + x1] = bytes([index]) * (x1 - x0)

    def frame(self, x0, y0, x1, y1, index, clip=None):
        for x in range(x0, x1 + 1):
            self.put(x, y0, index, clip)
            self.put(x, y1, index, clip)
        for y in range(y0, y1 + 1):
            self.put(x0, y, index, clip)
            self.put(x1, y, index, clip)

    def ring(self, cx, cy, radius, index, clip):
        reach = int(radius) + 2
        for y in range(int(cy) - reach, int(cy) + reach + 1):
            for x in range(int(cx) - reach, int(cx) + reach + 1):
                if abs(math.hypot(x + 0.5 - cx, y + 0.5 - cy) - radius) <= 0.75:
                    self.put(x, y, index, clip)

    def marker(self, cx, cy, clip):
        for index, reach, width in ((WHITE, 7, 1), (BLACK, 6, 0)):
            for d in range(-reach, reach + 1):
                for w in range(-width, width + 1):
                    self.put(int(cx) + d, int(cy) + w, index, clip)
                    self.put(int(cx) + w, int(cy) + d, index, clip)

    def text(self, x, y, string, index=BLACK, scale=1):
        if x + len(string) * ADVANCE * scale > self.width:
            raise ValueError(f"text does not fit the picture: {string}")
        for position, character in enumerate(string):
            rows = GLYPHS[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        left = x + (position * ADVANCE + column) * scale
                        top = y + row * scale
                        self.fill(left, top, left + scale, top + scale, index)

    def write(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width:(row + 1) * self.width])
                       for row in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0))
        png += chunk(b"PLTE", b"".join(bytes(colour) for colour in PALETTE))
        png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
        with open(path, "wb") as handle:
            handle.write(png)


def colour_scale(canvas, left, top, cell, limit_v):
    """Bar of the map's levels, 0 at the bottom, labelled in mV and in
    percent of the supply at 1.25 times the virus power."""
    canvas.text(left + 14 + ADVANCE, top, "mV    %")
    top += LINE + 2
    canvas.fill(left, top, left + 10, top + 7, OVER)
    canvas.frame(left - 1, top - 1, left + 10, top + 7, BLACK)
    canvas.text(left + 14, top, "over")
    top += 14
    bottom = top + cell * LEVELS
    for k in range(LEVELS):
        canvas.fill(left, bottom - (k + 1) * cell, left + 10, bottom - k * cell, len(FIXED_COLOURS) + k)
    canvas.frame(left - 1, top - 1, left + 10, bottom, BLACK)
    for k in range(0, LEVELS + 1, 4):
        volts = limit_v * k / LEVELS
        y = bottom - k * cell
        canvas.fill(left + 10, y, left + 13, y + 1, BLACK)
        canvas.text(left + 14, y - 3, f"{1000 * volts:4.1f} {100 * volts / SUPPLY:3.1f}")


def draw_map(path, region, scale, bin_um, points, limit_v, outlines, bumps, worst, title, caption, fills=()):
    """region: (x0, y0, x1, y1) of the die in um. points: (x, y, drop) at
    1.25 times the virus power; each bin shows its worst point. outlines and
    fills: tile rectangles, fills with a drop. bumps: centres in um."""
    x0, y0, x1, y1 = region
    map_width = int(round((x1 - x0) * scale))
    map_height = int(round((y1 - y0) * scale))
    left = 6
    top = 4 + LINE * 2 + LINE * (len(title) - 1) + 4
    cell = max(5, min(8, (map_height - LINE - 20) // LEVELS))
    height = max(top + map_height, top + LINE + 20 + cell * LEVELS + 4) + 6 + LINE * len(caption) + 4
    canvas = Canvas(400, height)
    clip = (left, top, left + map_width, top + map_height)

    def pixel(x, y):
        return left + (x - x0) * scale, top + (y1 - y) * scale

    canvas.text(left, 4, title[0], BLACK, 2)
    for number, line in enumerate(title[1:]):
        canvas.text(left, 4 + LINE * 2 + LINE * number, line)

    canvas.fill(*clip, EMPTY)
    for (tx0, ty0, tx1, ty1), drop in fills:
        px0, py1 = pixel(tx0, ty0)
        px1, py0 = pixel(tx1, ty1)
        canvas.fill(int(px0), int(py0), int(px1), int(py1), level(drop, limit_v))

    columns = int(math.ceil((x1 - x0) / bin_um))
    rows = int(math.ceil((y1 - y0) / bin_um))
    grid = {}
    for x, y, drop in points:
        key = (min(columns - 1, int((x - x0) / bin_um)), min(rows - 1, int((y - y0) / bin_um)))
        if drop > grid.get(key, -1.0):
            grid[key] = drop
    for (column, row), drop in grid.items():
        px0, py1 = pixel(x0 + column * bin_um, y0 + row * bin_um)
        px1, py0 = pixel(x0 + (column + 1) * bin_um, y0 + (row + 1) * bin_um)
        canvas.fill(int(px0), max(clip[1], int(py0)), min(clip[2], int(px1)), int(py1), level(drop, limit_v))

    for tx0, ty0, tx1, ty1 in outlines:
        px0, py1 = pixel(tx0, ty0)
        px1, py0 = pixel(tx1, ty1)
        canvas.frame(int(px0), int(py0), int(px1), int(py1), BLACK, clip)

    radius = PAD / 2 * scale
    for bx, by, label in bumps:
        cx, cy = pixel(bx, by)
        canvas.ring(cx, cy, radius, BLACK, clip)
        canvas.ring(cx, cy, radius - 1, WHITE, clip)
        if label and clip[0] <= cx - 9 and cx + 9 <= clip[2] and clip[1] <= cy - 4 and cy + 4 <= clip[3]:
            canvas.text(int(cx) - 8, int(cy) - 3, label)

    canvas.marker(*pixel(*worst), clip)
    canvas.frame(left - 1, top - 1, left + map_width, top + map_height, BLACK)
    colour_scale(canvas, left + map_width + 8, top, cell, limit_v)

    bottom = height - 4 - LINE * len(caption)
    for number, line in enumerate(caption):
        canvas.text(left, bottom + LINE * number, line)
    canvas.write(path)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def point_text(point):
    return f"({point[0]:7.3f}, {point[1]:7.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--block-ir", required=True)
    parser.add_argument("--tile-ir", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--block-run", required=True)
    parser.add_argument("--tile-run", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--bin-um", type=float, default=1.0)
    arguments = parser.parse_args()

    die, tiles = read_def(arguments.def_path)
    size = read_tile_size(arguments.tile_lef)
    bumps = read_bumps(arguments.sources, die)
    os.makedirs(arguments.out, exist_ok=True)
    limit_v = SUPPLY * arguments.limit_pct / 100
    stem = re.sub(r"\W+", "_", arguments.block_run.lower())

    block_rows = {net: read_voltages(arguments.block_ir, net) for net in NETS}
    tile_rows = {net: read_voltages(arguments.tile_ir, net) for net in NETS}
    block_power = {net: read_solved_power(arguments.block_ir, net) for net in NETS}
    tile_power = {net: read_solved_power(arguments.tile_ir, net) for net in NETS}
    for net in NETS:
        if block_power[net] <= 0 or tile_power[net] <= 0:
            fail(f"the {net} solve reports no power")

    # Header
    lines = [
        f"Static drop per rail, block run {arguments.block_run} with tile run {arguments.tile_run}",
        f"Solved at the virus power only: block {1000 * block_power['VDD']:.1f} mW, "
        f"tile {1000 * tile_power['VDD']:.2f} mW.",
        f"The 1.25x columns are the solved drops times {FACTOR}, since static drop is linear in current.",
        f"Limit {arguments.limit_pct:.2f}% of {SUPPLY} V ({1000 * limit_v:.1f} mV) per rail at 1.25x, "
        f"{arguments.limit_pct / FACTOR:.2f}% ({1000 * limit_v / FACTOR:.1f} mV) at the virus power.",
        "A placement adds the tile's own drop at each cell (tile run, fed at its pins) to the top's drop",
        "at the tile's supply terminal (block run, fed at the bumps). Bump grid: the grid point nearest the",
        "tile's origin, in the tile's own frame, and the net of its bump. Worst: die and tile frame, in um.",
        "",
        f"{'Placement':9s}  {'Orient':6s}  {'Origin':18s}  {'Bump grid':22s}  {'Rail':4s}  "
        f"{'Top %':>5s}  {'Tile %':>6s}  {'1x %':>5s}  {'1x mV':>5s}  {'1.25x %':>7s}  {'1.25x mV':>8s}  "
        f"{'Worst, die':18s}  {'Worst, tile':18s}  {'Cell':16s}  Verdict",
    ]
    misses = 0
    judged = 0

    def row(name, orient, origin, offset, net, top, tile, total, die_point, tile_point, cell):
        nonlocal misses, judged
        verdict = "ok" if total * FACTOR <= limit_v else "over"
        misses += verdict != "ok"
        judged += 1
        tile_text = f"{100 * tile / SUPPLY:6.2f}" if tile is not None else f"{'-':>6s}"
        lines.append(f"{name:9s}  {orient:6s}  {origin:18s}  {offset:22s}  {net:4s}  "
                     f"{100 * top / SUPPLY:5.2f}  {tile_text}  {100 * total / SUPPLY:5.2f}  {1000 * total:5.2f}  "
                     f"{100 * FACTOR * total / SUPPLY:7.2f}  {1000 * FACTOR * total:8.2f}  "
                     f"{point_text(die_point):18s}  {tile_point:18s}  {cell:16s}  {verdict}")

    def figures(total):
        return (f"Worst {100 * total / SUPPLY:.2f}% ({1000 * total:.2f} mV) at the virus power",
                f"Worst {100 * FACTOR * total / SUPPLY:.2f}% ({1000 * FACTOR * total:.2f} mV) at 1.25x, "
                f"limit {arguments.limit_pct:.2f}% ({1000 * limit_v:.1f} mV)")

    # Top's own cells
    outlines = [(x, y, x + size[0], y + size[1]) for x, y, _ in tiles.values()]
    for net in NETS:
        cells = [(inst, x, y, drop_of(net, v)) for inst, x, y, v in block_rows[net] if not inst.startswith("u_tile")]
        if not cells:
            fail(f"the block's {net} file has no cell of the top")
        worst = max(cells, key=lambda cell: cell[3])
        row("top", "-", "(0.000, 0.000)", f"({BUMP_FIRST:.3f}, {BUMP_FIRST:.3f}) {bump_net(0, 0)}", net,
            worst[3], None, worst[3], worst[1:3], "-", worst[0])
        fills = []
        for name, (x, y, _) in sorted(tiles.items()):
            pins = [drop_of(net, v) for inst, _, _, v in block_rows[net] if inst == name]
            if not pins:
                fail(f"the block's {net} file has no terminal of {name}")
            fills.append(((x, y, x + size[0], y + size[1]), FACTOR * max(pins)))
        title = [f"Top {net}", f"Block run {arguments.block_run}, the top's own cells", *figures(worst[3]),
                 f"at ({worst[1]:.2f}, {worst[2]:.2f}) um in the die, cell {worst[0]}"]
        caption = ["Drop at 1.25x the virus power, worst of each 1.25 um bin.",
                   f"Tiles: the top's drop at their supply pins. Rings: {net} bumps,",
                   f"16 um pads, 48 um checkerboard from ({BUMP_FIRST:g}, {BUMP_FIRST:g}) um. Cross: worst."]
        draw_map(os.path.join(arguments.out, f"block_ir_top_{net.lower()}_{stem}.png"), (0, 0, die[2], die[3]),
                 0.8, 1.25, [(x, y, FACTOR * drop) for _, x, y, drop in cells], limit_v, outlines,
                 [(x, y, None) for x, y in bumps[net]], worst[1:3], title, caption, fills)

    # Each tile placement
    for name in sorted(tiles):
        tile = tiles[name]
        offset = grid_offset(tile, size)
        offset_text = f"({offset[0]:.3f}, {offset[1]:.3f}) {offset[2]}"
        origin_text = f"({tile[0]:.3f}, {tile[1]:.3f})"
        for net in NETS:
            pins = [(x, y, drop_of(net, v)) for inst, x, y, v in block_rows[net] if inst == name]
            if not pins:
                fail(f"the block's {net} file has no terminal of {name}")
            points = []
            worst = None
            for inst, x, y, v in tile_rows[net]:
                bx, by = to_block(tile, (x, y), size)
                nearest = min(pins, key=lambda pin: (pin[0] - bx) ** 2 + (pin[1] - by) ** 2)
                own = drop_of(net, v)
                total = own + nearest[2]
                points.append((bx, by, FACTOR * total))
                if worst is None or total > worst[0]:
                    worst = (total, inst, x, y, bx, by, nearest[2], own)
            total, inst, x, y, bx, by, top, own = worst
            row(name, tile[2], origin_text, offset_text, net, top, own, total, (bx, by),
                f"({x:.3f}, {y:.3f})", inst)

            margin = 6.0
            region = (max(0.0, tile[0] - margin), max(0.0, tile[1] - margin),
                      min(die[2], tile[0] + size[0] + margin), min(die[3], tile[1] + size[1] + margin))
            near = [(px, py, net) for px, py in bumps[net]
                    if region[0] - PAD < px < region[2] + PAD and region[1] - PAD < py < region[3] + PAD]
            title = [f"{name} {net}", f"Block run {arguments.block_run} with tile run {arguments.tile_run}",
                     *figures(total),
                     f"at ({bx:.2f}, {by:.2f}) um in the die, ({x:.2f}, {y:.2f}) um in the tile"]
            caption = [f"Drop at 1.25x the virus power, worst of each {arguments.bin_um:g} um bin, drawn",
                       f"as placed: {tile[2]} at ({tile[0]:.3f}, {tile[1]:.3f}) um. Black line: the tile.",
                       f"Rings: {net} bumps, 16 um pads. Bump grid at ({offset[0]:.2f}, {offset[1]:.2f}) um",
                       f"in the tile frame, a {offset[2]} bump. Cross: worst point."]
            draw_map(os.path.join(arguments.out, f"block_ir_{name}_{net.lower()}_{stem}.png"), region, 3.0,
                     arguments.bin_um, points, limit_v, outlines, near, (bx, by), title, caption)

    lines.append("")
    if misses:
        lines.append(f"IR FAIL {misses} of {judged} placements and rails over {arguments.limit_pct:.2f}% at 1.25x "
                     f"the virus power")
    else:
        lines.append(f"IR PASS {judged} of {judged} placements and rails within {arguments.limit_pct:.2f}% at 1.25x "
                     f"the virus power")
    with open(os.path.join(arguments.out, "ir_placements.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if misses:
        sys.exit(1)


if __name__ == "__main__":
    main()
