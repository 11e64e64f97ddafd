#!/usr/bin/env python3
# ============================================================================
# bench_faults.py   Directed arbitration and branch queue cases
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)\s*$")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)(.*)$")

# ----------------------------------------------------------------------------
# Cases: name, bench, plusargs, and each figure with its bound. A figure
# without a bound is only reported, but must still be printed.
# ----------------------------------------------------------------------------
LOCK_STEP = {"lockstep_window_flits": ("min", 2968), "lockstep_settled_flits": None,
             "lockstep_settled_permille": None, "lockstep_permille": None, "lockstep_window_permille": None,
             "lockstep_slowest_tile": None, "lockstep_settled_tile": None}
LOCK_LATE = {"lockstep_settled_permille": ("min", 900), "lockstep_settled_flits": None, "lockstep_permille": None,
             "lockstep_window_permille": None, "lockstep_slowest_tile": None, "lockstep_settled_tile": None}
TRICKLE = {"trickle_long_packets": ("min", 40), "trickle_long_behind": ("max", 70), "trickle_short_packets": None}
TILE_PAIRS = {
    "vc_withheld_ratio_permille": ("min", 950),
    "vc1_beside_held_vc0_permille": ("min", 950),
    "vc2_beside_held_vc0_permille": ("min", 950),
    "vc3_beside_held_vc2_permille": ("min", 950),
    "vc1_beside_held_vc2_permille": ("min", 950),
}
TILE_AFTER_GRANT = {
    "vc_withheld_after_grant_ratio_permille": ("min", 950),
    "vc1_beside_vc0_held_after_grant_permille": ("min", 950),
    "vc3_beside_vc2_held_after_grant_permille": ("min", 950),
    "vc2_beside_vc0_held_after_grant_permille": ("min", 950),
}

HOT_SPOT = {"hot_spot_left": ("max", 0), "hot_spot_delivered": None, "hot_spot_stop_cycles": None,
            "hot_spot_port": None, "hot_spot_vc": None}
STOPPED_COLUMN = {"stopped_column_long_fewest": ("min", 1), "stopped_column_left": ("max", 0),
                  "stopped_column_long_packets": None, "stopped_column_short_packets": None,
                  "stopped_column_kept": None, "stopped_column_stop_cycles": None,
                  "stopped_column_spacing_cycles": None}
NEVER_GRANTED = {"vc1_beside_never_granted_permille": ("min", 950), "vc1_beside_never_granted_flits": None,
                 "vc1_alone_flits": None}
GRANTS_STOP = {"vc1_beside_stopped_vc0_permille": ("min", 950), "vc1_beside_stopped_vc0_flits": None,
               "vc1_alone_flits": None, "vc0_grant_stop_cycles": None, "vc0_last_grant_cycles": None}
VC_WITHHELD = {"vc_withheld_minimal_ratio_permille": ("min", 950), "vc_withheld_escape_ratio_permille": ("min", 950),
               "vc_withheld_alone_permille": None}
VIRUS = {"flit_permille": ("min", 990)}

# Seeds of the hot spot draws and of the stopped column draws. Seeds 99,
# 263 and 295 are the three of seeds 1 to 400 that stopped on the RTL of
# commit 2b15dbf.
HOT_SPOT_SEEDS = list(range(1, 10)) + [99, 263, 295]
STOPPED_DRAW_SEEDS = list(range(1, 9))

# Common starts 0 to 23 cycles after each sender holds its credits, with
# senders that finish a packet and with senders that alternate their VCs
# flit by flit, on each pair of VCs, and the packet senders' starts on VCs 2
# and 3 that the report lists apart
COMMON_STARTS = 24
SENDER_KINDS = [("packets", ""), ("flits", " +interleave")]
VC_PAIRS = [("lockstep_common_", 2, 3), ("lockstep_vcs30_", 3, 0), ("lockstep_vcs01_", 0, 1)]
NAMED_STARTS = [1, 8, 9, 10, 15]

LOCK_CASES = [
    ("lockstep_late", "block", "+test=lockstep_late +seed=1", LOCK_LATE),
]

CASES = [
    ("trickle_long", "block", "+test=trickle_long +seed=1", TRICKLE),
    ("trickle_long_30", "block", "+test=trickle_long +seed=1 +trickle_period=30", TRICKLE),
    ("slow_column", "block", "+test=slow_column +seed=1",
     {"slow_column_long_packets": ("min", 20), "slow_column_fewest_window": ("min", 1),
      "slow_column_short_packets": None}),
    ("slow_column_sparse", "block", "+test=slow_column_sparse +seed=1",
     {"slow_column_long_packets": ("min", 8), "slow_column_short_packets": None}),
    ("vc_withheld", "block", "+test=vc_withheld +seed=1", VC_WITHHELD),
    ("stopped_column", "block", "+test=stopped_column +seed=1", STOPPED_COLUMN),
]

# Branch queue cases, on the tile at its own depth and at each other depth
TILE_CASES = [
    ("vc_withheld", "+test=vc_withheld +seed=1", TILE_PAIRS),
    ("vc_withheld_after_grant", "+test=vc_withheld_after_grant +seed=1", TILE_AFTER_GRANT),
    ("vc_never_granted", "+test=vc_never_granted +seed=1", NEVER_GRANTED),
    ("vc_grants_stop", "+test=vc_grants_stop +seed=1", GRANTS_STOP),
]

# Block cases on the block built with its tiles at another depth
BLOCK_DEPTH_CASES = [
    ("vc_withheld", "+test=vc_withheld +seed=1", VC_WITHHELD),
    ("virus", "+test=virus +seed=1", VIRUS),
    ("lockstep_1", "+test=lockstep +seed=1 +start_delay=1", LOCK_STEP),
    ("lockstep_late", "+test=lockstep_late +seed=1", LOCK_LATE),
]


def tile_cases(depths):
    cases = [(f"tile_{name}", "tile", plusargs, limits) for name, plusargs, limits in TILE_CASES]
    for depth in depths:
        cases += [(f"tile_{name}_depth{depth}", f"depth{depth}", plusargs, limits)
                  for name, plusargs, limits in TILE_CASES]
    return cases


def block_depth_cases(depths):
    return [(f"block_depth{depth}_{name}", f"block_depth{depth}", plusargs, limits)
            for depth in depths for name, plusargs, limits in BLOCK_DEPTH_CASES]


def offsets_cases(first, last):
    return [(f"lockstep_offsets_{seed}", "block", f"+test=lockstep_offsets +seed={seed}", LOCK_LATE)
            for seed in range(first, last + 1)]


def common_start_cases():
    return [(f"{prefix}{kind}_{start}", "block",
             f"+test=lockstep +seed=1 +start_delay={start} +vc_first={first} +vc_second={second}{flag}", LOCK_STEP)
            for prefix, first, second in VC_PAIRS for kind, flag in SENDER_KINDS for start in range(COMMON_STARTS)]


def draw_cases():
    hot = [(f"hot_spot_{seed}", "block", f"+test=hot_spot +seed={seed}", HOT_SPOT) for seed in HOT_SPOT_SEEDS]
    stopped = [(f"stopped_column_draw_{seed}", "block", f"+test=stopped_column_draw +seed={seed}", STOPPED_COLUMN)
               for seed in STOPPED_DRAW_SEEDS]
    return hot + stopped


def failing(results, prefix):
    return [name[len(prefix):] for name, _, _, _, _, faults, _ in results if name.startswith(prefix) and faults]


def run_case(case, benches, log_dir, timeout):
    name, bench, plusargs, limits = case
    # The bench runs from the project's root with +period_ns last, as the
    # sign-off bench check runs it
    args = [benches[bench]] + plusargs.split() + ["+period_ns=1"]
    started = time.monotonic()
    try:
        done = subprocess.run(args, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, timeout=timeout)
        text = done.stdout.decode(errors="replace")
    except subprocess.TimeoutExpired as error:
        text = (error.stdout or b"").decode(errors="replace")
        text += f"\nbench_faults: time-out after {timeout} s\n"
    seconds = time.monotonic() - started
    with open(os.path.join(log_dir, f"{name}.log"), "w") as handle:
        handle.write(" ".join(args) + "\n" + text)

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
    for figure, bound in limits.items():
        if figure not in figures:
            faults.append(f"no {figure} figure")
        elif bound is not None:
            kind, value = bound
            if (kind == "min" and figures[figure] < value) or (kind == "max" and figures[figure] > value):
                faults.append(f"{figure} {figures[figure]} against {kind} {value}")
    return name, bench, plusargs, limits, figures, faults, seconds


def main():
    parser = argparse.ArgumentParser(description="Directed arbitration and branch queue cases")
    parser.add_argument("--block-bench", required=True, help="block bench built by sign-off")
    parser.add_argument("--tile-bench", help="tile bench built by sign-off")
    parser.add_argument("--depth-bench", action="append", default=[], metavar="DEPTH=PATH",
                        help="tile bench built at another BRANCH_DEPTH, once for each depth")
    parser.add_argument("--block-depth-bench", action="append", default=[], metavar="DEPTH=PATH",
                        help="block bench built with its tiles at another BRANCH_DEPTH")
    parser.add_argument("--lockstep-only", action="store_true",
                        help="run only the lock-step cases, on the block bench")
    parser.add_argument("--first", type=int, default=1, help="first seed of the offsets draws")
    parser.add_argument("--last", type=int, default=16, help="last seed of the offsets draws")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--out", required=True, help="folder for the logs and the report")
    options = parser.parse_args()

    benches = {"block": options.block_bench}
    depth_note = {"block": "block", "tile": "tile, default depth"}
    tile_depths, block_depths = [], []
    if not options.lockstep_only:
        if options.tile_bench is None or not options.depth_bench or not options.block_depth_bench:
            parser.error("--tile-bench, --depth-bench and --block-depth-bench are needed unless --lockstep-only "
                         "is given")
        benches["tile"] = options.tile_bench
        for kind, given, depths in (("depth", options.depth_bench, tile_depths),
                                    ("block_depth", options.block_depth_bench, block_depths)):
            for item in given:
                depth, separator, path = item.partition("=")
                if not separator or not depth.isdigit():
                    parser.error(f"a depth bench is given as DEPTH=PATH, not {item}")
                depths.append(int(depth))
                benches[f"{kind}{depth}"] = path
                depth_note[f"{kind}{depth}"] = f"{'tile' if kind == 'depth' else 'block'}, depth {depth}"
    for bench, path in benches.items():
        if not os.access(path, os.X_OK):
            print(f"bench_faults: no {bench} bench at {path}", file=sys.stderr)
            return 1
    os.makedirs(options.out, exist_ok=True)
    others = [] if options.lockstep_only else (CASES + tile_cases(tile_depths) + block_depth_cases(block_depths) +
                                               draw_cases())
    cases = LOCK_CASES + others + common_start_cases() + offsets_cases(options.first, options.last)
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        results = list(pool.map(lambda case: run_case(case, benches, options.out, options.timeout), cases))

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------
    width = max(len(result[0]) for result in results)
    lines = [f"{'case':<{width}} {'bench':<20} {'seconds':>7}  figures and result"]
    failed = 0
    offsets_failed = 0
    for name, bench, plusargs, limits, figures, faults, seconds in results:
        shown = ", ".join(f"{figure} {figures.get(figure, '-')}" for figure in limits)
        lines.append(f"{name:<{width}} {depth_note[bench]:<20} {seconds:>7.1f}  {shown}")
        lines.append(f"{'':<{width}} {plusargs}")
        lines.append(f"{'':<{width}} " + ("pass" if not faults else "FAIL: " + "; ".join(faults)))
        failed += bool(faults)
        if name.startswith("lockstep_offsets_"):
            offsets_failed += bool(faults)
    lines.append("")
    lines.append(f"random start offsets: {offsets_failed} of {options.last - options.first + 1} draws fail "
                 f"(seeds {options.first} to {options.last})")
    summaries = [(f"common starts on VCs {first} and {second}, {label} senders, starts", f"{prefix}{kind}_",
                  COMMON_STARTS)
                 for prefix, first, second in VC_PAIRS
                 for (kind, _), label in zip(SENDER_KINDS, ("packet", "alternating"))]
    if not options.lockstep_only:
        summaries = [("hot spot draws, seeds", "hot_spot_", len(HOT_SPOT_SEEDS)),
                     ("stopped column draws, seeds", "stopped_column_draw_", len(STOPPED_DRAW_SEEDS))] + summaries
    for label, prefix, total in summaries:
        missed = failing(results, prefix)
        lines.append(f"{label}: {len(missed)} of {total} fail" + (f" ({', '.join(missed)})" if missed else ""))

    # Fewest flits of the slowest tile in any window of 3,000 cycles from
    # 4,000 to 10,000 cycles after the start
    by_name = {name: figures for name, _, _, _, figures, _, _ in results}
    for prefix, first, second in VC_PAIRS:
        for kind, _ in SENDER_KINDS:
            flits = [f"{start}:{by_name[f'{prefix}{kind}_{start}'].get('lockstep_window_flits', '-')}"
                     for start in range(COMMON_STARTS)]
            lines.append(f"common starts on VCs {first} and {second}, {kind}, slowest tile's flits by start: "
                         f"{' '.join(flits)}")
    named = [f"{start}:{by_name[f'lockstep_common_packets_{start}'].get('lockstep_window_flits', '-')}"
             for start in NAMED_STARTS]
    lines.append(f"common starts on VCs 2 and 3, packets, starts "
                 f"{', '.join(str(start) for start in NAMED_STARTS[:-1])} and {NAMED_STARTS[-1]}: {' '.join(named)}")
    lines.append(f"FAULTS {'PASS' if failed == 0 else 'FAIL'}: {failed} of {len(results)} runs fail")
    report = "\n".join(lines) + "\n"
    with open(os.path.join(options.out, "faults.rpt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
