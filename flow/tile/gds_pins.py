#!/usr/bin/env python3
# ===========================================================================
# gds_pins.py        Draws the tile's pin shapes on their metal
# ===========================================================================
"""Copies every pin shape of the top cell onto its metal's drawing layer.

Usage: gds_pins.py IN.gds OUT.gds
"""

import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0


def main(source, target):
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()

    copied = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if info.datatype != PIN_DATATYPE:
            continue
        pins = db.Region(top.shapes(index))
        if pins.is_empty():
            continue
        drawn = layout.layer(info.layer, DRAWN_DATATYPE)
        top.shapes(drawn).insert(pins)
        copied += pins.count()
        print(f"gds_pins: layer {info.layer}: {pins.count()} pin shapes drawn")

    # A tile always has pins, so none found means the merge wrote them elsewhere.
    if copied == 0:
        sys.exit(f"gds_pins: no shapes on datatype {PIN_DATATYPE} in {top.name}")
    # No dates in the header, so that the same layout always gives the same
    # file and the block's check of the tile's own sign-off run still holds.
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
