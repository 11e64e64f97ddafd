#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Global-route congestion of the top as PNG
# ============================================================================
"""Usage: congestion_map.py CONGESTION.rpt BLOCK.def TILE.lef OUT.png"""

import re
import struct
import sys
import zlib

MICRONS_PER_PIXEL = 0.25


def fail(message):
    print(f"congestion_map: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def read_def(path):
    text = read_text(path)
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA line")
    dbu = int(units.group(1))
    die = [int(value) / dbu for value in die.groups()]
    tiles = re.findall(r"^\s*-\s+u_tile\d\s+(\S+)\s+\+\s+\w+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if len(tiles) != 8:
        fail(f"{path} places {len(tiles)} tiles, not 8")
    return die, [(master, int(x) / dbu, int(y) / dbu) for master, x, y in tiles]


def read_tile_size(path, master):
    text = read_text(path)
    macro = re.search(rf"^MACRO\s+{re.escape(master)}\s*$(.*?)^END\s+{re.escape(master)}", text, re.M | re.S)
    size = macro and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    if not size:
        fail(f"{path} gives no SIZE for {master}")
    return float(size.group(1)), float(size.group(2))


# Each congested gcell edge of the report: its gcell box and usage over
# capacity, the worse of the two directions kept per gcell
def read_report(path):
    edges = []
    usage = capacity = None
    for line in read_text(path).splitlines():
        match = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
        if match:
            capacity, usage = int(match.group(1)), int(match.group(2))
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if match and usage is not None:
            ratio = usage / capacity if capacity else 4.0
            edges.append(tuple(float(value) for value in match.groups()) + (ratio,))
            usage = capacity = None
    if not edges:
        fail(f"{path} lists no congested gcell edge")
    return edges


# Usage over capacity as colour: yellow at 1, red at 2, dark red at 4 and over
def colour(ratio):
    if ratio <= 1.0:
        return (60, 150, 60)
    if ratio <= 2.0:
        step = ratio - 1.0
        return (255, int(230 - 190 * step), 40)
    step = min((ratio - 2.0) / 2.0, 1.0)
    return (int(255 - 135 * step), int(40 - 40 * step), int(40 - 40 * step))


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def main():
    if len(sys.argv) != 5:
        fail("usage: congestion_map.py CONGESTION.rpt BLOCK.def TILE.lef OUT.png")
    edges = read_report(sys.argv[1])
    die, tiles = read_def(sys.argv[2])
    tile_w, tile_h = read_tile_size(sys.argv[3], tiles[0][0])

    width = int((die[2] - die[0]) / MICRONS_PER_PIXEL) + 1
    height = int((die[3] - die[1]) / MICRONS_PER_PIXEL) + 1
    ratio = [[0.0] * width for _ in range(height)]
    for x0, y0, x1, y1, value in edges:
        for row in range(max(int(y0 / MICRONS_PER_PIXEL), 0), min(int(y1 / MICRONS_PER_PIXEL) + 1, height)):
            line = ratio[row]
            for column in range(max(int(x0 / MICRONS_PER_PIXEL), 0), min(int(x1 / MICRONS_PER_PIXEL) + 1, width)):
                line[column] = max(line[column], value)

    # Black where no gcell edge is over capacity, tiles outlined in white
    pixels = []
    for row in range(height - 1, -1, -1):
        line = []
        for column in range(width):
            value = ratio[row][column]
            line.extend(colour(value) if value > 0 else (0, 0, 0))
        pixels.append(line)
    for _, x, y in tiles:
        left, right = int(x / MICRONS_PER_PIXEL), int((x + tile_w) / MICRONS_PER_PIXEL)
        bottom, top = int(y / MICRONS_PER_PIXEL), int((y + tile_h) / MICRONS_PER_PIXEL)
        for column in range(max(left, 0), min(right + 1, width)):
            for row in (bottom, top):
                if 0 <= row < height:
                    pixels[height - 1 - row][3 * column:3 * column + 3] = [255, 255, 255]
        for row in range(max(bottom, 0), min(top + 1, height)):
            for column in (left, right):
                if 0 <= column < width:
                    pixels[height - 1 - row][3 * column:3 * column + 3] = [255, 255, 255]
    write_png(sys.argv[4], width, height, pixels)
    over = sum(1 for edge in edges if edge[4] > 1.0)
    print(f"congestion_map: {len(edges)} gcell edges listed, {over} over capacity, {sys.argv[4]}")


if __name__ == "__main__":
    main()
