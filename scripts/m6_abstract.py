#!/usr/bin/env python3
# ============================================================================
# m6_abstract.py     Tile abstract with M6 kept by the tile outside a share
# ============================================================================
"""Usage: m6_abstract.py TILE.lef OUT.lef --band UM
       m6_abstract.py TILE.lef OUT.lef --tracks FREE GROUP

Writes a copy of the tile's abstract in which M6 is obstructed wherever the
tile would route its own signals, so that the block can be placed and
routed against a share of M6. With --band the top keeps a band of the given
height along the tile's north edge. With --tracks it keeps FREE M6 tracks
of every GROUP over the whole tile, and the obstructions cover exactly the
wire of each other track, so that the free ones keep the layer's spacing. The tile's M6 strap pins are left
as they are, and no obstruction is drawn over them."""

import argparse
import re
import sys


def fail(message):
    print(f"M6 ABSTRACT FAIL {message}")
    sys.exit(1)


def strap_spans(text):
    spans = []
    for net in ("VDD", "VSS"):
        match = re.search(rf"PIN {net}\b(.*?)END {net}\b", text, re.S)
        if not match:
            fail(f"no pin {net}")
        for layer, body in re.findall(r"LAYER (\w+) ;(.*?)(?=LAYER|END)", match.group(1), re.S):
            if layer != "M6":
                continue
            for rect in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", body):
                spans.append((float(rect[1]), float(rect[3])))
    if not spans:
        fail("no M6 strap pin")
    return sorted(set(spans))


def subtract(intervals, cuts):
    result = []
    for low, high in intervals:
        pieces = [(low, high)]
        for cut_low, cut_high in cuts:
            next_pieces = []
            for a, b in pieces:
                if cut_high <= a or cut_low >= b:
                    next_pieces.append((a, b))
                    continue
                if a < cut_low:
                    next_pieces.append((a, cut_low))
                if cut_high < b:
                    next_pieces.append((cut_high, b))
            pieces = next_pieces
        result.extend(pieces)
    return [(a, b) for a, b in result if b - a > 1e-6]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("out")
    parser.add_argument("--band", type=float)
    parser.add_argument("--tracks", type=int, nargs=2)
    parser.add_argument("--track-start", type=float, default=0.016)
    parser.add_argument("--track-pitch", type=float, default=0.064)
    parser.add_argument("--wire-width", type=float, default=0.032)
    parser.add_argument("--spacing", type=float, default=0.072,
                        help="gap kept between an obstruction and a strap pin")
    arguments = parser.parse_args()
    if (arguments.band is None) == (arguments.tracks is None):
        fail("give exactly one of --band and --tracks")

    text = open(arguments.lef).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        fail("no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    if re.search(r"OBS(?:(?!END).)*LAYER M6 ;", text, re.S):
        fail("the abstract already obstructs M6")

    # Parts of the tile's height that the tile keeps
    if arguments.band is not None:
        kept = [(0.0, height - arguments.band)]
    else:
        # One obstruction of a wire's width on each track that the tile
        # keeps: a wider one would take the wide-metal spacing from the free
        # tracks beside it.
        free, group = arguments.tracks
        half = arguments.wire_width / 2
        kept = []
        track = 0
        while arguments.track_start + track * arguments.track_pitch < height - half:
            if track % group >= free:
                y = arguments.track_start + track * arguments.track_pitch
                kept.append((y - half, y + half))
            track += 1
    straps = [(low - arguments.spacing, high + arguments.spacing) for low, high in strap_spans(text)]
    blocked = subtract(kept, straps)

    rects = "".join(f"     RECT  0 {low:.3f} {width:g} {high:.3f} ;\n" for low, high in blocked)
    position = text.rindex("  END\nEND mcr_tile")
    text = text[:position] + "    LAYER M6 ;\n" + rects + text[position:]
    open(arguments.out, "w").write(text)
    share = 1.0 - sum(high - low for low, high in blocked) / height
    print(f"m6 abstract: {len(blocked)} M6 obstructions, {100 * share:.1f}% of the tile's height "
          f"of the tile's height free of the new obstructions")


if __name__ == "__main__":
    main()
