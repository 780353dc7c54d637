#!/usr/bin/env python3
import argparse
import json
import re
import sys

# Physical-only cells, which have no function and no Liberty model.
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILL|DECAP)")

# Reference findings that need an x of the golden to be a don't-care.
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}

# Reference findings that this flow never expects.
REFUSED_FINDINGS = {"stop", "z", "latch"}


def fail(message):
    print(f"prepare: {message}", file=sys.stderr)
    sys.exit(1)


def strip_ports(text, ports):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        fail("no module header in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    # The port stays as a wire, so the chain logic that drives it is left
    # without a reader.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2" + port + ";", text)
        if count != 1:
            fail(f"found {count} declarations of the output {port}")
    return text


def strip_physical(text):
    removed = {}
    statements = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(.*?\);\s*$\n?", re.M | re.S)

    def drop(match):
        cell = match.group(1)
        if PHYSICAL_CELLS.match(cell):
            removed[cell] = removed.get(cell, 0) + 1
            return ""
        return match.group(0)

    return statements.sub(drop, text), removed


def netlist_command(args):
    with open(args.netlist) as handle:
        text = handle.read()
    text = strip_ports(text, args.remove_port)
    text, removed = strip_physical(text)
    with open(args.output, "w") as handle:
        handle.write(text)
    for cell in sorted(removed):
        print(f"removed {removed[cell]} {cell}")
    print(f"removed ports {' '.join(args.remove_port)}")


def mutate_command(args):
    with open(args.netlist) as handle:
        text = handle.read()
    instances = list(re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))

    # Nets that feed a flop's D pin, so that the change reaches a register.
    data_nets = set()
    for match in instances:
        if match.group(1).startswith(("SDFH", "DFFH")):
            pin = re.search(r"\.D\(([^()]*)\)", match.group(3))
            if pin:
                data_nets.add(pin.group(1).strip())

    for match in instances:
        cell = re.match(r"AND2x2(_ASAP7_75t_[A-Z]+)$", match.group(1))
        output = re.search(r"\.Y\(([^()]*)\)", match.group(3))
        if cell and output and output.group(1).strip() in data_nets:
            changed = "OR2x2" + cell.group(1)
            text = text[:match.start(1)] + changed + text[match.end(1):]
            with open(args.output, "w") as handle:
                handle.write(text)
            print(f"{match.group(2)}: {match.group(1)} changed to {changed}, output {output.group(1).strip()}")
            return
    fail("no AND2x2 that feeds a flop")


def read_findings(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            kind, _, place = line.partition("\t")
            if not place:
                kind, _, place = line.partition(" ")
            kinds.setdefault(kind, []).append(place)
    return kinds


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def job_command(args):
    with open(args.design) as handle:
        design = json.load(handle)
    clocks = [clock["port"] for clock in design.get("clocks", [])]
    if not clocks:
        fail(f"{args.design} names no clock")

    findings = read_findings(args.findings)
    for kind in sorted(REFUSED_FINDINGS & findings.keys()):
        fail(f"reference finding {kind}: {findings[kind][0]}")
    golden_x = "dont_care" if X_FINDINGS & findings.keys() else "free"

    constants = ", ".join(f"{name}: 0" for name in args.constant)
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.reference + '.boxes'])}",
        f"  - {quoted([args.candidate, args.reference + '.boxes'])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        f"constants: {{{constants}}}",
    ]

    # The checker takes several clocks only with the control rule off, so
    # glitches and crossings at the top go unchecked here.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{args.report}'",
        f"log_file: '{args.log}'",
    ]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"golden_x {golden_x}, clocks {' '.join(clocks)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--netlist", required=True)
    netlist.add_argument("--output", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.set_defaults(run=netlist_command)

    mutate = commands.add_parser("mutate")
    mutate.add_argument("--netlist", required=True)
    mutate.add_argument("--output", required=True)
    mutate.set_defaults(run=mutate_command)

    job = commands.add_parser("job")
    job.add_argument("--design", required=True)
    job.add_argument("--findings", required=True)
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--candidate", required=True)
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--budget", type=int, default=3600)
    job.add_argument("--report", required=True)
    job.add_argument("--log", required=True)
    job.add_argument("--output", required=True)
    job.set_defaults(run=job_command)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
