#!/usr/bin/env python3
# ============================================================================
# floorplan_picture.py  Floorplan picture of the block from its DEF
# ============================================================================
"""Usage: floorplan_picture.py BLOCK.def TILE.lef OUT.png [--um-per-pixel 0.5]

Draws the tiles, the top's cells coloured by unit and the block's pins by
group, with no supply straps or wires, as a small indexed PNG with a
legend."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ir_placements as drawing  # noqa: E402  (canvas and font)

# Palette indexes, after the drawing module's own
BACKGROUND = (255, 255, 255)
COLOURS = {
    "frame": (0, 0, 0),
    "tile": (214, 219, 228),
    "tile_edge": (90, 100, 120),
    "slice": (31, 119, 180),
    "merge": (255, 127, 14),
    "grant": (44, 160, 44),
    "queue": (148, 103, 189),
    "ring": (214, 39, 40),
    "buffer": (150, 150, 150),
    "pin_link": (23, 190, 207),
    "pin_column": (188, 189, 34),
    "pin_ring": (227, 119, 194),
    "pin_scan": (140, 86, 75),
    "pin_clock": (0, 0, 0),
}
LEGEND = [
    ("slice", "column slice"),
    ("merge", "merge stages"),
    ("grant", "grant stage"),
    ("queue", "route queue"),
    ("ring", "ring agent, resets"),
    ("buffer", "buffers, repair"),
    ("pin_link", "pins: links"),
    ("pin_column", "pins: columns, credits"),
    ("pin_ring", "pins: ring"),
    ("pin_scan", "pins: scan"),
    ("pin_clock", "pins: clocks, resets"),
]
SKIPPED = re.compile(r"^(FILLER|TAP|DECAP|PHY_)")


def fail(message):
    print(f"PICTURE FAIL {message}")
    sys.exit(1)


def unit_of(name):
    if ".u_slice" in name:
        return "slice"
    if ".g_stage" in name:
        return "merge"
    if ".u_grant_stage" in name:
        return "grant"
    if ".u_route_queue" in name:
        return "queue"
    if name.startswith(("u_ring_agent", "u_core_reset", "u_ring_reset")):
        return "ring"
    return "buffer"


def pin_group(name):
    if name.startswith("link_"):
        return "pin_link"
    if name.startswith(("col_", "credit_")):
        return "pin_column"
    if name.startswith(("ring_in", "ring_out")):
        return "pin_ring"
    if name.startswith("scan_"):
        return "pin_scan"
    return "pin_clock"


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def read_def(path, tile_size):
    units = die = None
    tiles, cells, pins = [], [], []
    section = None
    pin_name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if word.lstrip("-").isdigit()]
            elif words[0] in ("COMPONENTS", "PINS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if not match:
                    continue
                x, y = int(match.group(1)), int(match.group(2))
                if words[2] == "mcr_tile":
                    tiles.append((words[1], x, y))
                elif not SKIPPED.match(words[1]):
                    cells.append((unit_of(words[1]), x, y))
            elif section == "PINS":
                if words[0] == "-":
                    pin_name = words[1]
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match and pin_name and pin_name not in ("VDD", "VSS"):
                    pins.append((pin_group(pin_name), int(match.group(1)), int(match.group(2))))
    if units is None or die is None or not tiles or not cells or not pins:
        fail(f"{path}: no units, die, tiles, cells or pins")
    return units, die, tiles, cells, pins


def read_tile_size(path):
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read())
    if not match:
        fail(f"{path}: no SIZE")
    return float(match.group(1)), float(match.group(2))


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("tile_lef")
    parser.add_argument("out")
    parser.add_argument("--um-per-pixel", type=float, default=0.5)
    arguments = parser.parse_args()

    tile_w, tile_h = read_tile_size(arguments.tile_lef)
    units, die, tiles, cells, pins = read_def(arguments.def_file, (tile_w, tile_h))
    scale = 1.0 / (arguments.um_per_pixel * units)
    margin = 12
    legend_width = 200
    width = int(die[2] * scale) + 2 * margin + legend_width
    height = int(die[3] * scale) + 2 * margin + 28

    base = len(drawing.PALETTE)
    names = list(COLOURS)
    drawing.PALETTE = list(drawing.PALETTE) + [COLOURS[name] for name in names]
    index = {name: base + position for position, name in enumerate(names)}
    canvas = drawing.Canvas(width, height)
    canvas.fill(0, 0, width, height, drawing.WHITE)

    def to_pixel(x, y):
        return margin + int(x * scale), margin + 20 + int((die[3] - y) * scale)

    # Tiles
    for name, x, y in tiles:
        x0, y1 = to_pixel(x, y)
        x1, y0 = to_pixel(x + tile_w * units, y + tile_h * units)
        canvas.fill(x0, y0, x1, y1, index["tile"])
        canvas.frame(x0, y0, x1 - 1, y1 - 1, index["tile_edge"])
        canvas.text((x0 + x1) // 2 - 3 * len(name), (y0 + y1) // 2 - 4, name, drawing.BLACK)

    # Top cells, buffers first so that the units stay visible
    for unit in ["buffer", "ring", "queue", "grant", "merge", "slice"]:
        for cell_unit, x, y in cells:
            if cell_unit == unit:
                px, py = to_pixel(x, y)
                canvas.put(px, py, index[unit])

    # Pins, as short ticks outward from their nearest edge
    for group, x, y in pins:
        px, py = to_pixel(x, y)
        distances = {"south": y, "north": die[3] - y, "west": x, "east": die[2] - x}
        edge = min(distances, key=distances.get)
        for step in range(1, 8):
            for side in (0, 1):
                if edge == "south":
                    canvas.put(px + side, py + step, index[group])
                elif edge == "north":
                    canvas.put(px + side, py - step, index[group])
                elif edge == "east":
                    canvas.put(px + step, py + side, index[group])
                else:
                    canvas.put(px - step, py + side, index[group])

    x0, y0 = to_pixel(0, die[3])
    x1, y1 = to_pixel(die[2], 0)
    canvas.frame(x0 - 1, y0 - 1, x1, y1, index["frame"])
    canvas.text(margin, 4, f"brezice_mcr floorplan, {die[2] / units:g} x {die[3] / units:g} um", drawing.BLACK)

    # Legend
    left = x1 + 14
    top = y0
    for name, label in LEGEND:
        canvas.fill(left, top, left + 10, top + 8, index[name])
        canvas.text(left + 14, top, label, drawing.BLACK)
        top += 14
    canvas.write(arguments.out)
    print(f"picture: {len(tiles)} tiles, {len(cells)} top cells, {len(pins)} pins, {width} x {height} px, {arguments.out}")


if __name__ == "__main__":
    main()
