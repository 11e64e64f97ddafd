#!/usr/bin/env python3
# ============================================================================
# bump_sources.py    Supply feed points under the block's bumps
# ============================================================================
"""Usage: bump_sources.py DIE_WIDTH DIE_HEIGHT

Prints the [power] sources of the block's sign-off configuration: points on
every M9 strap of each bump's net that lies wholly under the bump's pad."""

import sys

# Bumps on a 48 um grid, the first centred at (24, 24) um from the die
# origin, VDD and VSS in a checkerboard with VDD at the first bump. The M9
# pairs repeat every MESH_PITCH, with one pair centred on each bump
# column, VDD west and VSS east.
BUMP_PITCH = 48.0
BUMP_FIRST = 24.0
MESH_PITCH = 6.0
STRAP_WIDTH = 1.8
STRAP_SPACING = 1.0
PAD_SIZE = 16.0
POINTS = 5


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bump_sources.py DIE_WIDTH DIE_HEIGHT")
    width, height = float(sys.argv[1]), float(sys.argv[2])
    offset = STRAP_SPACING / 2 + STRAP_WIDTH / 2
    sources = {"VDD": [], "VSS": []}
    i = 0
    x = BUMP_FIRST
    while x + PAD_SIZE / 2 <= width + 1e-6:
        j = 0
        y = BUMP_FIRST
        while y + PAD_SIZE / 2 <= height + 1e-6:
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            centre = x - offset if net == "VDD" else x + offset
            reach = int(PAD_SIZE / MESH_PITCH) + 1
            for step in range(-reach, reach + 1):
                strap_x = centre + step * MESH_PITCH
                if abs(strap_x - x) + STRAP_WIDTH / 2 > PAD_SIZE / 2:
                    continue
                for k in range(POINTS):
                    point_y = y - PAD_SIZE / 2 + PAD_SIZE * (k + 0.5) / POINTS
                    sources[net].append((strap_x, point_y))
            j += 1
            y += BUMP_PITCH
        i += 1
        x += BUMP_PITCH
    if not sources["VDD"] or not sources["VSS"]:
        sys.exit("bump_sources: no bump fits the die")
    for net in ("VDD", "VSS"):
        points = ", ".join(f'["M9", {px:.3f}, {py:.3f}]' for px, py in sources[net])
        print(f"sources.{net} = [{points}]")


if __name__ == "__main__":
    main()
