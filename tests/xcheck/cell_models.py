#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_(?:R|L|SL))\s+\S")

# The kit's precontrol clock gate: transparent while CLK is low, holding while it is high.
ICG_TABLE = [["L", "L", "L", "-", "L"], ["L", "L", "H", "-", "H"], ["L", "H", "L", "-", "H"],
             ["L", "H", "H", "-", "H"], ["H", "-", "-", "-", "N"]]


class Failure(Exception):
    pass


# LIBERTY

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_library(path, wanted):
    """Pins, functions and state groups of the wanted cells, by brace depth."""
    cells = {}
    cell = None
    group = None
    depth = 0
    pending = ""
    with open_text(path) as handle:
        for raw in handle:
            line = pending + raw.rstrip("\n")
            if line.endswith("\\"):
                pending = line[:-1]
                continue
            pending = ""
            text = line.strip()
            header = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", text)
            if header and depth == 1 and header.group(1) == "cell":
                name = header.group(2).strip().strip('"')
                cell = {"pins": {}, "ff": None, "statetable": None, "icg": None} if name in wanted else None
                if cell is not None:
                    cells[name] = cell
            elif header and depth == 2 and cell is not None:
                kind, argument = header.group(1), header.group(2).strip()
                if kind == "pin":
                    group = {"direction": None, "function": None, "state_function": None}
                    cell["pins"][argument.strip('"')] = group
                elif kind == "ff":
                    group = {"variables": [name.strip() for name in argument.split(",")]}
                    cell["ff"] = group
                elif kind == "statetable":
                    group = {"inputs": argument}
                    cell["statetable"] = group
                    inline = re.search(r'table\s*:\s*"([^"]*)"', text)
                    if inline:
                        group["table"] = inline.group(1)
                else:
                    group = None
            elif depth == 2 and cell is not None and text.startswith("clock_gating_integrated_cell"):
                cell["icg"] = text.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
            elif depth == 3 and cell is not None and group is not None:
                attribute = re.match(r'^(\w+)\s*:\s*(.*?)\s*;?\s*(\}\s*)?$', text)
                if attribute:
                    group[attribute.group(1)] = attribute.group(2).strip().rstrip(";").strip().strip('"')
            depth += text.count("{") - text.count("}")
            if depth <= 2:
                group = None
            if depth <= 1:
                cell = None
    return cells


# FUNCTIONS

def to_verilog(function, pins):
    """Liberty expression (!, ', *, &, space, +, |, ^, 0, 1) as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise Failure(f"unreadable function {function!r}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def exclusive():
        terms = [product()]
        while peek() == "^":
            take()
            terms.append(product())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def product():
        terms = [factor()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(factor())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def factor():
        token = take()
        if token == "!":
            result = "~" + factor()
        elif token == "(":
            result = either()
            if take() != ")":
                raise Failure(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            result = "1'b" + token
        elif token in pins:
            result = token
        else:
            raise Failure(f"unknown name {token!r} in {function!r}")
        while peek() == "'":
            take()
            result = "~" + result
        return result

    result = either()
    if position != len(tokens):
        raise Failure(f"trailing text in function {function!r}")
    return result


# MODELS

def port_list(inputs, outputs):
    lines = [f"  output wire {name}" for name in outputs] + [f"  input  wire {name}" for name in inputs]
    return ",\n".join(lines)


def combinational(name, cell):
    inputs = sorted(pin for pin, group in cell["pins"].items() if group["direction"] == "input")
    outputs = sorted(pin for pin, group in cell["pins"].items() if group["direction"] == "output")
    lines = [f"module {name} (", port_list(inputs, outputs), ");", ""]
    for output in outputs:
        function = cell["pins"][output]["function"]
        if not function:
            raise Failure(f"{name}.{output} has no function")
        lines.append(f"  assign {output} = {to_verilog(function, inputs)};")
    lines += ["", "endmodule", ""]
    return lines


def flop(name, cell):
    ff = cell["ff"]
    state, state_inverse = ff["variables"]
    inputs = sorted(pin for pin, group in cell["pins"].items() if group["direction"] == "input")
    outputs = sorted(pin for pin, group in cell["pins"].items() if group["direction"] == "output")
    clock = ff.get("clocked_on", "")
    if clock not in inputs:
        raise Failure(f"{name}: only rising-edge flops are modelled, clocked_on is {clock!r}")
    lines = [f"module {name} (", port_list(inputs, outputs), ");", ""]
    lines.append(f"  reg {state};")
    lines.append("  reg clock_last;")
    lines.append(f"  wire next_state = {to_verilog(ff['next_state'], inputs)};")
    clear = ff.get("clear")
    preset = ff.get("preset")
    if clear or preset:
        both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state}.get(ff.get("clear_preset_var1", "X"), "1'bx")
        lines.append(f"  wire clear = {to_verilog(clear, inputs) if clear else '1' + chr(39) + 'b0'};")
        lines.append(f"  wire preset = {to_verilog(preset, inputs) if preset else '1' + chr(39) + 'b0'};")
        lines.append(f"  wire clear_preset_state = {both};")
        lines.append("  reg outcome;")
    lines.append("")

    # A possible rising edge (0 to x, x to 1) keeps the state only where it equals the sampled value.
    sensitivity = f"{clock} or clear or preset" if (clear or preset) else clock
    lines.append(f"  always @({sensitivity}) begin")
    if clear or preset:
        lines += [
            "    if (clear === 1'b1 && preset === 1'b1)",
            f"      {state} <= clear_preset_state;",
            "    else if (clear === 1'b1 && preset === 1'b0)",
            f"      {state} <= 1'b0;",
            "    else if (preset === 1'b1 && clear === 1'b0)",
            f"      {state} <= 1'b1;",
            "    else if (clear !== 1'b0 || preset !== 1'b0) begin",
            "      outcome = 1'bz;",
            "      if (clear !== 1'b0 && preset !== 1'b0)",
            "        outcome = combine(outcome, clear_preset_state);",
            "      if (clear !== 1'b0 && preset !== 1'b1)",
            "        outcome = combine(outcome, 1'b0);",
            "      if (clear !== 1'b1 && preset !== 1'b0)",
            "        outcome = combine(outcome, 1'b1);",
            "      if (clear !== 1'b1 && preset !== 1'b1)",
            f"        outcome = combine(outcome, {state});",
            f"      {state} <= outcome;",
            "    end",
            f"    else if (clock_last === 1'b0 && {clock} === 1'b1)",
        ]
    else:
        lines.append(f"    if (clock_last === 1'b0 && {clock} === 1'b1)")
    lines += [
        f"      {state} <= next_state;",
        f"    else if (clock_last !== {clock} && clock_last !== 1'b1 && {clock} !== 1'b0)",
        f"      {state} <= merge({state}, next_state);",
        f"    clock_last = {clock};",
        "  end",
        "",
    ]
    lines += [
        "  function automatic merge(input one, input other);",
        "    merge = (one === other) ? one : 1'bx;",
        "  endfunction",
        "",
    ]
    if clear or preset:
        # Every outcome that an unknown clear or preset allows, 1'bz standing for none yet.
        lines += [
            "  function automatic combine(input sofar, input candidate);",
            "    combine = (sofar === 1'bz || sofar === candidate) ? candidate : 1'bx;",
            "  endfunction",
            "",
        ]
    for output in outputs:
        function = cell["pins"][output]["function"]
        if function == state:
            lines.append(f"  assign {output} = {state};")
        elif function == state_inverse:
            lines.append(f"  assign {output} = ~{state};")
        else:
            raise Failure(f"{name}.{output}: function {function!r} is not a state variable")
    lines += ["", "endmodule", ""]
    return lines


def clock_gate(name, cell):
    if cell["icg"] != "latch_posedge_precontrol":
        raise Failure(f"{name}: clock gate type {cell['icg']!r} is not modelled")
    table = cell["statetable"]
    if table is None or re.sub(r"[\s\"]", "", table["inputs"]) != "CLKENASE,IQ":
        raise Failure(f"{name}: unexpected statetable header")
    rows = [re.sub(r"[:\s]+", " ", row).split() for row in table["table"].split(",")]
    if rows != ICG_TABLE:
        raise Failure(f"{name}: unexpected statetable {rows}")
    gated = cell["pins"]["GCLK"]["state_function"]
    if re.sub(r"\s", "", gated) != "CLK&IQ":
        raise Failure(f"{name}: unexpected GCLK function {gated!r}")

    # The latch is named enable_latch, as in tb/models/asap7_icg.v, for the bench's bind.
    # An unknown CLK merges the enable with its old value, so an unknown reaches GCLK.
    return [
        f"module {name} (",
        port_list(["CLK", "ENA", "SE"], ["GCLK"]),
        ");",
        "",
        "  reg enable_latch;",
        "",
        "  always @(CLK or ENA or SE) begin",
        "    if (CLK === 1'b0)",
        "      enable_latch = ENA | SE;",
        "    else if (CLK !== 1'b1 && enable_latch !== (ENA | SE))",
        "      enable_latch = 1'bx;",
        "  end",
        "",
        "  assign GCLK = CLK & enable_latch;",
        "",
        "endmodule",
        "",
    ]


# MAIN

def masters_of(netlists):
    masters = set()
    for path in netlists:
        with open(path) as handle:
            for line in handle:
                match = INSTANCE.match(line)
                if match:
                    masters.add(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()

    masters = masters_of(arguments.netlists)
    by_flavour = {}
    for master in masters:
        by_flavour.setdefault(CELL_NAME.match(master).group(2), set()).add(master)

    cells = {}
    for flavour, names in sorted(by_flavour.items()):
        libraries = sorted(glob.glob(os.path.join(arguments.liberty_dir, f"asap7sc7p5t_*_{FLAVOURS[flavour]}_TT_*.lib*")))
        libraries = [path for path in libraries if "FAKE" not in path]
        if not libraries:
            raise Failure(f"no TT Liberty for {FLAVOURS[flavour]}")
        for path in libraries:
            cells.update(read_library(path, names))
    missing = sorted(masters - set(cells))
    if missing:
        raise Failure("no Liberty cell for " + ", ".join(missing))

    lines = []
    counts = {"combinational": 0, "flop": 0, "clock gate": 0}
    for name in sorted(cells):
        cell = cells[name]
        if cell["icg"]:
            lines += clock_gate(name, cell)
            counts["clock gate"] += 1
        elif cell["ff"]:
            lines += flop(name, cell)
            counts["flop"] += 1
        elif cell["statetable"]:
            raise Failure(f"{name}: statetable outside a clock gate is not modelled")
        else:
            lines += combinational(name, cell)
            counts["combinational"] += 1
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"cell_models: {len(cells)} cells ({', '.join(f'{v} {k}' for k, v in counts.items())}) in {arguments.output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"cell_models: {failure}", file=sys.stderr)
        sys.exit(1)
