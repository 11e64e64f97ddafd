#!/usr/bin/env python3
# ============================================================================
# m6_share.py        Share of the tile's M6 tracks left to the top
# ============================================================================
"""Usage: m6_share.py --lef TILE.lef --def TILE.def [--min-pct 30] [--max-pct 34]

Counts the M6 tracks over the tile, which run horizontally across its whole
width, and those that the tile leaves to the top: a track is left when no M6
obstruction of the abstract and no M6 pin of the tile, with the layer's
spacing, lies on it. The routed DEF of the tile must agree with the
abstract: no signal wire of the tile may lie on a track that is counted as
left. The share is judged against the floorplan target of a third of M6
for the top, which the plan sets as a band of a third of the tile's height
plus 0.4 um, less the tracks of three strap pairs. The script ends with
M6 SHARE PASS or M6 SHARE FAIL."""

import argparse
import re
import sys

WIRE_HALF = 0.016
SPACING = 0.032
WIDE_SPACING = 0.072
WIDE = 0.1


def fail(message):
    print(f"M6 SHARE FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lef(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    shapes = []
    for pin in re.finditer(r"\n  PIN (\S+)(.*?)\n  END \1", text, re.S):
        for layer, body in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|END)", pin.group(2), re.S):
            if layer == "M6":
                shapes += [(tuple(map(float, rect)), "pin " + pin.group(1))
                           for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)]
    obs = re.search(r"\n  OBS(.*?)\n  END", text, re.S)
    if obs:
        for layer, body in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|$)", obs.group(1), re.S):
            if layer == "M6":
                shapes += [(tuple(map(float, rect)), "obstruction")
                           for rect in re.findall(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", body)]
    return width, height, shapes


def read_def(path):
    tracks = None
    units = None
    wires = []
    section = None
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "TRACKS" and words[1] == "Y" and words[-2] == "M6":
                tracks = (int(words[2]), int(words[4]), int(words[6]))
            elif words[0] == "NETS":
                section = "nets"
            elif section == "nets" and words[0] == "END":
                section = None
            elif section == "nets":
                for match in re.finditer(r"(?:ROUTED|NEW)\s+M6\s+\(\s*(-?\d+)\s+(-?\d+)", line):
                    wires.append(int(match.group(2)))
    if units is None or tracks is None:
        fail(f"{path}: no UNITS or no M6 tracks")
    return units, tracks, wires


# ----------------------------------------------------------------------------
# Share
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--min-pct", type=float, default=30.0)
    parser.add_argument("--max-pct", type=float, default=34.0)
    arguments = parser.parse_args()

    width, height, shapes = read_lef(arguments.lef)
    units, (start, count, step), wires = read_def(arguments.def_file)
    positions = [(start + k * step) / units for k in range(count)]
    positions = [y for y in positions if WIRE_HALF <= y <= height - WIRE_HALF]
    if not positions:
        fail("no M6 track over the tile")

    left = []
    taken_by = {"pin": 0, "obstruction": 0}
    for y in positions:
        owner = None
        for (x0, y0, x1, y1), kind in shapes:
            if x1 - x0 < width - 1e-6:
                continue
            gap = WIDE_SPACING if y1 - y0 > WIDE else SPACING
            if y0 - gap < y + WIRE_HALF and y - WIRE_HALF < y1 + gap:
                owner = kind.split()[0]
                break
        if owner is None:
            left.append(y)
        else:
            taken_by[owner] += 1

    # Partial-width shapes take their tracks from the top as well
    partial = [(rect, kind) for rect, kind in shapes if rect[2] - rect[0] < width - 1e-6]
    for (x0, y0, x1, y1), kind in partial:
        left = [y for y in left if not (y0 - SPACING < y + WIRE_HALF and y - WIRE_HALF < y1 + SPACING)]

    # The tile's own signal wires must keep off the tracks left to the top
    left_dbu = {round(y * units) for y in left}
    clashes = sorted({y for y in wires if y in left_dbu})

    share = 100.0 * len(left) / len(positions)
    print(f"tile {width:g} x {height:g} um: {len(positions)} M6 tracks, {taken_by['pin']} under pins, "
          f"{taken_by['obstruction']} under obstructions, {len(positions) - len(left) - taken_by['pin'] - taken_by['obstruction']} "
          f"under partial-width shapes")
    print(f"tracks left to the top: {len(left)} ({share:.1f}%), target {arguments.min_pct:g}% to {arguments.max_pct:g}%")
    if clashes:
        fail(f"{len(clashes)} tracks counted as left carry tile signal wires, first at y = {clashes[0] / units:.3f} um")
    if not arguments.min_pct <= share <= arguments.max_pct:
        fail(f"{share:.1f}% of the tile's M6 tracks are left to the top, against "
             f"{arguments.min_pct:g}% to {arguments.max_pct:g}%")
    print(f"M6 SHARE PASS {share:.1f}%")


if __name__ == "__main__":
    main()
