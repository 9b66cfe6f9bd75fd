#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py    Scan chain trace and shift simulation of the netlist
# ---------------------------------------------------------------------------

import argparse
import gzip
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict

CHAINS = 16
CHAIN_CLOCKS = ["core_clk"] * 15 + ["fabric_clk"]
PATTERN_BITS = 256

SCAN_FLOP = re.compile(r"^SDFH")
OTHER_STORAGE = re.compile(r"^(DFF|SDFL|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

LIBERTY_FLAVORS = ("LVT", "SLVT", "RVT")
SETTINGS = "flow/settings.tcl"
BENCH = "tests/scan_shift/scan_shift_tb.sv"

NETLIST_TIME_S = 600
MODEL_TIME_S = 300
COMPILE_TIME_S = 600
SIMULATION_TIME_S = 900


class CheckError(Exception):
    pass


def run(command, log, time_limit, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=time_limit)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what} ran past {time_limit} s (log {log})")
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"{what} stopped with status {result.returncode} (log {log}):\n" + "\n".join(tail))


# ---------------------------------------------------------------------------
# Netlist from the database
# ---------------------------------------------------------------------------

def write_netlist(database, edit, out):
    netlist = os.path.join(out, "netlist.v")
    script = os.path.join(out, "write_netlist.tcl")
    lines = [f"read_db {{{os.path.abspath(database)}}}"]
    if edit:
        lines.append(f"source {{{os.path.abspath(edit)}}}")
    lines.append(f"write_verilog {{{os.path.abspath(netlist)}}}")
    open(script, "w").write("\n".join(lines) + "\n")
    run(["openroad", "-exit", "-no_init", "-threads", "1", script], os.path.join(out, "write_netlist.log"),
        NETLIST_TIME_S, "openroad")
    if not os.path.isfile(netlist):
        raise CheckError(f"openroad wrote no netlist from {database}")
    return netlist


# ---------------------------------------------------------------------------
# Cell models
# ---------------------------------------------------------------------------

# The Liberty groups and their release dates are the flow's own
def liberty_files():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    found = re.search(r"^set\s+lib_dates\s+\{([^}]*)\}", open(SETTINGS).read(), re.M)
    if not found or len(found.group(1).split()) % 2:
        raise CheckError(f"{SETTINGS} gives no lib_dates")
    fields = found.group(1).split()
    groups = dict(zip(fields[0::2], fields[1::2]))
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavor in LIBERTY_FLAVORS:
        for group, date in groups.items():
            name = os.path.join(directory, f"asap7sc7p5t_{group}_{flavor}_SS_nldm_{date}.lib")
            if os.path.isfile(name + ".gz"):
                name += ".gz"
            if not os.path.isfile(name):
                raise CheckError(f"{name} is missing")
            files.append(name)
    return files


# Functions come from the Liberty, so every flavor gets a model and every
# flop assigns without blocking
def write_cell_models(out):
    models = os.path.join(out, "cells.v")
    command = " ".join(["read_liberty -ignore_miss_func"] + liberty_files()) + f"; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", command], os.path.join(out, "cells.log"), MODEL_TIME_S, "yosys")
    return models


CLOCK_GATE_CELL = re.compile(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*\"?(\w+)")

CLOCK_GATE_MODEL = """module %s (GCLK, ENA, SE, CLK);
    output GCLK;
    input  ENA;
    input  SE;
    input  CLK;
    reg    enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
"""


# Yosys leaves out the clock gates, whose Liberty gives a state table. The
# flow resizes them after the tree is built, so every size and flavor that
# the Liberty marks as a precontrol gate gets the same model.
def write_clock_gate_models(out):
    models = os.path.join(out, "clock_gates.v")
    names = []
    for file in liberty_files():
        opener = gzip.open if file.endswith(".gz") else open
        with opener(file, "rt") as liberty:
            for name, kind in CLOCK_GATE_CELL.findall(liberty.read()):
                if kind == "latch_posedge_precontrol":
                    names.append(name)
    if not names:
        raise CheckError("the Liberty files mark no clock gate")
    with open(models, "w") as output:
        for name in sorted(set(names)):
            output.write(CLOCK_GATE_MODEL % name)
    return models


def port_directions(files):
    directions = {}
    token = re.compile(r"\bmodule\s+(\w+)|\b(input|output|inout)\b([^;]*);")
    for file in files:
        module = None
        for found in token.finditer(strip_comments(open(file).read())):
            if found.group(1):
                module = found.group(1)
                directions[module] = {}
            elif module:
                names = re.sub(r"\b(wire|reg|logic)\b|\[[^\]]*\]", " ", found.group(3))
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    directions[module][name] = found.group(2)
    return directions


# ---------------------------------------------------------------------------
# Netlist parser
# ---------------------------------------------------------------------------

TOKEN = re.compile(r"\s+|(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|([()\[\]{},;.:=#])")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def tokens(text):
    result = []
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"netlist line {line}: cannot read '{text[position:position + 40]}'")
        position = found.end()
        if found.group(1):
            result.append(("name", found.group(1)[1:]))
        elif found.group(2):
            result.append(("name", found.group(2)))
        elif found.group(3):
            result.append(("number", found.group(3)))
        elif found.group(4):
            result.append(("mark", found.group(4)))
    return result


class Parser:
    def __init__(self, text):
        self.items = tokens(strip_comments(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] == "end" or (kind and item[0] != kind) or (value and item[1] != value):
            raise CheckError(f"netlist: expected {value or kind} near token {self.position}, found '{item[1]}'")
        self.position += 1
        return item[1]

    def at(self, value):
        return self.peek() == ("mark", value) or self.peek() == ("name", value)

    # A reference is a net, a bit of a bus, a constant or a concatenation
    def reference(self):
        if self.at("{"):
            self.take()
            parts = [self.reference()]
            while self.at(","):
                self.take()
                parts.append(self.reference())
            self.take("mark", "}")
            return ("concat", parts)
        if self.peek()[0] == "number":
            return ("constant", self.take())
        name = self.take("name")
        if self.at("["):
            self.take()
            index = self.take("number")
            if self.at(":"):
                self.take()
                index += ":" + self.take("number")
            self.take("mark", "]")
            return ("net", f"{name}[{index}]")
        return ("net", name)

    def names_until_semicolon(self):
        names = []
        while not self.at(";"):
            item = self.take()
            if item not in ",[]:" and not item.isdigit():
                names.append(item)
        self.take("mark", ";")
        return names

    def range_width(self):
        if not self.at("["):
            return None
        self.take()
        high = int(self.take("number"))
        self.take("mark", ":")
        low = int(self.take("number"))
        self.take("mark", "]")
        return (high, low)

    def module(self):
        self.take("name", "module")
        design = {"name": self.take("name"), "ports": {}, "buses": {}, "instances": [], "assigns": []}
        if self.at("("):
            self.take()
            while not self.at(")"):
                self.take()
            self.take()
        self.take("mark", ";")
        while not self.at("endmodule"):
            keyword = self.peek()[1]
            if keyword in ("input", "output", "inout", "wire"):
                self.take()
                bits = self.range_width()
                for name in self.names_until_semicolon():
                    if bits:
                        design["buses"][name] = bits
                    if keyword != "wire":
                        design["ports"][name] = keyword
            elif keyword == "assign":
                self.take()
                target = self.reference()
                self.take("mark", "=")
                source = self.reference()
                self.take("mark", ";")
                design["assigns"].append((target, source))
            else:
                master = self.take("name")
                name = self.take("name")
                self.take("mark", "(")
                pins = {}
                while not self.at(")"):
                    self.take("mark", ".")
                    pin = self.take("name")
                    self.take("mark", "(")
                    pins[pin] = None if self.at(")") else self.reference()
                    self.take("mark", ")")
                    if self.at(","):
                        self.take()
                self.take("mark", ")")
                self.take("mark", ";")
                design["instances"].append((master, name, pins))
        self.take("name", "endmodule")
        return design


def read_netlist(path, top):
    parser = Parser(open(path).read())
    modules = {}
    while parser.peek()[0] != "end":
        design = parser.module()
        modules[design["name"]] = design
    if top not in modules:
        raise CheckError(f"{path} has no module {top}")
    if len(modules) != 1:
        raise CheckError(f"{path} is not flat: {sorted(modules)}")
    return modules[top]


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------

class Connectivity:
    def __init__(self, design, directions):
        self.masters = {}
        self.pins = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.alias = {}
        for target, source in design["assigns"]:
            if target[0] != "net":
                raise CheckError(f"assign to {target} not understood")
            if source[0] == "net":
                self.alias[self.net(target[1])] = self.net(source[1])
            else:
                self.drivers[self.net(target[1])] = ("constant", source[1])
        for name, direction in design["ports"].items():
            for bit in self.bits(design, name):
                if direction == "input":
                    self.drivers[self.net(bit)] = ("port", bit)
                else:
                    self.loads[self.net(bit)].append(("port", bit))
        missing = set()
        for master, name, pins in design["instances"]:
            if master not in directions:
                missing.add(master)
                continue
            self.masters[name] = master
            self.pins[name] = {}
            for pin, reference in pins.items():
                if reference is None or reference[0] != "net":
                    continue
                net = self.net(reference[1])
                self.pins[name][pin] = net
                direction = directions[master].get(pin)
                if direction is None:
                    raise CheckError(f"{master} has no pin {pin} (instance {name})")
                if direction == "output":
                    if net in self.drivers:
                        raise CheckError(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if missing:
            raise CheckError(f"no simulation model for {sorted(missing)}")

    def net(self, name):
        seen = 0
        while name in self.alias:
            name = self.alias[name]
            seen += 1
            if seen > 1000:
                raise CheckError(f"assign loop at {name}")
        return name

    @staticmethod
    def bits(design, name):
        if name not in design["buses"]:
            return [name]
        high, low = design["buses"][name]
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def clock_root(connectivity, net, cache):
    path = []
    inverted = False
    root = None
    for _ in range(200):
        if net in cache:
            root, inverted_before = cache[net]
            inverted ^= inverted_before
            break
        path.append((net, inverted))
        driver = connectivity.drivers.get(net)
        if driver is None:
            raise CheckError(f"clock net {net} has no driver")
        if driver[0] == "port":
            root = driver[1]
            break
        if driver[0] == "constant":
            raise CheckError(f"clock net {net} is tied to {driver[1]}")
        instance = driver[0]
        master = connectivity.masters[instance]
        if CLOCK_GATE.match(master):
            net = connectivity.pins[instance]["CLK"]
        elif BUFFER.match(master) or INVERTER.match(master):
            inverted ^= bool(INVERTER.match(master))
            net = connectivity.pins[instance]["A"]
        else:
            raise CheckError(f"clock net {net} is driven by {master} {instance}")
    else:
        raise CheckError(f"clock net {net} has no root within 200 cells")
    for step, inverted_here in path:
        cache[step] = (root, inverted ^ inverted_here)
    return ("~" if inverted else "") + root


# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# The scan inputs and outputs reached from a net through buffers and
# inverters, with the inversion on the way
def scan_loads(connectivity, net):
    found = []
    frontier = [(net, False)]
    seen = set()
    while frontier:
        current, inverted = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in connectivity.loads.get(current, []):
            if instance == "port":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inverted))
                continue
            master = connectivity.masters[instance]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append((instance, pin, inverted))
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                output = connectivity.pins[instance].get("Y")
                if output:
                    frontier.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def trace_chains(connectivity):
    problems = []
    scan_flops = sorted(name for name, master in connectivity.masters.items() if SCAN_FLOP.match(master))
    others = sorted(name for name, master in connectivity.masters.items() if OTHER_STORAGE.match(master))
    if not scan_flops:
        raise CheckError("the netlist has no scan flop")
    if others:
        problems.append(f"{len(others)} flops or latches are not scan flops, for example {others[:3]}")

    clock_cache = {}
    chains = []
    on_chain = set()
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        net = connectivity.net(start)
        if connectivity.drivers.get(net) != ("port", start):
            problems.append(f"chain {chain}: port {start} is missing")
            continue
        length = 0
        inversions = 0
        clocks = set()
        ending = None
        where = start
        while ending is None:
            loads = scan_loads(connectivity, net)
            if len(loads) != 1:
                what = "reaches no scan input" if not loads else \
                    f"reaches {len(loads)} scan inputs ({', '.join(load[0] for load in loads[:4])})"
                problems.append(f"chain {chain}: {where} {what}")
                break
            instance, pin, inverted = loads[0]
            inversions += inverted
            if instance == "port":
                ending = pin
                break
            if instance in on_chain:
                problems.append(f"chain {chain}: {instance} is reached twice")
                break
            on_chain.add(instance)
            length += 1
            inversions += 1
            clocks.add(clock_root(connectivity, connectivity.pins[instance]["CLK"], clock_cache))
            if "QN" not in connectivity.pins[instance]:
                problems.append(f"chain {chain}: {instance} has no output net")
                break
            net = connectivity.pins[instance]["QN"]
            where = instance
        if ending is None:
            continue
        if ending != f"scan_out[{chain}]":
            problems.append(f"chain {chain}: starts at {start} and ends at {ending}")
            continue
        if len(clocks) != 1:
            problems.append(f"chain {chain}: mixes clocks {sorted(clocks)}")
            continue
        clock = clocks.pop()
        if clock != CHAIN_CLOCKS[chain]:
            problems.append(f"chain {chain}: clocked by {clock}, planned on {CHAIN_CLOCKS[chain]}")
            continue
        chains.append({"chain": chain, "clock": clock, "length": length, "inverted": inversions % 2})

    stray = sorted(set(scan_flops) - on_chain)
    if stray:
        problems.append(f"{len(stray)} of {len(scan_flops)} scan flops are on no chain, for example {stray[:3]}")
    return chains, len(scan_flops), problems


# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

def write_stubs(design, directions, out):
    stubs = os.path.join(out, "physical_cells.v")
    empty = sorted({master for master, name, pins in design["instances"]
                    if master not in directions and not pins})
    with open(stubs, "w") as output:
        for master in empty:
            output.write(f"module {master};\nendmodule\n")
    return stubs, set(empty)


def simulate(netlist, models, stubs, macro_models, chains, out):
    chains_file = os.path.join(out, "chains.hex")
    with open(chains_file, "w") as output:
        for chain in chains:
            word = chain["inverted"] << 31 | (chain["clock"] == "fabric_clk") << 30 | chain["length"]
            output.write(f"{word:08x}\n")
    binary = os.path.join(out, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", BENCH, netlist, stubs] + models + macro_models,
        os.path.join(out, "compile.log"), COMPILE_TIME_S, "iverilog")
    log = os.path.join(out, "simulation.log")
    run(["vvp", "-n", binary, f"+chains={chains_file}"], log, SIMULATION_TIME_S, "vvp")
    return open(log).read().splitlines()


def judge(lines, chains):
    problems = []
    results = {}
    line_format = re.compile(r"^CHAIN (\d+) clock +(\w+) length (\d+) inverted (\d) compared (\d+) "
                             r"mismatched (\d+) unknown (\d+)$")
    for line in lines:
        found = line_format.match(line)
        if found:
            results[int(found.group(1))] = [int(found.group(i)) for i in (3, 4, 5, 6, 7)]
            print(line)
        elif line.startswith("MISMATCH"):
            print(line)
    for chain in chains:
        result = results.get(chain["chain"])
        if result is None:
            problems.append(f"chain {chain['chain']}: no result from the simulation")
            continue
        length, inverted, compared, mismatched, unknown = result
        if length != chain["length"] or inverted != chain["inverted"]:
            problems.append(f"chain {chain['chain']}: simulated with length {length}, traced {chain['length']}")
        elif compared != PATTERN_BITS or mismatched or unknown:
            problems.append(f"chain {chain['chain']}: {mismatched} of {compared} bits differ and {unknown} "
                            f"are unknown at scan_out after {length} shifts")
    verdicts = [line for line in lines if line.startswith("SCAN SHIFT ")]
    if not verdicts:
        problems.append("the simulation printed no verdict")
    elif verdicts[-1] != "SCAN SHIFT PASS" and not problems:
        problems.append(f"the simulation ended with '{verdicts[-1]}'")
    return problems


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist")
    parser.add_argument("design", help="database with stitched chains (.odb) or its netlist (.v)")
    parser.add_argument("--edit", help="OpenROAD Tcl applied to the database before the netlist is written")
    parser.add_argument("--out", default="build/checks/scan_shift", help="work folder")
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    os.chdir(root)
    try:
        tools = ["yosys", "iverilog", "vvp"] + (["openroad"] if args.design.endswith(".odb") else [])
        for tool in tools:
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        for file in [args.design, BENCH, SETTINGS, "design.json"] + ([args.edit] if args.edit else []):
            if not os.path.isfile(file):
                raise CheckError(f"{file} is missing")
        design_json = json.load(open("design.json"))
        macro_models = [f"tb/models/{macro}.v" for macro in design_json["macros"]]
        for file in macro_models:
            if not os.path.isfile(file):
                raise CheckError(f"{file} is missing")

        shutil.rmtree(args.out, ignore_errors=True)
        os.makedirs(args.out)
        if args.design.endswith(".odb"):
            netlist = write_netlist(args.design, args.edit, args.out)
        elif args.design.endswith(".v"):
            if args.edit:
                raise CheckError("--edit needs a database")
            netlist = args.design
        else:
            raise CheckError(f"{args.design} is neither a database nor a netlist")

        models = [write_cell_models(args.out), write_clock_gate_models(args.out)]
        directions = port_directions(models + macro_models)
        design = read_netlist(netlist, design_json["top"])
        stubs, empty = write_stubs(design, directions, args.out)
        for master in empty:
            directions[master] = {}
        connectivity = Connectivity(design, directions)

        chains, scan_flops, problems = trace_chains(connectivity)
        print(f"{netlist}: {len(connectivity.masters)} cells, {scan_flops} scan flops, {len(chains)} chains traced")
        print(f"{'chain':>5} {'clock':11} {'length':>6} {'inverted':>8}")
        for chain in chains:
            print(f"{chain['chain']:>5} {chain['clock']:11} {chain['length']:>6} {chain['inverted']:>8}")
        if len(chains) != CHAINS:
            problems.append(f"{len(chains)} of {CHAINS} chains are whole")
        if problems:
            raise CheckError("\n".join(problems))

        lines = simulate(netlist, models, stubs, macro_models, chains, args.out)
        problems = judge(lines, chains)
        if problems:
            raise CheckError("\n".join(problems))
    except CheckError as error:
        for line in str(error).splitlines():
            print(f"SCAN SHIFT FAIL: {line}")
        return 1

    print(f"SCAN SHIFT PASS: {CHAINS} chains, {PATTERN_BITS} bits each at scan_out after the traced length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
