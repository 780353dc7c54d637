#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib

LEVELS = ["xbar_slice", "xbar_sched", "xbar_top"]
CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}

# Where each revision's results are built and which sign-off configuration
# names its layout and constraints
REVISIONS = {
    "frozen": {"root": "build/{level}", "config": "signoff/{level}.toml",
               "build": "make final-views LEVEL={level}", "top_views": "make top-views"},
    "eco": {"root": "build/{level}/eco", "config": "signoff/{level}.eco.toml",
            "build": "make eco LEVEL={level}", "top_views": "make top-views TOP_VIEW_REVISION=eco"},
}

SOURCE_RELATIVE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^\]]+)\]\s*$")
SOURCE_ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$")
SOURCE_ANY = re.compile(r"^\s*source\b")

README = """Jararaca-XBAR handoff
=====================

Written by scripts/handoff.py at {date}
from commit {commit}.
Every file was copied from a built result; none was made here.
SHA256SUMS in each revision folder lists them.

  REVISION/              frozen (clk_core 934.5 ps) or eco (900.9 ps)
    SHA256SUMS
    LEVEL/               xbar_top, the core; xbar_slice and xbar_sched,
                         the partitions it places
      LEVEL.gds          final layout, partitions merged in at the top
      LEVEL.def          routed layout, for tools that read no .odb
      LEVEL.odb          routed database of the layout tool
      LEVEL.v            final netlist
      LEVEL.lef          abstract
      lib/LEVEL_CORNER.lib      timing model at slow, typical and fast
      lib/LEVEL_CORNER.latency  mean clock arrival of the level's
                                registers from its clk_core pin (ps)
      spef/LEVEL_CORNER.spef    parasitics of the routed layout
      sdc/MODE_CORNER.sdc       constraints of each mode as the timer
                                read them at that corner, self-contained
      sdc/source/...            the committed constraints of each mode
                                and the files they source
      pins.csv, pins.txt        pin map (xbar_top only)
      PROVENANCE         where each file came from, with its checksum

Corners: slow is SS, typical TT and fast FF, as sign-off names them.
The SPEF and the per-corner SDC come from the sign-off run named in
PROVENANCE, whose recorded inputs match the handed-off DEF and
constraints byte for byte. ASAP7 has one set of extraction rules, so
the three SPEF files carry the same parasitics.

The committed constraints source the sign-off command's SDC procedures
({outside}) for their port budgets, which count from the mean clock
arrival of the registers. The per-corner files have them resolved into
-reference_pin options. The memories' timing and power models are
typical-only, so figures that rest on them are estimates.
"""


class Missing(Exception):
    pass


class Checksums:
    def __init__(self):
        self.known = {}

    def of(self, path):
        real = os.path.realpath(path)
        if real not in self.known:
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 22), b""):
                    digest.update(block)
            self.known[real] = digest.hexdigest()
        return self.known[real]


def sourced_files(path, found, outside_files, problems):
    # The constraints a mode reads: its own file and whatever it sources
    # beside itself; an absolute source lies outside the project.
    if path in found:
        return
    if not os.path.isfile(path):
        problems.append(f"constraints {path} do not exist")
        return
    found.append(path)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            relative = SOURCE_RELATIVE.match(line)
            absolute = SOURCE_ABSOLUTE.match(line)
            if relative:
                parts = relative.group(1).split()
                sourced_files(os.path.normpath(os.path.join(os.path.dirname(path), *parts)), found, outside_files, problems)
            elif absolute:
                outside_files.add(absolute.group(1))
            elif SOURCE_ANY.match(line):
                problems.append(f"{path}:{number}: a source line that this script cannot follow")


def signoff_runs(base):
    runs = []
    if not os.path.isdir(base):
        return runs
    for name in sorted(os.listdir(base)):
        report = os.path.join(base, name, "report.json")
        if os.path.isfile(report):
            runs.append(os.path.join(base, name))
    return runs


def matching_run(runs, def_file, modes, checksums):
    # A run counts only if the layouts, views and constraints it recorded
    # are unchanged, the DEF among them, it read this revision's own
    # constraints of every mode, and it wrote parasitics and constraints at
    # every corner. Its other inputs (RTL, design file) feed checks whose
    # results are not handed off. The constraints are named because a
    # revision's run also records the layout it started from: the
    # scheduler's ECO run lists the frozen DEF, which its own equals.
    best = None
    reasons = []
    want = checksums.of(def_file)
    for run in runs:
        with open(os.path.join(run, "report.json")) as handle:
            try:
                inputs = json.load(handle).get("inputs", {})
            except json.JSONDecodeError:
                reasons.append(f"{run}: report.json does not parse")
                continue
        if inputs.get(def_file) != want:
            continue
        unread = [sdc for sdc_files in modes.values() for sdc in sdc_files if sdc not in inputs]
        if unread:
            reasons.append(f"{run}: did not read {', '.join(unread[:3])}{' ...' if len(unread) > 3 else ''}")
            continue
        stale = [path for path, digest in inputs.items() if path.startswith(("build/", "constraints/"))
                 and (not os.path.isfile(path) or checksums.of(path) != digest)]
        if stale:
            reasons.append(f"{run}: recorded inputs changed since ({', '.join(stale[:3])}{' ...' if len(stale) > 3 else ''})")
            continue
        needed = [os.path.join(run, "parasitics", f"{corner}.spef") for corner in CORNERS.values()]
        needed += [os.path.join(run, "timing", mode, corner, "effective.sdc") for mode in modes for corner in CORNERS.values()]
        absent = [path for path in needed if not os.path.isfile(path)]
        if absent:
            reasons.append(f"{run}: no {absent[0]}")
            continue
        age = os.path.getmtime(os.path.join(run, "report.json"))
        if best is None or age > best[0]:
            best = (age, run)
    return (best[1] if best else None), reasons


def plan_level(revision, level, runs, checksums, problems):
    setting = REVISIONS[revision]
    root = setting["root"].format(level=level)
    config_file = setting["config"].format(level=level)
    build_hint = setting["top_views" if level == "xbar_top" else "build"].format(level=level)
    layout_hint = setting["build"].format(level=level) if level != "xbar_top" else (
        "make final LEVEL=xbar_top" if revision == "frozen"
        else "make eco LEVEL=xbar_top with SLICE_VIEWS and SCHED_VIEWS at the partitions' ECO views, never run yet")
    copies = []
    if not os.path.isfile(config_file):
        problems.append(f"{revision} {level}: no sign-off configuration {config_file}")
        return None
    with open(config_file, "rb") as handle:
        config = tomllib.load(handle)
    files = config.get("files", {})
    modes = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
    if "def" not in files or "gds" not in files or not modes:
        problems.append(f"{revision} {level}: {config_file} names no def, gds or mode")
        return None

    def want(source, target, hint):
        if os.path.isfile(source):
            copies.append((source, target))
        else:
            problems.append(f"{revision} {level}: missing {source} (built by {hint})")

    # LAYOUT AND NETLIST
    want(files["gds"], f"{level}.gds", layout_hint)
    want(files["def"], f"{level}.def", layout_hint)
    want(f"{root}/6_final.odb", f"{level}.odb", layout_hint)
    want(f"{root}/6_final.v", f"{level}.v", layout_hint)

    # VIEWS
    # The flow writes the partitions' views; the core's come from make
    # top-views, since the flow's would block the chip's M7 tracks.
    views = f"{root}/chip_views" if level == "xbar_top" else f"{root}/views"
    want(f"{views}/{level}.lef", f"{level}.lef", build_hint)
    for corner in CORNERS:
        want(f"{views}/{level}_{corner}.lib", f"lib/{level}_{corner}.lib", build_hint)
        want(f"{views}/{level}_{corner}.latency", f"lib/{level}_{corner}.latency", build_hint)

    # The core's views record what they were written from, which must
    # still be what is handed off.
    if level == "xbar_top":
        record = f"{views}/inputs.sha256"
        if not os.path.isfile(record):
            problems.append(f"{revision} {level}: missing {record} (built by {build_hint})")
        else:
            with open(record) as handle:
                for line in handle:
                    digest, _, path = line.strip().partition("  ")
                    if not os.path.isfile(path) or checksums.of(path) != digest:
                        problems.append(f"{revision} {level}: the views in {views} were written from another "
                                        f"{path} (run {build_hint} again)")

    # CONSTRAINTS, COMMITTED
    outside_files = set()
    for mode, sdc_files in modes.items():
        found = []
        for sdc in sdc_files:
            sourced_files(sdc, found, outside_files, problems)
        for path in found:
            if (path, f"sdc/source/{path}") not in copies:
                copies.append((path, f"sdc/source/{path}"))

    # PARASITICS AND CONSTRAINTS AS READ
    run = None
    if not os.path.isfile(files["def"]):
        problems.append(f"{revision} {level}: no SPEF or per-corner SDC, since no sign-off run can match a DEF "
                        f"that is not built")
    else:
        run, reasons = matching_run(runs, files["def"], modes, checksums)
        if run is None:
            problems.append(f"{revision} {level}: no sign-off run under build/signoff matches {files['def']} and its "
                            f"recorded inputs, so there is no SPEF or per-corner SDC for it (run signoff run "
                            f"{config_file} --only parasitics,slack --out build/signoff/{level}.{revision})")
            problems.extend(f"    {reason}" for reason in reasons)
    if run:
        for corner, name in CORNERS.items():
            copies.append((os.path.join(run, "parasitics", f"{name}.spef"), f"spef/{level}_{corner}.spef"))
            for mode in modes:
                copies.append((os.path.join(run, "timing", mode, name, "effective.sdc"), f"sdc/{mode}_{corner}.sdc"))
    return {"copies": copies, "run": run, "modes": modes, "outside_files": outside_files, "def": files["def"]}


def commit_of():
    try:
        head = subprocess.run(["git", "rev-parse", "--short=12", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True,
                               check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser(description="Collect built results for the chip team into one folder.")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--revisions", nargs="+", default=list(REVISIONS), choices=list(REVISIONS))
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--signoff-runs", default="build/signoff", help="folder of sign-off run folders")
    args = parser.parse_args()

    checksums = Checksums()
    runs = signoff_runs(args.signoff_runs)
    problems = []
    plans = {}
    for revision in args.revisions:
        for level in args.levels:
            plans[(revision, level)] = plan_level(revision, level, runs, checksums, problems)

    if problems:
        print("HANDOFF FAIL: these results are missing or stale; nothing was written", file=sys.stderr)
        for problem in problems:
            print(f"  {problem}", file=sys.stderr)
        return 1

    commit = commit_of()
    outside_files = sorted(set().union(*(plan["outside_files"] for plan in plans.values())))
    os.makedirs(args.out, exist_ok=True)
    for revision in args.revisions:
        folder = os.path.join(args.out, revision)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        sums = []
        for level in args.levels:
            plan = plans[(revision, level)]
            provenance = [f"{revision} {level}, commit {commit}",
                          f"parasitics and per-corner constraints: sign-off run {plan['run']}",
                          f"modes: " + ", ".join(f"{mode} ({' '.join(files)})" for mode, files in plan["modes"].items()),
                          ""]
            for source, target in plan["copies"]:
                destination = os.path.join(folder, level, target)
                os.makedirs(os.path.dirname(destination), exist_ok=True)
                shutil.copyfile(source, destination)
                digest = checksums.of(source)
                if checksums.of(destination) != digest:
                    print(f"HANDOFF FAIL: {destination} differs from {source} after the copy", file=sys.stderr)
                    return 1
                provenance.append(f"{digest}  {level}/{target}  from {source}")
                sums.append(f"{digest}  {level}/{target}")
            if level == "xbar_top":
                status = subprocess.run([sys.executable, "scripts/pin_map.py", plan["def"],
                                         "--csv", os.path.join(folder, level, "pins.csv"),
                                         "--summary", os.path.join(folder, level, "pins.txt")])
                if status.returncode != 0:
                    print(f"HANDOFF FAIL: the pin map of {plan['def']} failed", file=sys.stderr)
                    return 1
            with open(os.path.join(folder, level, "PROVENANCE"), "w") as handle:
                handle.write("\n".join(provenance) + "\n")
            print(f"{revision} {level}: {len(plan['copies'])} files from {plan['run']} and the build")
        with open(os.path.join(folder, "SHA256SUMS"), "w") as handle:
            handle.write("\n".join(sums) + "\n")

    with open(os.path.join(args.out, "README"), "w") as handle:
        handle.write(README.format(date=datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC"),
                                   commit=commit, outside=", ".join(outside_files) or "none"))
    print(f"HANDOFF DONE: {', '.join(args.revisions)} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
