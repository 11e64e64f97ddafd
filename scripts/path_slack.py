#!/usr/bin/env python3
# ============================================================================
# path_slack.py      Worst setup slack of the switch's path groups
# ============================================================================
"""Usage: path_slack.py STA_TSV [STA_TSV ...]

Reads the per-endpoint setup slacks that sign-off's timing check writes
(timing/MODE/CORNER/sta.tsv) and prints the worst slack of each path group
of the switch, one line per file and group. A group that matches no
endpoint, or a file without setup slacks, fails the run."""

import re
import sys

GROUPS = (
    ("offer", "endpoint", r"u_slice\.o_"),
    ("arbitration", "endpoint", r"u_slice\.(grant_q|defer_q|busy|priority_mask|holder|turn|waiting|age|"
                                r"deferred|tight|oldest|taken_|refused|used|reserve)"),
    ("grant", "startpoint", r"u_slice\.(grant_q|defer_q|wake_q)"),
    ("merge", "endpoint", r"u_tile\d+/fifo_(in|write)"),
)


def main():
    if len(sys.argv) < 2:
        print(__doc__)
        sys.exit(2)
    failed = False
    for path in sys.argv[1:]:
        worst = {name: None for name, _, _ in GROUPS}
        found = 0
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            print(f"SLACK FAIL {path}: {error.strerror}")
            failed = True
            continue
        for line in lines:
            fields = line.split("\t")
            if fields[:3] != ["slack", "max", "setup"]:
                continue
            found += 1
            slack = float(fields[4])
            ends = {"endpoint": fields[5], "startpoint": fields[6] if len(fields) > 6 else ""}
            for name, side, pattern in GROUPS:
                if re.search(pattern, ends[side]) and (worst[name] is None or slack < worst[name][0]):
                    worst[name] = (slack, fields[5], ends["startpoint"])
        if found == 0:
            print(f"SLACK FAIL {path}: no setup slack")
            failed = True
            continue
        for name, _, _ in GROUPS:
            if worst[name] is None:
                print(f"SLACK FAIL {path}: no endpoint of group {name}")
                failed = True
                continue
            slack, end, start = worst[name]
            print(f"{name:12s} {slack * 1000:+8.1f} ps  {start} -> {end}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
