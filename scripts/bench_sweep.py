#!/usr/bin/env python3
# ============================================================================
# bench_sweep.py    The block bench's arbitration runs over many seeds
# ============================================================================
#
# The sign-off configuration holds twelve bench runs, one seed each. The
# wait limit and the throughput from random start offsets depend on the
# draw, so this check runs the bench that sign-off built with the seeds
# given, and judges every run by its own pass line and the figures below:
#
#   wait_cycles            at most 200 (the wait limit of the top
#                          microarchitecture, section 3.7)
#   offsets_min_permille   at least 900 (the offsets run)
#   starved_vc_ratio_permille  at least 950 (the starved run)
#
# A run that prints no BENCH line, or a figure line that cannot be read,
# fails. The table of every run is written to the report, with a summary
# per test, and the exit status is 1 when any run fails.

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LIMITS = {
    "wait_cycles": ("max", 200),
    "offsets_min_permille": ("min", 900),
    "starved_vc_ratio_permille": ("min", 950),
}
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)\s*$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(.*)$")


def run_one(bench, test, seed, log_dir, timeout):
    # The same plusargs as the sign-off runs, with the simulator's random
    # power-up state drawn from the seed, as in the reset runs
    args = [bench, f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
            f"+test={test}", f"+seed={seed}", "+period_ns=1"]
    log = os.path.join(log_dir, f"{test}.{seed}.log")
    try:
        done = subprocess.run(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                              timeout=timeout, text=True)
        text = done.stdout
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace") if isinstance(error.stdout, bytes) else (error.stdout or "")
        text += f"\nsweep: time-out after {timeout} s\n"
    with open(log, "w") as handle:
        handle.write(text)
    figures, verdict, faults = {}, None, []
    for line in text.splitlines():
        if line.startswith("FIGURE"):
            match = FIGURE.match(line)
            if match is None:
                faults.append(f"unreadable figure line: {line.strip()}")
                continue
            figures[match.group(1)] = int(match.group(2))
        match = VERDICT.match(line)
        if match:
            verdict = match.group(1)
            if verdict == "FAIL":
                faults.append(match.group(2).strip())
    if verdict is None:
        faults.append("no BENCH line")
    for name, (kind, bound) in LIMITS.items():
        if name in figures:
            value = figures[name]
            if (kind == "max" and value > bound) or (kind == "min" and value < bound):
                faults.append(f"{name} {value} against {kind} {bound}")
    if "wait_cycles" not in figures:
        faults.append("no wait_cycles figure")
    return test, seed, figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bench", required=True, help="bench executable built by sign-off")
    parser.add_argument("--tests", default="starved reset_core offsets protocol contention mixed")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=24)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    options = parser.parse_args()

    if not os.access(options.bench, os.X_OK):
        print(f"bench_sweep: no bench at {options.bench}", file=sys.stderr)
        return 1
    os.makedirs(options.out, exist_ok=True)
    jobs = [(test, seed) for test in options.tests.split() for seed in range(options.first, options.last + 1)]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda job: run_one(options.bench, job[0], job[1], options.out, options.timeout), jobs))

    lines = ["test        seed  wait  offsets_min  starved_ratio  result"]
    summary = {}
    for test, seed, figures, faults in results:
        lines.append(f"{test:<11} {seed:>4}  {figures.get('wait_cycles', '-'):>4}  "
                     f"{figures.get('offsets_min_permille', '-'):>11}  "
                     f"{figures.get('starved_vc_ratio_permille', '-'):>13}  "
                     + ("pass" if not faults else "FAIL: " + "; ".join(faults)))
        entry = summary.setdefault(test, {"runs": 0, "failed": 0, "wait": 0, "offsets": None})
        entry["runs"] += 1
        entry["failed"] += bool(faults)
        entry["wait"] = max(entry["wait"], figures.get("wait_cycles", 0))
        if "offsets_min_permille" in figures:
            low = figures["offsets_min_permille"]
            entry["offsets"] = low if entry["offsets"] is None else min(entry["offsets"], low)
    lines.append("")
    failed = 0
    for test, entry in summary.items():
        failed += entry["failed"]
        extra = f", slowest tile {entry['offsets']}" if entry["offsets"] is not None else ""
        lines.append(f"{test}: {entry['runs'] - entry['failed']} of {entry['runs']} runs pass, "
                     f"longest wait {entry['wait']} cycles{extra}")
    lines.append(f"SWEEP {'PASS' if failed == 0 else 'FAIL'}: {failed} of {len(results)} runs fail "
                 f"(seeds {options.first} to {options.last})")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "sweep.rpt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
