#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
DIRECTION = re.compile(r"\+\s+DIRECTION\s+(\S+)")
BIT = re.compile(r"^(.*)\[(\d+)\]$")

# Bits a port of the MAC and fabric vectors, by signal
PORT_WIDTH = {"rx_data": 64, "tx_data": 64, "rx_vc": 2, "tx_vc": 2, "rdy_out_vc": 2, "rdy_in_vc": 2}
FABRIC_FIRST_PORT = 12


class DefError(Exception):
    pass


def read_pins(path):
    units = None
    die = None
    pins = []
    in_pins = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if units is None and text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif die is None and text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(values) != 4:
                    raise DefError(f"{path}:{number}: DIEAREA is not a rectangle")
                die = values
            elif text.startswith("PINS "):
                in_pins = True
                expected = int(text.split()[1])
            elif text.startswith("END PINS"):
                break
            elif in_pins:
                start = PIN_START.match(line)
                if start:
                    current = {"name": start.group(1), "net": start.group(2), "special": "+ SPECIAL" in line,
                               "direction": None, "shapes": [], "line": number}
                    pins.append(current)
                    line = start.group(3)
                if current is None:
                    raise DefError(f"{path}:{number}: text before the first pin")
                found = DIRECTION.search(line)
                if found:
                    current["direction"] = found.group(1)
                for found in LAYER.finditer(line):
                    current["shapes"].append({"layer": found.group(1), "box": [int(found.group(n)) for n in range(2, 6)]})
                found = PLACED.search(line)
                if found:
                    current["shapes"][-1]["at"] = (int(found.group(2)), int(found.group(3)))
                    current["shapes"][-1]["orient"] = found.group(4)
    if units is None or die is None or not in_pins:
        raise DefError(f"{path}: no UNITS, DIEAREA or PINS section")
    if len(pins) != expected:
        raise DefError(f"{path}: PINS declares {expected} pins, {len(pins)} were read")
    return units, die, pins


def edge_of(box, die, units):
    # A pin shape touches one die edge; a corner pin would be ambiguous.
    x0, y0, x1, y1 = box
    touching = []
    if x0 <= die[0]:
        touching.append("west")
    if x1 >= die[2]:
        touching.append("east")
    if y0 <= die[1]:
        touching.append("south")
    if y1 >= die[3]:
        touching.append("north")
    if len(touching) != 1:
        return None
    return touching[0]


def group_of(name):
    found = BIT.match(name)
    base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
    for prefix, first in (("mac_", 0), ("fab_", FABRIC_FIRST_PORT)):
        if base.startswith(prefix):
            signal = base[len(prefix):]
            width = PORT_WIDTH.get(signal, 1)
            return "port", first + bit // width, signal, bit
    return "misc", None, base, bit


def signal_pins(units, die, pins):
    rows = []
    problems = []
    for pin in pins:
        if pin["special"]:
            continue
        if len(pin["shapes"]) != 1 or "at" not in pin["shapes"][0]:
            problems.append(f"{pin['name']}: {len(pin['shapes'])} shapes or no placement")
            continue
        shape = pin["shapes"][0]
        if shape["orient"] != "N":
            problems.append(f"{pin['name']}: orientation {shape['orient']}")
            continue
        x, y = shape["at"]
        box = [x + shape["box"][0], y + shape["box"][1], x + shape["box"][2], y + shape["box"][3]]
        edge = edge_of(box, die, units)
        if edge is None:
            problems.append(f"{pin['name']}: on no single die edge")
            continue
        kind, port, signal, bit = group_of(pin["name"])
        rows.append({"pin": pin["name"], "direction": pin["direction"], "layer": shape["layer"], "edge": edge,
                     "x_um": x / units, "y_um": y / units, "width_um": (box[2] - box[0]) / units,
                     "height_um": (box[3] - box[1]) / units, "kind": kind, "port": port, "signal": signal, "bit": bit})
    return rows, problems


def along(row):
    return row["x_um"] if row["edge"] in ("south", "north") else row["y_um"]


def summary(rows, die, units):
    lines = []
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    lines.append(f"die {width:.3f} x {height:.3f} um, {len(rows)} signal pins")
    lines.append("")

    # MAC AND FABRIC PORTS
    ports = defaultdict(list)
    for row in rows:
        if row["kind"] == "port":
            ports[row["port"]].append(row)
    lines.append("port  kind    edge   layer  inputs  outputs  from (um)  to (um)")
    for port in sorted(ports):
        group = ports[port]
        edges = sorted({row["edge"] for row in group})
        layers = sorted({row["layer"] for row in group})
        inputs = sum(row["direction"] == "INPUT" for row in group)
        outputs = sum(row["direction"] == "OUTPUT" for row in group)
        low = min(along(row) for row in group)
        high = max(along(row) for row in group)
        kind = "fabric" if port >= FABRIC_FIRST_PORT else "MAC"
        lines.append(f"{port:>4}  {kind:<6}  {'/'.join(edges):<5}  {'/'.join(layers):<5}  {inputs:>6}  {outputs:>7}  "
                     f"{low:>9.3f}  {high:>7.3f}")
    lines.append("")

    # ORDER ALONG THE EDGE
    # Signals of a port from low to high coordinate, with their bits as a
    # port's own index (first:last).
    orders = defaultdict(list)
    for port in sorted(ports):
        sequence = []
        for row in sorted(ports[port], key=along):
            width = PORT_WIDTH.get(row["signal"], 1)
            bit = row["bit"] % width if row["bit"] is not None else 0
            if sequence and sequence[-1][0] == row["signal"]:
                step = bit - sequence[-1][2]
                if abs(step) != 1 or (sequence[-1][3] and step != sequence[-1][3]):
                    sequence[-1][4] = False
                sequence[-1][2:4] = [bit, step]
            else:
                sequence.append([row["signal"], bit, bit, 0, True])
        text = " ".join(name if first == last else f"{name}[{first}:{last}]" + ("" if steady else "(unordered)")
                        for name, first, last, step, steady in sequence)
        orders[text].append(port)
    for text, members in orders.items():
        lines.append(f"ports {' '.join(str(port) for port in members)}, west to east: {text}")
    lines.append("")

    # OTHER PINS, BY SIGNAL
    signals = defaultdict(list)
    for row in rows:
        if row["kind"] == "misc":
            signals[row["signal"]].append(row)
    lines.append("signal       bits  dir     edge   layer  from (um)  to (um)")
    for signal in sorted(signals, key=lambda name: min(along(row) for row in signals[name])):
        group = signals[signal]
        edges = sorted({row["edge"] for row in group})
        layers = sorted({row["layer"] for row in group})
        directions = sorted({row["direction"] for row in group})
        low = min(along(row) for row in group)
        high = max(along(row) for row in group)
        lines.append(f"{signal:<11}  {len(group):>4}  {'/'.join(directions):<6}  {'/'.join(edges):<5}  "
                     f"{'/'.join(layers):<5}  {low:>9.3f}  {high:>7.3f}")
    lines.append("")

    # PITCH ALONG EACH EDGE
    lines.append("edge   layer  pins  closest pitch (um)")
    by_edge = defaultdict(list)
    for row in rows:
        by_edge[(row["edge"], row["layer"])].append(along(row))
    for (edge, layer), places in sorted(by_edge.items()):
        places.sort()
        gaps = [b - a for a, b in zip(places, places[1:])]
        closest = min(gaps) if gaps else 0.0
        lines.append(f"{edge:<5}  {layer:<5}  {len(places):>4}  {closest:.3f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin map of a routed level from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--csv", help="every signal pin, one a row")
    parser.add_argument("--summary", help="tables by interface group (default: standard output)")
    args = parser.parse_args()

    try:
        units, die, pins = read_pins(args.def_file)
    except (OSError, DefError, ValueError) as error:
        print(f"PIN MAP FAIL: {error}", file=sys.stderr)
        return 1
    rows, problems = signal_pins(units, die, pins)
    if problems:
        for problem in problems:
            print(f"PIN MAP FAIL: {problem}", file=sys.stderr)
        return 1
    if not rows:
        print("PIN MAP FAIL: the DEF has no signal pins", file=sys.stderr)
        return 1

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            fields = ["pin", "direction", "layer", "edge", "x_um", "y_um", "width_um", "height_um", "port", "signal", "bit"]
            writer = csv.DictWriter(handle, fieldnames=fields, extrasaction="ignore")
            writer.writeheader()
            for row in sorted(rows, key=lambda row: (row["edge"], row["layer"], along(row))):
                writer.writerow(row)
    text = "\n".join(summary(rows, die, units)) + "\n"
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
