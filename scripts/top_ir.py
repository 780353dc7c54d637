#!/usr/bin/env python3
"""The top's static IR drop with each partition's current spread over its
supply pins.

Sign-off's IR check at the top loads a partition's whole current onto the
middle of each of its supply pin shapes, so that the M6 pins of a slice take
its 190 mW at one via column. This check gives the same solver the same
grid, feed points, layer resistances and powers, but each partition's supply
pin shapes cut into PIECE um pieces, over which the solver spreads the
current. It fails when a rail drops more than the top's share.
"""
import argparse
import csv
import json
import os
import re
import subprocess
import sys

# Sheet (ohm/square) and cut (ohm) resistances of the kit, as sign-off's IR
# check sets them.
OHMS = ("M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 "
        "M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3")
RECT = re.compile(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


def split_pins(source, target, piece):
    """Copies a partition's LEF with its supply pin shapes cut into pieces
    along their length."""
    pin = layer = None
    pieces = 0
    out = []
    with open(source) as handle:
        for line in handle:
            match = re.match(r"\s*PIN (\S+)", line)
            if match:
                pin = match.group(1)
            if re.match(r"\s*END (\S+)\s*$", line) and pin and line.split()[1] == pin:
                pin = None
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = RECT.match(line)
            if match and pin in ("VDD", "VSS"):
                indent = match.group(1)
                x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
                horizontal = (x1 - x0) >= (y1 - y0)
                low, high = (x0, x1) if horizontal else (y0, y1)
                at = low
                while at < high - 1e-6:
                    end = min(at + piece, high)
                    box = (at, y0, end, y1) if horizontal else (x0, at, x1, end)
                    out.append(f"{indent}RECT {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} ;\n")
                    pieces += 1
                    at = end
                continue
            out.append(line)
    if pieces == 0:
        fail(f"top_ir: no supply pin shape in {source}")
    with open(target, "w") as handle:
        handle.writelines(out)
    return pieces


def feed_points(path, net):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^sources\.{net} = \[(.*)\]\s*$", text, re.M)
    if not match:
        fail(f"top_ir: no sources.{net} in {path}")
    points = re.findall(r'\["M9", ([-\d.]+), ([-\d.]+)\]', match.group(1))
    if not points:
        fail(f"top_ir: no M9 feed point of {net} in {path}")
    return [(float(x), float(y)) for x, y in points]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="the routed top's DEF")
    parser.add_argument("--lef", action="append", default=[], help="technology and cell LEFs, in order")
    parser.add_argument("--partition", action="append", default=[], metavar="LEF:REPORT",
                        help="a partition's view LEF and its whole sign-off run's report.json")
    parser.add_argument("--macro", action="append", default=[], metavar="LEF",
                        help="a macro's LEF whose supply pins are cut too; its power is the run's")
    parser.add_argument("--powers", required=True, help="power/instances.tsv of the level's sign-off run")
    parser.add_argument("--feeds", help="feed points (a sign-off configuration); without them the net is fed over its own pins")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=1.2, help="the top's share, % of the supply")
    parser.add_argument("--piece", type=float, default=5.4)
    parser.add_argument("--bump", type=float, default=1.6, help="size of a feed point, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    lefs = list(args.lef)
    powers = {}
    try:
        with open(args.powers) as handle:
            rows = csv.reader(handle, delimiter="\t")
            header = next(rows, None)
            if not header or "total_w" not in header:
                fail(f"top_ir: {args.powers} has no total_w column")
            column = header.index("total_w")
            for row in rows:
                powers[row[0]] = float(row[column])
    except (OSError, ValueError) as error:
        fail(f"top_ir: cannot read {args.powers} ({error})")
    for lef in args.macro:
        target = os.path.join(args.out, os.path.basename(lef))
        pieces = split_pins(lef, target, args.piece)
        lefs.append(target)
        print(f"top_ir: {os.path.basename(lef)}: {pieces} supply pin pieces of {args.piece:g} um")
    for entry in args.partition:
        lef, report = entry.split(":", 1)
        try:
            with open(lef) as handle:
                name = re.search(r"^MACRO (\S+)", handle.read(), re.M)
        except OSError as error:
            fail(f"top_ir: cannot read {lef} ({error})")
        if not name:
            fail(f"top_ir: no MACRO in {lef}")
        target = os.path.join(args.out, os.path.basename(lef))
        pieces = split_pins(lef, target, args.piece)
        lefs.append(target)
        try:
            with open(report) as handle:
                figures = json.load(handle).get("figures") or {}
        except (OSError, ValueError) as error:
            fail(f"top_ir: cannot read {report} ({error})")
        if "power_mw" not in figures:
            fail(f"top_ir: {report} has no power_mw")
        watts = figures["power_mw"] / 1000.0
        with open(args.def_file) as handle:
            instances = re.findall(rf"^\s*- (\S+) {re.escape(name.group(1))} ", handle.read(), re.M)
        if not instances:
            fail(f"top_ir: no instance of {name.group(1)} in {args.def_file}")
        for instance in instances:
            powers[instance] = watts
        print(f"top_ir: {name.group(1)}: {pieces} supply pin pieces of {args.piece:g} um, "
              f"{figures['power_mw']:.2f} mW on each of {len(instances)}")
    with open(os.path.join(args.out, "powers.tsv"), "w") as handle:
        for name, watts in powers.items():
            handle.write(f"{name}\t{watts}\n")
    nets = {"VDD": args.volts, "VSS": 0.0}
    for net, volts in nets.items():
        if args.feeds:
            with open(os.path.join(args.out, f"{net}.vsrc"), "w") as handle:
                for x, y in feed_points(args.feeds, net):
                    handle.write(f"{x},{y},{args.bump},{volts}\n")

    env = dict(os.environ, IR_LEFS=" ".join(lefs), IR_DEF=args.def_file, IR_OHMS=OHMS,
               IR_FEEDS="1" if args.feeds else "0",
               IR_POWERS=os.path.join(args.out, "powers.tsv"), IR_OUT=args.out,
               IR_NETS=" ".join(f"{net} {volts}" for net, volts in nets.items()))
    log = os.path.join(args.out, "top_ir.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "top_ir.tcl")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                                stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "top_ir: done" not in text:
        fail(f"top_ir: the solver did not finish (status {status}), see {log}")
    failed = False
    items = []
    for net in nets:
        path = os.path.join(args.out, f"{net}.voltage.csv")
        if not os.path.exists(path):
            fail(f"top_ir: no voltages for {net}")
        worst = None
        with open(path) as handle:
            for row in csv.DictReader(handle):
                drop = abs(nets[net] - float(row["Voltage"]))
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["X location"], row["Y location"])
        if worst is None:
            fail(f"top_ir: no pin voltage for {net}")
        percent = 100.0 * worst[0] / args.volts
        verdict = "pass" if percent <= args.limit else "FAIL"
        failed |= percent > args.limit
        print(f"{verdict} {net}: {percent:.3f} % ({worst[0] * 1000:.2f} mV, at most {args.limit} %) "
              f"at {worst[1]} ({worst[2]}, {worst[3]})")
        items.append({"name": f"drop/{net}", "passed": percent <= args.limit,
                      "text": f"{percent:.4f} % (at most {args.limit}), {worst[0] * 1000:.3f} mV at {worst[1]} ({worst[2]}, {worst[3]})"})
    # The figures in the shape of a sign-off report's ir check, for the IR sum.
    with open(os.path.join(args.out, "report.json"), "w") as handle:
        json.dump({"name": "top_ir", "verdict": "FAIL" if failed else "PASS",
                   "checks": {"ir": {"items": items}}}, handle, indent=1)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
