#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Hand-off collection and manifest of one level
# ============================================================================

import argparse
import csv
import fcntl
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

MANIFEST = "MANIFEST.csv"
COLUMNS = ["file", "level", "run", "commit", "tree", "sha256", "bytes", "basis", "source"]
CHUNK = 1 << 22

POWER_FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "workload_ns", "workload_energy_nj", "ir_drop_pct", "ir_drop_mv"]

SOURCED_SDC = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]")
OTHER_SOURCE = re.compile(r"^\s*source\s+(\S+)")
CORNER_FIGURE = re.compile(r"^wire_capacitance_(\w+)_pf$")
REPORT_TEXT = ("*.rpt", "*.txt")


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while block := handle.read(CHUNK):
            digest.update(block)
    return digest.hexdigest()


def named(pairs):
    items = []
    for pair in pairs or []:
        name, separator, path = pair.partition("=")
        if not separator or not name or not path:
            raise Failure(f"expected NAME=PATH, got '{pair}'")
        items.append((name, path))
    return items


# ----------------------------------------------------------------------------
# Sign-off records
# ----------------------------------------------------------------------------

class Judged:
    """Hashes of the inputs that one or more sign-off runs read."""

    def __init__(self, reports, root):
        self.root = root
        self.hashes = {}
        self.verdicts = {}
        for path in reports:
            if not os.path.isfile(path):
                raise Failure(f"no sign-off report {path}")
            with open(path) as handle:
                report = json.load(handle)
            if "inputs" not in report or "verdict" not in report:
                raise Failure(f"{path} has no inputs or verdict")
            self.verdicts[path] = (report.get("name"), report["verdict"])
            for relative, digest in report["inputs"].items():
                self.hashes.setdefault(relative, {})[path] = digest

    def relative(self, path):
        return os.path.relpath(os.path.abspath(path), self.root)

    def records(self, path):
        return self.hashes.get(self.relative(path), {})


def power_window(config, signoff, figures):
    power = config.get("power")
    if power is None:
        raise Failure("the sign-off configuration has no [power] table")
    bench_figures = {}
    bench_log = os.path.join(signoff, "activity", "run.log")
    with open(bench_log) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "FIGURE":
                bench_figures[fields[1]] = float(fields[2])

    def bound(key):
        value = power.get(key)
        if value is None:
            return None, None
        if isinstance(value, (int, float)):
            return float(value), None
        if value not in bench_figures:
            raise Failure(f"[power] {key} names the figure {value}, which {bench_log} does not give")
        return bench_figures[value], value

    start, start_name = bound("from_ns")
    end, end_name = bound("to_ns")
    workload = figures["workload_ns"]
    if start is None and end is None:
        return f"the whole workload run, {workload:g} ns"
    if start is None or end is None:
        raise Failure("[power] gives only one of from_ns and to_ns")
    # The drop was solved at the power of this window, so its length must be
    # the workload time that the sign-off report gives.
    if abs((end - start) - workload) > 0.01:
        raise Failure(f"power window {start:g} to {end:g} ns is not the {workload:g} ns of the sign-off report")
    names = f" ({start_name} to {end_name})" if start_name and end_name else ""
    return f"{start:g} ns to {end:g} ns{names}, {end - start:g} ns"


# ----------------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------------

class Collection:
    def __init__(self, arguments):
        self.arguments = arguments
        self.root = os.path.abspath(arguments.root)
        self.level = arguments.level
        self.entries = []            # (file in the level folder, source, basis)
        self.written = []            # (file in the level folder, text, report)
        self.missing = []
        self.problems = []
        self.notes = []

    def add(self, name, source, basis):
        for known, known_source, _ in self.entries:
            if known == name:
                if os.path.abspath(known_source) != os.path.abspath(source):
                    self.problems.append(f"{name} would come from both {known_source} and {source}")
                return
        if not os.path.isfile(source):
            self.missing.append(source)
        self.entries.append((name, source, basis))

    def resolve(self):
        arguments = self.arguments
        self.judged = Judged(arguments.judged, self.root)
        signoff = arguments.signoff
        report_path = os.path.join(signoff, "report.json")
        if not os.path.isfile(report_path):
            raise Failure(f"no sign-off report in {signoff}: the run did not finish")
        with open(report_path) as handle:
            report = json.load(handle)
        if report.get("top") != self.level:
            raise Failure(f"{report_path} is of {report.get('top')}, not {self.level}")
        figures = report.get("figures", {})
        with open(arguments.config, "rb") as handle:
            config = tomllib.load(handle)

        for name, source in named(arguments.judged_file):
            self.add(name, source, "judged")
        for name, source in named(arguments.final_file):
            self.add(name, source, "final step")
        for name, source in named(arguments.view):
            self.add(name, source, "view")
        for name, source in named(arguments.copy):
            self.add(name, source, "copy")
        self.missing += [path for path in arguments.views_from if not os.path.isfile(path)]

        self.resolve_constraints(config)
        self.resolve_parasitics(signoff, figures)
        self.resolve_power(config, signoff, figures, report_path)
        self.resolve_drop(signoff)
        self.add("signoff_report.json", report_path, "sign-off output")
        if arguments.ir_maps:
            self.resolve_ir_maps(arguments.ir_maps)

    def resolve_constraints(self, config):
        modes = config.get("mode", [])
        if not modes:
            raise Failure(f"{self.arguments.config} names no [[mode]]")
        pending = []
        for mode in modes:
            for relative in mode.get("sdc", []):
                source = os.path.join(self.root, relative)
                self.add(f"sdc/{os.path.basename(relative)}", source, "judged")
                pending.append(source)
        seen = set()
        while pending:
            source = pending.pop(0)
            if source in seen or not os.path.isfile(source):
                continue
            seen.add(source)
            with open(source) as handle:
                for line in handle:
                    if match := SOURCED_SDC.match(line):
                        sourced = os.path.join(os.path.dirname(source), match.group(1))
                        self.add(f"sdc/{match.group(1)}", sourced, "sourced by a mode SDC")
                        pending.append(sourced)
                    elif match := OTHER_SOURCE.match(line):
                        self.notes.append(f"{os.path.relpath(source, self.root)} sources {match.group(1)}, "
                                          "which is not handed off")

    def resolve_parasitics(self, signoff, figures):
        corners = sorted(match.group(1) for key in figures if (match := CORNER_FIGURE.match(key)))
        if not corners:
            raise Failure("the sign-off report gives no extraction corner (wire_capacitance_CORNER_pf)")
        for corner in corners:
            self.add(f"{self.level}_{corner}.spef", os.path.join(signoff, "parasitics", f"{corner}.spef"),
                     "sign-off output")

    def resolve_power(self, config, signoff, figures, report_path):
        absent = [key for key in POWER_FIGURES if key not in figures]
        if absent:
            raise Failure(f"the sign-off report has no {', '.join(absent)}")
        self.add("power/activity.tcl", os.path.join(signoff, "activity", "activity.tcl"), "sign-off output")
        self.add("power/bench.log", os.path.join(signoff, "activity", "run.log"), "sign-off output")
        for name in ("instances.tsv", "unannotated.txt", "power.log"):
            self.add(f"power/{name}", os.path.join(signoff, "power", name), "sign-off output")
        if not os.path.isfile(os.path.join(signoff, "activity", "run.log")):
            return
        power = config.get("power", {})
        lines = [f"level     {self.level}",
                 f"run       {self.arguments.run}",
                 f"workload  {power.get('workload', '')}",
                 f"mode      {power.get('mode', '')}",
                 f"window    {power_window(config, signoff, figures)}"]
        lines += [f"{key:<24}{figures[key]:.4f}" for key in POWER_FIGURES]
        self.written.append(("power/virus_power.txt", "\n".join(lines) + "\n", report_path))

    def resolve_drop(self, signoff):
        folder = os.path.join(signoff, "ir")
        rails = sorted(os.path.basename(path)[:-len(".voltage.csv")]
                       for path in glob.glob(os.path.join(folder, "*.voltage.csv")))
        if not rails:
            self.missing.append(os.path.join(folder, "*.voltage.csv"))
            return
        for rail in rails:
            for suffix in ("log", "voltage.csv", "current.csv"):
                self.add(f"ir/{rail}.{suffix}", os.path.join(folder, f"{rail}.{suffix}"), "sign-off output")

    def resolve_ir_maps(self, folder):
        maps = sorted(glob.glob(os.path.join(folder, "*.png")))
        reports = sorted(path for pattern in REPORT_TEXT for path in glob.glob(os.path.join(folder, pattern)))
        if not maps:
            self.missing.append(os.path.join(folder, "*.png"))
        if not reports:
            self.missing.append(os.path.join(folder, "{" + ",".join(REPORT_TEXT) + "}"))
        # The maps are drawn from both levels' drop runs, so each must be
        # newer than every voltage file it was drawn from.
        solved = [path for signoff in self.arguments.drop_from
                  for path in glob.glob(os.path.join(signoff, "ir", "*.voltage.csv"))]
        if not solved:
            raise Failure("no sign-off drop run to date the IR maps against (--drop-from)")
        newest = max(os.path.getmtime(path) for path in solved)
        for path in maps + reports:
            if os.path.getmtime(path) < newest:
                self.problems.append(f"{path} is older than the sign-off drop runs it was drawn from")
            self.entries.append((f"ir_placements/{os.path.basename(path)}", path, "drop check"))

    # ------------------------------------------------------------------------
    # Checks of where each file came from
    # ------------------------------------------------------------------------

    def check(self):
        """A file that a sign-off run read must be the one it judged, and is
        then listed as judged. Others are held to what they were made from."""
        final_step = self.check_final_step()
        views_from = max((os.path.getmtime(path) for path in self.arguments.views_from if os.path.isfile(path)),
                         default=None)
        for index, (name, source, basis) in enumerate(self.entries):
            if not os.path.isfile(source):
                continue
            records = self.judged.records(source)
            if basis == "judged" and not records:
                self.problems.append(f"{source} is not among the inputs of any sign-off report given")
            elif records:
                digest = sha256(source)
                for report, recorded in records.items():
                    if digest != recorded:
                        self.problems.append(f"{source} differs from the file that {report} judged")
                self.entries[index] = (name, source, "judged")
            elif basis == "final step":
                if final_step is None:
                    self.problems.append(f"{source}: no --final-step given")
                elif os.path.getmtime(source) < final_step:
                    self.problems.append(f"{source} is older than the database of the final step")
            elif basis == "view":
                if views_from is None:
                    self.problems.append(f"{source}: no --views-from given")
                elif os.path.getmtime(source) < views_from:
                    self.problems.append(f"{source} is older than the layout it is a view of")

    def check_final_step(self):
        """The final step writes the ODB, the DEF and the netlist from the
        ECO's database. Its files are taken when its DEF is the one that
        sign-off judged and none of them is older than that database."""
        if not self.arguments.final_step:
            return None
        database, definition = self.arguments.final_step
        for path in (database, definition):
            if not os.path.isfile(path):
                self.missing.append(path)
                return None
        with open(self.arguments.config, "rb") as handle:
            judged_def = tomllib.load(handle).get("files", {}).get("def")
        if judged_def is None:
            raise Failure(f"{self.arguments.config} names no [files] def")
        records = self.judged.records(os.path.join(self.root, judged_def))
        if not records:
            raise Failure(f"{judged_def} is not among the inputs of any sign-off report given")
        digest = sha256(definition)
        if any(digest != recorded for recorded in records.values()):
            self.problems.append(f"{definition} is not the DEF {judged_def} that sign-off judged")
        if os.path.getmtime(definition) < os.path.getmtime(database):
            self.problems.append(f"{definition} is older than {database}, so the final step has not run since the ECO")
        return os.path.getmtime(database)

    # ------------------------------------------------------------------------
    # Copy and manifest
    # ------------------------------------------------------------------------

    def copy(self, commit, tree):
        out = os.path.abspath(self.arguments.out)
        final = os.path.join(out, self.level)
        staging = final + ".new"
        shutil.rmtree(staging, ignore_errors=True)
        rows = []
        for name, source, basis in self.entries:
            target = os.path.join(staging, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            digest = hashlib.sha256()
            with open(source, "rb") as reader, open(target, "wb") as writer:
                while block := reader.read(CHUNK):
                    digest.update(block)
                    writer.write(block)
            shutil.copystat(source, target)
            rows.append(self.row(name, target, digest.hexdigest(), basis, os.path.relpath(source, self.root), commit, tree))
        for name, text, source in self.written:
            target = os.path.join(staging, name)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            with open(target, "w") as handle:
                handle.write(text)
            rows.append(self.row(name, target, sha256(target), "sign-off report figures",
                                 os.path.relpath(source, self.root), commit, tree))
        shutil.rmtree(final, ignore_errors=True)
        os.rename(staging, final)
        return rows

    def row(self, name, target, digest, basis, source, commit, tree):
        return {"file": f"{self.level}/{name}", "level": self.level, "run": self.run_of(basis),
                "commit": commit, "tree": tree, "sha256": digest, "bytes": os.path.getsize(target),
                "basis": basis, "source": source}

    def run_of(self, basis):
        if basis == "drop check":
            return "+".join([self.arguments.run] + self.arguments.drop_runs)
        return self.arguments.run


def revision(root):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True,
                                capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"git cannot name the commit of {root}: {error}")
    tree = f"uncommitted changes in {len(status)} paths" if status else "clean"
    return commit, tree


def write_manifest(out, level, rows):
    """Replaces the rows of one level, so that each level can be collected
    alone. A lock keeps two levels collected side by side from losing rows."""
    path = os.path.join(out, MANIFEST)
    folder = os.open(out, os.O_RDONLY)
    try:
        fcntl.flock(folder, fcntl.LOCK_EX)
        kept = []
        if os.path.isfile(path):
            with open(path, newline="") as handle:
                kept = [row for row in csv.DictReader(handle) if row["level"] != level]
        with open(path + ".new", "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
            writer.writeheader()
            writer.writerows(sorted(kept + rows, key=lambda row: row["file"]))
        os.replace(path + ".new", path)
    finally:
        os.close(folder)


def collect(arguments):
    collection = Collection(arguments)
    collection.resolve()
    collection.check()
    for note in collection.notes:
        print(f"note: {note}")
    for path in collection.missing:
        print(f"HANDOFF FAIL: missing {path}")
    for problem in collection.problems:
        print(f"HANDOFF FAIL: {problem}")
    if collection.missing or collection.problems:
        raise Failure(f"{arguments.level}: {len(collection.missing)} inputs missing, "
                      f"{len(collection.problems)} not of the judged layout")
    commit, tree = revision(collection.root)
    os.makedirs(arguments.out, exist_ok=True)
    rows = collection.copy(commit, tree)
    write_manifest(arguments.out, arguments.level, rows)
    for report, (name, verdict) in collection.judged.verdicts.items():
        print(f"handoff: {name} sign-off {report}: {verdict}")
    total = sum(row["bytes"] for row in rows)
    print(f"HANDOFF {arguments.level}: {len(rows)} files, {total / 1e6:.1f} MB, run {arguments.run}, commit {commit[:12]} ({tree})")


# ----------------------------------------------------------------------------
# Whole hand-off
# ----------------------------------------------------------------------------

def check(arguments):
    """Every file in the hand-off folder is listed once, with its size, and
    every level asked for has rows."""
    out = os.path.abspath(arguments.out)
    path = os.path.join(out, MANIFEST)
    if not os.path.isfile(path):
        raise Failure(f"no manifest {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    listed = {row["file"]: row for row in rows}
    present = set()
    for folder, _, files in os.walk(out):
        for name in files:
            relative = os.path.relpath(os.path.join(folder, name), out)
            if relative != MANIFEST:
                present.add(relative)
    problems = [f"{name} is in the folder but not in the manifest" for name in sorted(present - set(listed))]
    problems += [f"{name} is in the manifest but not in the folder" for name in sorted(set(listed) - present)]
    for name in sorted(present & set(listed)):
        if os.path.getsize(os.path.join(out, name)) != int(listed[name]["bytes"]):
            problems.append(f"{name} has another size than the manifest gives")
    levels = {row["level"] for row in rows}
    problems += [f"no files of {level}" for level in arguments.levels if level not in levels]
    for problem in problems:
        print(f"HANDOFF FAIL: {problem}")
    if problems:
        raise Failure(f"the manifest does not match {out}")
    commits = sorted({(row["commit"], row["tree"]) for row in rows})
    print(f"HANDOFF PASS: {len(rows)} files of {', '.join(sorted(levels))} in {path}")
    for commit, tree in commits:
        print(f"  commit {commit} ({tree})")


def main():
    parser = argparse.ArgumentParser(description="Collects a level's hand-off and writes its manifest.")
    commands = parser.add_subparsers(dest="command", required=True)

    level = commands.add_parser("collect")
    level.add_argument("--level", required=True)
    level.add_argument("--run", required=True)
    level.add_argument("--config", required=True, help="the level's sign-off configuration")
    level.add_argument("--signoff", required=True, help="the level's sign-off output folder")
    level.add_argument("--judged", action="append", default=[], help="a sign-off report.json whose inputs are judged")
    level.add_argument("--judged-file", action="append", metavar="NAME=PATH")
    level.add_argument("--final-file", action="append", metavar="NAME=PATH")
    level.add_argument("--final-step", nargs=2, metavar=("ECO_DATABASE", "FINAL_DEF"))
    level.add_argument("--view", action="append", metavar="NAME=PATH")
    level.add_argument("--views-from", action="append", default=[], metavar="PATH")
    level.add_argument("--copy", action="append", metavar="NAME=PATH")
    level.add_argument("--ir-maps", metavar="FOLDER")
    level.add_argument("--drop-from", action="append", default=[], metavar="SIGNOFF_FOLDER")
    level.add_argument("--drop-runs", action="append", default=[], metavar="RUN")
    level.add_argument("--root", default=".")
    level.add_argument("--out", required=True)

    whole = commands.add_parser("check")
    whole.add_argument("--out", required=True)
    whole.add_argument("--levels", nargs="+", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "collect":
            collect(arguments)
        else:
            check(arguments)
    except Failure as failure:
        print(f"HANDOFF FAIL: {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
