#!/usr/bin/env python3
import argparse
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTS = os.path.join(ROOT, "tests", "scan")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_DIR = os.path.join(FLOW_HOME, "platforms", "asap7")
LONGEST_CHAIN = 2000
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
VT_LEFS = {
    "R": "asap7sc7p5t_28_R_1x_220121a.lef",
    "L": "asap7sc7p5t_28_L_1x_220121a.lef",
    "SL": "asap7sc7p5t_28_SL_1x_220121a.lef",
    "SRAM": "asap7sc7p5t_28_SRAM_1x_220121a.lef",
}
CELL_PATTERN = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
SCAN_FLOP = re.compile(r"^SDFH")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB[0-9]|CKBUF)")
CLOCK_GATE = re.compile(r"^ICG")


class Failure(Exception):
    pass


def run(command, log, timeout, env=None, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env, cwd=cwd)
        except FileNotFoundError:
            raise Failure(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.read().splitlines()[-5:]
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log})\n  " + "\n  ".join(tail))


# INPUTS

def find_def(database):
    if database.endswith(".def"):
        return database
    stem = os.path.splitext(database)[0]
    def_file = stem + ".def"
    if not os.path.isfile(def_file):
        raise Failure(f"no DEF beside {database}")
    if os.path.getmtime(def_file) < os.path.getmtime(database):
        raise Failure(f"{def_file} is older than {database}")
    return def_file


def def_masters(def_file):
    masters = set()
    design = None
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "-":
                    masters.add(fields[2])
    if design is None or not masters:
        raise Failure(f"{def_file} has no DESIGN line or no components")
    return design, masters


def lefs_for(masters, database, extra):
    lefs = [os.path.join(PLATFORM_DIR, "lef", "asap7_tech_1x_201209.lef")]
    flavours = set()
    for master in masters:
        match = CELL_PATTERN.match(master)
        if match:
            flavours.add(match.group(2))
    for flavour in ("R", "L", "SL", "SRAM"):
        if flavour in flavours:
            lefs.append(os.path.join(PLATFORM_DIR, "lef", VT_LEFS[flavour]))
    build = os.path.dirname(os.path.dirname(os.path.abspath(database)))
    for master in sorted(masters):
        if CELL_PATTERN.match(master):
            continue
        found = [path for path in extra if os.path.basename(path) == master + ".lef"]
        found += [os.path.join(PLATFORM_DIR, "lef", master + ".lef"),
                  os.path.join(build, master, "views", master + ".lef")]
        found = [path for path in found if os.path.isfile(path)]
        if not found:
            raise Failure(f"no LEF for the macro {master}")
        lefs.append(found[0])
    for path in lefs:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
    return lefs


def find_stitch_log(database):
    pattern = os.path.join(os.path.dirname(os.path.abspath(database)), "logs", "**", "3_3_place_gp.log")
    logs = sorted(glob.glob(pattern, recursive=True))
    if len(logs) != 1:
        raise Failure(f"{len(logs)} stitch logs match {pattern}; name one with --stitch-log")
    return logs[0]


def read_stitch_log(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^scan: chain (\d+) on (\S+), (\d+) flops$", line.strip())
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not lengths:
        raise Failure(f"no chain lines in the stitch log {path}")
    return lengths


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")


def tokens_of(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            yield ("name", token[1:])
        else:
            yield ("word", token)


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self.parse(list(tokens_of(path)))

    def parse(self, tokens):
        self.tokens = tokens
        self.position = 0
        if self.take() != "module":
            raise Failure("netlist does not begin with a module")
        self.module = self.take()
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure(f"assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
            else:
                self.instance(word)
        if self.position != len(self.tokens):
            raise Failure("netlist holds more than one module")

    def take(self):
        if self.position >= len(self.tokens):
            raise Failure("netlist ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token[1]

    def peek(self):
        return self.tokens[self.position][1]

    def expect(self, word):
        found = self.take()
        if found != word:
            raise Failure(f"netlist: expected {word!r}, found {found!r} at token {self.position}")

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.take()
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = (kind, width)
            if self.take() == ";":
                break

    def bits(self, name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        word = self.take()
        if word == "{":
            result = []
            while True:
                result.extend(self.expression())
                if self.take() == "}":
                    return result
        if re.match(r"^\d+'", word):
            size, value = word.split("'")
            digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
            digits = digits.zfill(int(size))[-int(size):]
            return [f"1'b{digit}" for digit in digits]
        if self.position < len(self.tokens) and self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.expect("]")
                return self.bits(word, (msb, lsb))
            self.expect("]")
            return [f"{word}[{msb}]"]
        return self.bits(word, self.widths.get(word))

    def instance(self, master):
        name = self.take()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()
            self.expect("(")
            value = [] if self.peek() == ")" else self.expression()
            self.expect(")")
            pins[pin] = value
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)


def read_masters(path):
    kinds = {}
    pins = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "master":
                kinds[fields[1]] = fields[2]
                pins[fields[1]] = []
            elif fields[0] == "pin":
                pins[fields[1]].append((fields[2], fields[3]))
    return kinds, pins


def bus_of(pin_names):
    """Group pin names such as scan_in[3] into buses {name: width or None}."""
    buses = {}
    for pin in pin_names:
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            buses[match.group(1)] = max(buses.get(match.group(1)) or 0, int(match.group(2)) + 1)
        else:
            buses[pin] = None
    return buses


class Design:
    def __init__(self, netlist, kinds, master_pins):
        self.netlist = netlist
        self.kinds = kinds
        self.outputs = {}
        for master, pins in master_pins.items():
            self.outputs[master] = {pin for pin, direction in pins if direction == "OUTPUT"}
        self.buses = {master: bus_of([pin for pin, _ in pins]) for master, pins in master_pins.items()}
        self.driver = {}
        self.pin_net = {}
        for name, (master, pins) in netlist.instances.items():
            if master not in kinds:
                raise Failure(f"{name}: master {master} not in the database's list")
            for pin, nets in pins.items():
                for pin_bit, net in zip(self.pin_bits(master, pin, len(nets)), nets):
                    self.pin_net[(name, pin_bit)] = net
                    if pin_bit in self.outputs[master] or pin in self.outputs[master]:
                        if net in self.driver:
                            raise Failure(f"net {net} has two drivers")
                        self.driver[net] = (name, pin_bit)
        for left, right in netlist.assigns:
            if left in self.driver:
                raise Failure(f"net {left} has two drivers")
            self.driver[left] = ("assign", right)
        self.input_bits = set()
        for port, (kind, width) in netlist.ports.items():
            if kind == "input":
                self.input_bits.update(netlist.bits(port, width))

    def pin_bits(self, master, pin, count):
        width = self.buses[master].get(pin)
        if width is None:
            if count != 1:
                raise Failure(f"{count} nets on the single pin {master}.{pin}")
            return [pin]
        if count != width:
            raise Failure(f"{count} nets on the {width}-bit pin {master}.{pin}")
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def master_of(self, name):
        return self.netlist.instances[name][0]

    def trace(self, bit):
        """Follow scan_out[bit] back to a scan input, stage by stage."""
        net = f"scan_out[{bit}]"
        stages = []
        inverts = 0
        visited = set()
        while True:
            if net in visited:
                return None, f"loop at net {net}"
            visited.add(net)
            if net in self.input_bits:
                match = re.match(r"^scan_in\[(\d+)\]$", net)
                if not match:
                    return None, f"reaches the input port {net}"
                if int(match.group(1)) != bit:
                    return None, f"starts at scan_in[{match.group(1)}]"
                stages.reverse()
                return (stages, inverts), ""
            if net.startswith("1'b"):
                return None, f"tied to {net}" + (f" at the SI of {stages[-1][1]}" if stages else "")
            if net not in self.driver:
                return None, f"net {net} has no driver"
            name, pin = self.driver[net]
            if name == "assign":
                net = pin
                continue
            master = self.master_of(name)
            if SCAN_FLOP.match(master) and pin == "QN":
                stages.append(("flop", name))
                inverts ^= 1
                net = self.pin_net.get((name, "SI"), "")
            elif INVERTER.match(master) and pin == "Y":
                inverts ^= 1
                net = self.pin_net.get((name, "A"), "")
            elif BUFFER.match(master) and pin == "Y":
                net = self.pin_net.get((name, "A"), "")
            elif self.kinds[master] == "block" and re.match(r"^scan_out\[\d+\]$", pin):
                index = re.match(r"^scan_out\[(\d+)\]$", pin).group(1)
                stages.append(("partition", f"{name} chain {index}"))
                net = self.pin_net.get((name, f"scan_in[{index}]"), "")
            else:
                return None, f"driven by {name} ({master}.{pin}), which is no scan stage"
            if net == "":
                return None, f"open input after {name}"

    def clock_port(self, name, pin="CLK"):
        net = self.pin_net.get((name, pin), "")
        for _ in range(64):
            if net in self.input_bits:
                return net
            if net not in self.driver:
                return None
            driver, driver_pin = self.driver[net]
            if driver == "assign":
                net = driver_pin
                continue
            master = self.master_of(driver)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net.get((driver, "A"), "")
            elif CLOCK_GATE.match(master):
                net = self.pin_net.get((driver, "CLK"), "")
            else:
                return None
        return None


# SIMULATION FILES

def escape(name):
    return name if re.match(r"^[A-Za-z_][A-Za-z0-9_]*$", name) else f"\\{name} "


def write_models(directory, masters, design):
    """Kit models for every Vt in use, own sequential models and stubs."""
    cells = os.path.join(directory, "cells")
    os.makedirs(cells, exist_ok=True)
    flavours = {CELL_PATTERN.match(master).group(2) for master in masters if CELL_PATTERN.match(master)}
    sources = [os.path.join(PLATFORM_DIR, "verilog", "stdcell", name) for name in KIT_MODELS]
    sources.append(os.path.join(TESTS, "asap7_seq_cells.v"))
    files = []
    guards = set()
    defined = set()
    for source in sources:
        if not os.path.isfile(source):
            raise Failure(f"missing cell models {source}")
        with open(source) as handle:
            text = handle.read()
        guards.update(re.findall(r"`ifdef\s+(_udp_def_\w+)", text))
        for flavour in sorted(flavours):
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            defined.update(re.findall(r"^\s*module\s+(\w+)", copy, flags=re.M))
            target = os.path.join(cells, f"{flavour}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(copy)
            files.append(target)

    lines = ["// Written by scripts/scan_flush.py from the database's macro pins.", ""]
    for master in sorted(masters):
        if CELL_PATTERN.match(master):
            if master not in defined:
                raise Failure(f"no simulation model for {master}")
            continue
        if design.kinds.get(master) != "block":
            raise Failure(f"{master} is neither a kit cell nor a macro")
        buses = design.buses[master]
        outputs = {re.sub(r"\[\d+\]$", "", pin) for pin in design.outputs[master]}
        lines.append(f"module {master} (")
        declarations = []
        for bus, width in sorted(buses.items()):
            direction = "output" if bus in outputs else "input "
            vector = f"[{width - 1}:0] " if width else ""
            declarations.append(f"  {direction} wire {vector}{escape(bus)}")
        lines.append(",\n".join(declarations))
        lines.append(");")
        lines.append("")
        if "scan_in" in buses and "scan_out" in buses:
            if "clk_core" not in buses:
                raise Failure(f"partition {master} has scan ports but no clk_core")
            width = buses["scan_in"]
            lines.append(f"  reg [{width - 1}:0] scan_stage;")
            lines.append("")
            lines.append("  always @(posedge clk_core)")
            lines.append("    scan_stage <= scan_in;")
            lines.append("")
            lines.append("  assign scan_out = scan_stage;")
        for bus in sorted(outputs - {"scan_out"}):
            lines.append(f"  assign {escape(bus)} = '0;")
        lines.append("")
        lines.append("endmodule")
        lines.append("")
    stubs = os.path.join(directory, "stubs.v")
    with open(stubs, "w") as handle:
        handle.write("\n".join(lines))
    files.append(stubs)
    return files, sorted(guards)


def write_bench(directory, design, chains, clocks):
    netlist = design.netlist
    width = netlist.ports["scan_out"][1]
    port_width = abs(width[0] - width[1]) + 1 if width else 1
    connections = []
    for port, (kind, port_range) in sorted(netlist.ports.items()):
        if kind == "output":
            value = "scan_out" if port == "scan_out" else ""
        elif port in clocks:
            value = "clk"
        elif port in ("scan_en", "test_mode", "scan_in"):
            value = port
        elif re.match(r"^rst\w*_n$", port):
            value = "rst_n"
        else:
            value = "'0"
        connections.append(f"    .{escape(port)}({value})")
    with open(os.path.join(directory, "dut.v"), "w") as handle:
        handle.write("// Written by scripts/scan_flush.py from the netlist's ports.\n"
                     "module scan_flush_dut (\n  input  wire clk,\n  input  wire scan_en,\n"
                     "  input  wire test_mode,\n  input  wire rst_n,\n"
                     f"  input  wire [{port_width - 1}:0] scan_in,\n"
                     f"  output wire [{port_width - 1}:0] scan_out\n);\n\n"
                     f"  {netlist.module} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")

    def table(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"
    with open(os.path.join(directory, "scan_chains.svh"), "w") as handle:
        handle.write("// Written by scripts/scan_flush.py from the chain trace.\n"
                     f"localparam int CHAINS = {len(chains)};\n"
                     f"localparam int PORT_WIDTH = {port_width};\n"
                     f"localparam int LONGEST = {max(chain['stages'] for chain in chains)};\n"
                     f"localparam int CHAIN_BIT [CHAINS] = {table(chain['bit'] for chain in chains)};\n"
                     f"localparam int CHAIN_LENGTH [CHAINS] = {table(chain['stages'] for chain in chains)};\n"
                     f"localparam bit CHAIN_INVERTS [CHAINS] = {table(chain['inverts'] for chain in chains)};\n")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Scan flush of a level's placed or routed database.")
    parser.add_argument("database", help="placed or routed database (.odb with its DEF beside it, or .def)")
    parser.add_argument("--out", help="work folder (build/scan/DESIGN)")
    parser.add_argument("--netlist", help="simulate this netlist instead of the one written from the database")
    parser.add_argument("--stitch-log", help="log of the stitch step (found beside the database)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a partition or macro")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seeds", default="1,2", help="initial-state seeds, one run each")
    parser.add_argument("--netlist-only", action="store_true", help="write the netlist and stop")
    arguments = parser.parse_args()

    started = time.time()
    failures = []
    chains = []
    try:
        database = os.path.abspath(arguments.database)
        if not os.path.isfile(database):
            raise Failure(f"no database {database}")
        def_file = find_def(database)
        design_name, masters = def_masters(def_file)
        out = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "scan", design_name))
        shutil.rmtree(out, ignore_errors=True)
        os.makedirs(out)
        stitch_log = arguments.stitch_log or find_stitch_log(database)
        stitched = read_stitch_log(stitch_log)

        # NETLIST FROM THE DATABASE
        lefs = lefs_for(masters, database, arguments.lef)
        environment = dict(os.environ, SCAN_DB=database, SCAN_DEF=def_file, SCAN_LEFS=" ".join(lefs),
                           SCAN_MASTERS=os.path.join(out, "masters.txt"),
                           SCAN_NETLIST=os.path.join(out, "netlist.v"))
        step = time.time()
        run(["openroad", "-exit", "-no_splash", "-threads", str(arguments.threads),
             os.path.join(TESTS, "write_netlist.tcl")],
            os.path.join(out, "netlist.log"), 900, env=environment)
        if arguments.netlist_only:
            print(f"netlist: written to {os.path.join(out, 'netlist.v')}")
            return 0
        netlist_file = os.path.abspath(arguments.netlist) if arguments.netlist else os.path.join(out, "netlist.v")
        with open(os.path.join(out, "netlist.log")) as handle:
            for line in handle:
                if line.startswith("netlist:"):
                    print(line.rstrip())
        print(f"netlist: simulating {netlist_file} ({time.time() - step:.0f} s)")
        netlist = Netlist(netlist_file)
        kinds, master_pins = read_masters(os.path.join(out, "masters.txt"))
        design = Design(netlist, kinds, master_pins)
        for port in ("scan_en", "test_mode", "scan_in", "scan_out"):
            if port not in netlist.ports:
                raise Failure(f"{netlist.module} has no {port} port")

        # CHAINS IN THE NETLIST
        out_width = netlist.ports["scan_out"][1]
        if out_width is None:
            raise Failure("scan_out is a single bit, not a bus")
        bits = sorted(int(bit[9:-1]) for bit in netlist.bits("scan_out", out_width))
        chains = []
        on_chain = {}
        for bit in bits:
            chain = {"bit": bit, "errors": []}
            found, reason = design.trace(bit)
            if found is None:
                chain["errors"].append(f"broken: {reason}")
                chains.append(chain)
                continue
            stages, inverts = found
            flops = [name for kind, name in stages if kind == "flop"]
            chain.update(stages=len(stages), inverts=inverts, flops=len(flops),
                         partitions=[name for kind, name in stages if kind == "partition"])
            for flop in flops:
                if flop in on_chain:
                    chain["errors"].append(f"{flop} is also on chain {on_chain[flop]}")
                on_chain[flop] = bit
            if len(flops) > LONGEST_CHAIN:
                chain["errors"].append(f"{len(flops)} flops, more than {LONGEST_CHAIN}")
            clocks = {design.clock_port(flop) for flop in flops}
            chain["clock"] = ", ".join(sorted(str(clock) for clock in clocks)) if flops else "partition"
            if None in clocks or len(clocks) > 1:
                chain["errors"].append(f"flops on clocks {chain['clock']}")
            if bit in stitched:
                clock, length = stitched[bit]
                if length != len(flops) or (flops and clock != chain["clock"]):
                    chain["errors"].append(f"stitch log says {length} flops on {clock}")
            elif flops:
                chain["errors"].append("not in the stitch log")
            chains.append(chain)
        for bit in sorted(set(stitched) - set(bits)):
            failures.append(f"stitch log chain {bit} has no scan_out[{bit}]")
        scan_flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
        off_chain = [name for name in scan_flops if name not in on_chain]
        if off_chain:
            failures.append(f"{len(off_chain)} of {len(scan_flops)} scan flops are on no chain, such as {off_chain[:3]}")

        # SIMULATION
        traced = [chain for chain in chains if "stages" in chain]
        if traced:
            clocks = set()
            for name, (master, pins) in netlist.instances.items():
                if SCAN_FLOP.match(master) or CLOCK_GATE.match(master) or master.startswith("DFF"):
                    clock = design.clock_port(name)
                    if clock:
                        clocks.add(clock)
            write_bench(out, design, traced, clocks)
            files, guards = write_models(out, {master for master, _ in netlist.instances.values()}, design)
            objects = os.path.join(out, "obj")
            command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
                       "--top-module", "scan_flush_tb", "--Mdir", objects, "-o", "scan_flush_sim",
                       "--x-assign", "unique", "--x-initial", "unique",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
                       "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", f"-I{out}"]
            command += [f"+define+{guard}" for guard in guards]
            command += files + [netlist_file, os.path.join(out, "dut.v"), os.path.join(TESTS, "scan_flush_tb.sv")]
            step = time.time()
            run(command, os.path.join(out, "verilator.log"), 1800)
            print(f"simulation: built in {time.time() - step:.0f} s, clocks {', '.join(sorted(clocks))}")
            for seed in arguments.seeds.split(","):
                step = time.time()
                log = os.path.join(out, f"sim_seed{seed}.log")
                run([os.path.join(objects, "scan_flush_sim"), f"+verilator+seed+{seed}",
                     "+verilator+rand+reset+2"], log, 900)
                results = {}
                done = False
                with open(log) as handle:
                    for line in handle:
                        match = re.match(r"^scan_flush chain (\d+) one (-?\d+) zero (-?\d+) polarity (\d) "
                                         r"compared (\d+) errors (\d+) first (-?\d+)$", line.strip())
                        if match:
                            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                        elif line.startswith("scan_flush done"):
                            done = True
                        elif line.startswith("scan_flush"):
                            raise Failure(f"unparsed line in {log}: {line.strip()}")
                if not done:
                    raise Failure(f"simulation of seed {seed} did not finish (log {log})")
                for chain in traced:
                    if chain["bit"] not in results:
                        chain["errors"].append(f"seed {seed}: no result")
                        continue
                    one, zero, polarity, compared, errors, first = results[chain["bit"]]
                    chain.setdefault("compared", 0)
                    chain["compared"] += compared
                    chain["measured"] = one
                    if one != chain["stages"] or zero != chain["stages"]:
                        chain["errors"].append(f"seed {seed}: measured {one} stages (walking one) and "
                                               f"{zero} (walking zero)")
                    if polarity != chain["inverts"]:
                        chain["errors"].append(f"seed {seed}: polarity {'inverting' if polarity else 'true'} "
                                               f"in simulation")
                    if errors:
                        chain["errors"].append(f"seed {seed}: {errors} of {compared} bits wrong, first in cycle {first}")
                print(f"simulation: seed {seed} ran in {time.time() - step:.0f} s")
            for chain in traced:
                if not chain.get("compared"):
                    chain["errors"].append("not simulated")
    except Failure as error:
        failures.append(str(error))
        for chain in chains:
            if not chain.get("compared"):
                chain["errors"].append("not simulated")

    # REPORT
    for chain in chains:
        if "stages" in chain and chain["flops"]:
            text = (f"chain {chain['bit']:2d}  {chain['flops']:4d} flops on {chain['clock']}, "
                    f"{'inverting' if chain['inverts'] else 'non-inverting'}, "
                    f"measured {chain.get('measured', '-')} stages, {chain.get('compared', 0)} bits compared")
        elif "stages" in chain:
            text = (f"chain {chain['bit']:2d}  through {', '.join(chain['partitions'])} (stub of one stage), "
                    f"measured {chain.get('measured', '-')} stages, {chain.get('compared', 0)} bits compared")
        else:
            text = f"chain {chain['bit']:2d}"
        result = "FAIL " + "; ".join(chain["errors"]) if chain["errors"] else "pass"
        print(f"{text}  {result}")
        if chain["errors"]:
            failures.append(f"chain {chain['bit']}")
    for failure in failures:
        if not failure.startswith("chain "):
            print(f"error: {failure}")
    seconds = time.time() - started
    if failures or not chains:
        print(f"FAIL scan flush of {arguments.database} ({len([c for c in chains if c['errors']])} of {len(chains)} "
              f"chains failed, {seconds:.0f} s)")
        return 1
    print(f"PASS scan flush of {arguments.database} ({len(chains)} chains, {seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
