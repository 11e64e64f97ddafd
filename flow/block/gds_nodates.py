#!/usr/bin/env python3
# ===========================================================================
# gds_nodates.py     Writes the block's GDS again without header dates
# ===========================================================================
"""Usage: gds_nodates.py IN.gds OUT.gds"""

import sys

import klayout.db as db


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    if layout.top_cell() is None:
        sys.exit(f"gds_nodates: {source} has no top cell")

    # The merge stamps every structure with the time it ran, so two builds
    # of the same layout would differ in their headers only.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"gds_nodates: {layout.cells()} cells written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
