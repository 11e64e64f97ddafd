#!/usr/bin/env python3
# ============================================================================
# lockstep_windows.py   Slowest tile's flits in sliding windows of a run
# ============================================================================

import argparse
import bisect
import re
import sys

COLUMN_LINE = re.compile(r"^(\d+) column \d tile (\d) ")
TILES = 8


def main():
    parser = argparse.ArgumentParser(
        description="Reads the column trace of a block bench run (+trace_columns) and gives the slowest "
                    "tile's flits in every window of the given length between two cycles")
    parser.add_argument("trace", help="bench output with +trace_columns")
    parser.add_argument("--first", type=int, required=True, help="first window start, in bench cycles")
    parser.add_argument("--last", type=int, required=True, help="last window end, in bench cycles")
    parser.add_argument("--window", type=int, default=3000)
    options = parser.parse_args()

    flits = [[] for _ in range(TILES)]
    with open(options.trace) as handle:
        for line in handle:
            match = COLUMN_LINE.match(line)
            if match:
                flits[int(match.group(2))].append(int(match.group(1)))
    if not all(flits):
        print(f"lockstep_windows: a tile has no flit in {options.trace}", file=sys.stderr)
        return 1
    if options.last - options.first < options.window:
        print("lockstep_windows: the span is shorter than one window", file=sys.stderr)
        return 1

    lowest = None
    for start in range(options.first, options.last - options.window + 1):
        end = start + options.window
        slowest = min(bisect.bisect_left(times, end) - bisect.bisect_left(times, start) for times in flits)
        if lowest is None or slowest < lowest[0]:
            lowest = (slowest, start)
    print(f"windows of {options.window} cycles from {options.first} to {options.last}: "
          f"slowest tile sends at least {lowest[0]} flits (lowest window from cycle {lowest[1]})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
