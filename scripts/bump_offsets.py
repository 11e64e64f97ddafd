#!/usr/bin/env python3
# ============================================================================
# bump_offsets.py    Bump grid offset at each tile placement
# ============================================================================
"""Usage: bump_offsets.py BLOCK.def TILE.lef"""

import math
import re
import sys

# Bumps on a 48 um grid, the first centred at (24, 24) um from the die
# origin, VDD and VSS in a checkerboard with VDD at the first bump
BUMP_PITCH = 48.0
BUMP_FIRST = 24.0

TILES = [f"u_tile{t}" for t in range(8)]
ORIENTS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def fail(message):
    print(f"bump_offsets: {message}", file=sys.stderr)
    sys.exit(1)


def bump_net(i, j):
    return "VDD" if (i + j) % 2 == 0 else "VSS"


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
    placements = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(FIXED|PLACED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.M)
    for name, master, _, x, y, orient in pattern.findall(text):
        name = name.replace("\\", "")
        if name in TILES:
            placements[name] = (master, int(x) / dbu, int(y) / dbu, orient)
    missing = [name for name in TILES if name not in placements]
    if missing:
        fail(f"{path} does not place {', '.join(missing)}")
    return die, placements


def read_lef_size(path, master):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(rf"^MACRO\s+{re.escape(master)}\s*$(.*?)^END\s+{re.escape(master)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no macro {master}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", macro.group(1), re.M)
    if not size:
        fail(f"macro {master} in {path} has no SIZE")
    return float(size.group(1)), float(size.group(2))


def main():
    if len(sys.argv) != 3:
        fail("usage: bump_offsets.py BLOCK.def TILE.lef")
    die, placements = read_def(sys.argv[1])
    if not math.isclose(die[0], 0.0) or not math.isclose(die[1], 0.0):
        fail("the die does not start at the origin")
    masters = {master for master, _, _, _ in placements.values()}
    if len(masters) != 1:
        fail(f"tiles use several masters: {', '.join(sorted(masters))}")
    width, height = read_lef_size(sys.argv[2], masters.pop())

    columns = [i for i in range(100) if BUMP_FIRST + i * BUMP_PITCH < die[2]]
    rows = [j for j in range(100) if BUMP_FIRST + j * BUMP_PITCH < die[3]]

    print(f"Bump grid: pitch {BUMP_PITCH:g} um, first bump at ({BUMP_FIRST:g}, {BUMP_FIRST:g}) um, "
          f"{len(columns)} x {len(rows)} bumps; tile {width:.3f} x {height:.3f} um")
    print()
    header = ("Tile", "Orient", "Origin x", "Origin y", "Grid dx", "Grid dy",
              "Tile dx", "Tile dy", "Supply", "VDD over", "VSS over")
    print("  ".join(f"{h:>8}" for h in header))
    listing = {}
    for name in TILES:
        _, x0, y0, orient = placements[name]
        if orient not in ("N", "FS"):
            fail(f"{name} is placed {ORIENTS.get(orient, orient)}, not R0 or MX")
        # Offset of the grid from the origin in the block's frame
        grid_dx = (BUMP_FIRST - x0) % BUMP_PITCH
        grid_dy = (BUMP_FIRST - y0) % BUMP_PITCH
        i = round((x0 + grid_dx - BUMP_FIRST) / BUMP_PITCH)
        j = round((y0 + grid_dy - BUMP_FIRST) / BUMP_PITCH)

        # The grid in the tile's own frame, where MX turns y over
        tile_dx = grid_dx
        tile_dy = grid_dy if orient == "N" else (height - grid_dy) % BUMP_PITCH

        over = {"VDD": 0, "VSS": 0}
        bumps = []
        for ci in columns:
            for rj in rows:
                bx = BUMP_FIRST + ci * BUMP_PITCH
                by = BUMP_FIRST + rj * BUMP_PITCH
                if x0 <= bx <= x0 + width and y0 <= by <= y0 + height:
                    over[bump_net(ci, rj)] += 1
                    own_y = by - y0 if orient == "N" else y0 + height - by
                    bumps.append((bx - x0, own_y, bump_net(ci, rj)))
        values = (name, ORIENTS[orient], f"{x0:.3f}", f"{y0:.3f}", f"{grid_dx:.3f}", f"{grid_dy:.3f}",
                  f"{tile_dx:.3f}", f"{tile_dy:.3f}", bump_net(i, j), str(over["VDD"]), str(over["VSS"]))
        print("  ".join(f"{v:>8}" for v in values))
        listing[name] = sorted(bumps)

    # Each bump over a tile, in the tile's own frame (MX read unmirrored)
    print()
    print("Bumps over each tile, in the tile's own frame (x, y in um)")
    for name in TILES:
        print(f"{name:>8}  " + "  ".join(f"{net} ({x:.2f}, {y:.2f})" for x, y, net in listing[name]))


if __name__ == "__main__":
    main()
