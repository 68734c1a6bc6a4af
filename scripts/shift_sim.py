#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist."""
import argparse
import glob
import os
import re
import signal
import subprocess
import sys
import threading
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Pin levels of shift mode, from the mode table of the specification
SHIFT_LEVELS = {"test_mode": 1, "scan_en": 1, "mbist_en": 0}

SLICE_CHAINS = 4
SLICE_COUNT = 8
TOP_CHAINS = 4
LEVELS = {
    "slice": {"module": "gmtt_slice", "chains": SLICE_CHAINS},
    "top": {"module": "gmtt_top", "chains": TOP_CHAINS + SLICE_COUNT * SLICE_CHAINS},
}

# Shift timing, from the scan test section of the integration notes
PHASE_PERIOD_NS = 5.0
PHASE_STEP_NS = 1.25
DRIVE_AFTER_EDGE_NS = 1.0
STROBE_AFTER_EDGE_NS = 4.0

# Pattern: 0011 repeated, with a marker that holds the chain number
MARKER_AT = 8
MARKER_HEAD = "11110"
WINDOW = 64

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
SCAN_FLOP = re.compile(r"SDF[HL]")


def say(text):
    print(f"shift: {text}", flush=True)


class Failure(Exception):
    pass


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.vectors:
            msb, lsb = self.vectors[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"`[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    count = len(tokens)

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise Failure(f"{path}: expected '{token}' but read '{tokens[position]}' near token {position}")
        position += 1

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if re.match(r"\d", token):
            position += 1
            return ["const"] * max(1, int(token.split("'")[0]) if "'" in token else 1)
        position += 1
        name = token
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        return module.bits(name)

    while position < count:
        if tokens[position] != "module":
            raise Failure(f"{path}: unexpected '{tokens[position]}' outside a module")
        module = Module(tokens[position + 1])
        position += 2
        if tokens[position] == "(":
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    module.ports.append(tokens[position])
                position += 1
            position += 1
        expect(";")

        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                position += 1
                vector = None
                if tokens[position] == "[":
                    vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if vector:
                        module.vectors[name] = vector
                    if keyword != "wire":
                        module.direction[name] = keyword
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                module.assigns.append((left, right))
            else:
                cell = keyword
                name = tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
        position += 1
        modules[module.name] = module
    return modules


# Chain tracing

class Chains:
    """Scan paths of one module, from each scan_in bit through buffers, inverters, flops and blocks."""

    def __init__(self, module, blocks=None):
        self.module = module
        self.blocks = blocks or {}
        self.loads = {}
        self.flops = {}
        self.outputs = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            if SCAN_FLOP.match(cell):
                self.flops[name] = index
                self.attach(pins.get("SI"), ("flop", name, None))
                self.outputs[name] = single(pins.get("QN"))
            elif BUFFER.match(cell) or INVERTER.match(cell):
                kind = "inverter" if INVERTER.match(cell) else "buffer"
                self.attach(pins.get("A"), (kind, name, None))
                self.outputs[name] = single(pins.get("Y"))
            elif cell in self.blocks:
                scan_in = pins.get("scan_in", [])
                for bit, net in enumerate(reversed(scan_in)):
                    self.loads.setdefault(net, []).append(("block", name, bit))
        for number, (left, right) in enumerate(module.assigns):
            for target, source in zip(left, right):
                key = f"assign {number} {target}"
                self.loads.setdefault(source, []).append(("buffer", key, None))
                self.outputs[key] = target
        self.scan_outputs = {bit for name in module.ports if name == "scan_out" for bit in module.bits(name)}
        self.instance = {name: (cell, pins) for cell, name, pins in module.instances}

    def attach(self, nets, load):
        net = single(nets)
        if net is not None and net != "const":
            self.loads.setdefault(net, []).append(load)

    def sinks(self, net):
        found = []
        todo = [(net, 0)]
        seen = set()
        while todo:
            current, inverted = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            if current in self.scan_outputs:
                found.append(("port", current, None, inverted))
            for kind, name, bit in self.loads.get(current, ()):
                if kind in ("flop", "block"):
                    found.append((kind, name, bit, inverted))
                else:
                    todo.append((self.outputs.get(name), inverted ^ (kind == "inverter")))
        return found

    def follow(self, chain):
        """Length, output inversion and block crossings of the chain from scan_in[chain] to scan_out[chain]."""
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        members = []
        on_chain = set()
        crossings = []
        while True:
            sinks = self.sinks(net)
            if not sinks:
                raise Failure(f"chain {chain} is cut after {length} flops: net {net} reaches no scan input")
            if len(sinks) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks[:4])
                raise Failure(f"chain {chain} forks after {length} flops at net {net}: {names}")
            kind, name, bit, through = sinks[0]
            inverted ^= through
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise Failure(f"chain {chain} ends at {name} after {length} flops")
                return {"chain": chain, "length": length, "inverted": inverted, "members": members,
                        "crossings": crossings}
            if kind == "flop":
                if name in on_chain:
                    raise Failure(f"chain {chain} loops back to {name} after {length} flops")
                members.append(name)
                on_chain.add(name)
                length += 1
                inverted ^= 1
                net = self.outputs[name]
                if net is None:
                    raise Failure(f"chain {chain} is cut after {length} flops: {name} has no QN net")
                continue
            if (name, bit) in crossings:
                raise Failure(f"chain {chain} loops back into {name} chain {bit}")
            cell, pins = self.instance[name]
            block = self.blocks[cell][bit]
            length += block["length"]
            inverted ^= block["inverted"]
            crossings.append((name, bit))
            outputs = list(reversed(pins.get("scan_out", [])))
            if bit >= len(outputs):
                raise Failure(f"chain {chain} enters {name} on scan_in[{bit}], which has no scan_out[{bit}]")
            net = outputs[bit]

    def trace(self, count):
        chains = [self.follow(chain) for chain in range(count)]
        covered = set()
        for chain in chains:
            covered.update(chain["members"])
        left_out = sorted(set(self.flops) - covered)
        if left_out:
            raise Failure(f"{len(left_out)} of {len(self.flops)} scan flops are on no chain, such as {left_out[0]}")
        return chains


def single(nets):
    if not nets:
        return None
    if len(nets) != 1:
        raise Failure(f"a one-bit pin is joined to {len(nets)} nets")
    return nets[0]


# Configuration

def inserted_table(config):
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    tables = settings.get("inserted", [])
    if not tables:
        raise Failure(f"{config} has no [[inserted]] table")
    ports = []
    held = {}
    for table in tables:
        ports += table.get("ports", [])
        held.update(table.get("hold", {}))
    return ports, held


def shift_levels(module, ports, held):
    """Shift-mode levels of the pins that [[inserted]] holds at their functional level."""
    for pattern in ("scan_in*", "scan_out*"):
        if pattern not in ports:
            raise Failure(f"[[inserted]] does not list {pattern}")
    for name in ("scan_in", "scan_out"):
        if name not in module.ports:
            raise Failure(f"{module.name} has no port {name}")
    levels = {}
    for name, value in held.items():
        if name not in SHIFT_LEVELS:
            raise Failure(f"[[inserted]] holds {name} at {value}, and shift mode gives it no level")
        if name not in module.ports:
            raise Failure(f"[[inserted]] holds {name}, which {module.name} does not have")
        levels[name] = SHIFT_LEVELS[name]
    for name, value in SHIFT_LEVELS.items():
        if name in module.ports:
            levels.setdefault(name, value)
    return levels


# Stimulus

def pattern(chain, cycles):
    marker = MARKER_HEAD + format(chain, "06b") + "0"
    bits = ["0011"[(cycle + chain) % 4] for cycle in range(cycles)]
    bits[MARKER_AT:MARKER_AT + len(marker)] = marker
    return "".join(bits), marker


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


# Top chain k shifts on phase k, and slice s on phase s mod 4
def chain_phase(level, chain):
    if level == "slice":
        return 0
    if chain < TOP_CHAINS:
        return chain
    return ((chain - TOP_CHAINS) // SLICE_CHAINS) % 4


# Cell models

def cell_models(folder, cells):
    """Kit model files, and wrappers that map the L and SL flavors onto the RVT models."""
    files = sorted(path for path in glob.glob(os.path.join(folder, "asap7sc7p5t_*.v")))
    if not files:
        raise Failure(f"no kit cell models in {folder}")
    headers = {}
    for path in files:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
            directions = dict((name, kind) for kind, names in re.findall(r"\b(input|output)\s+([^;]+);", match.group(3))
                              for name in re.split(r"\s*,\s*", names.strip()))
            ports = [name.strip() for name in match.group(2).split(",")]
            headers[match.group(1)] = [(name, directions.get(name, "input")) for name in ports]
    lines = []
    missing = []
    for cell in sorted(cells):
        if cell in headers:
            continue
        flavor = re.match(r"(.*_ASAP7_75t_)(L|SL)$", cell)
        if flavor and flavor.group(1) + "R" in headers:
            ports = headers[flavor.group(1) + "R"]
            lines.append(f"module {cell} ({', '.join(name for name, _ in ports)});")
            lines += [f"  {kind} {name};" for name, kind in ports]
            lines.append(f"  {flavor.group(1)}R rvt ({', '.join(f'.{name}({name})' for name, _ in ports)});")
            lines.append("endmodule\n")
        elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
            lines.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    return files, "\n".join(lines), missing


# Testbench

def port_list(module, driven):
    connections = []
    for name in module.ports:
        if name in driven:
            connections.append(f".{name}({driven[name]})")
        elif module.direction.get(name) == "input":
            connections.append(f".{name}('0)")
        else:
            connections.append(f".{name}()")
    return ",\n    ".join(connections)


def testbench(level, module, levels, chains, cycles, timeout_ns):
    count = len(chains)

    # clocks and resets of each level
    if level == "slice":
        clocking = [
            "  logic clk = 1'b0;",
            f"  always #{PHASE_PERIOD_NS / 2} clk = ~clk;",
            "",
            "  task automatic phase_edge(int phase);",
            "    @(posedge clk);",
            "  endtask",
            "",
            "  task automatic start();",
            "    repeat (2) @(posedge clk);",
            "  endtask",
        ]
        driven = {"clk": "clk", "rst_n": "1'b1"}
    else:
        clocking = [
            "  logic scan_clk = 1'b0;",
            "  logic core_rst_n = 1'b0;",
            "  wire scan_phase_out;",
            f"  always #{PHASE_PERIOD_NS / 4} scan_clk = ~scan_clk;",
            "",
            "  // Phase k rises k times 1.25 ns after phase 0, which scan_phase_out shows.",
            "  event phase_rise [4];",
            "",
            "  always @(posedge scan_phase_out) begin",
            "    -> phase_rise[0];",
            "    for (int phase = 1; phase < 4; phase++) begin",
            f"      #{PHASE_STEP_NS};",
            "      -> phase_rise[phase];",
            "    end",
            "  end",
            "",
            "  task automatic phase_edge(int phase);",
            "    @(phase_rise[phase]);",
            "  endtask",
            "",
            "  // Release the reset with scan_clk running, so that the divider starts, then wait for the phases.",
            "  task automatic start();",
            "    repeat (8) @(posedge scan_clk);",
            "    core_rst_n = 1'b1;",
            "    repeat (20) @(posedge scan_clk);",
            "  endtask",
        ]
        driven = {"scan_clk": "scan_clk", "core_rst_n": "core_rst_n", "ring_rst_n": "core_rst_n",
                  "core_clk": "1'b0", "ring_clk": "1'b0", "scan_phase_out": "scan_phase_out"}
    driven["scan_in"] = "scan_in"
    driven["scan_out"] = "scan_out"
    for name in driven:
        if name not in module.ports:
            raise Failure(f"{module.name} has no port {name}")
    for name, value in levels.items():
        driven[name] = f"1'b{value}"

    lines = [
        "// Scan shift testbench, written by scripts/shift_sim.py",
        "",
        "`timescale 1ns/1ps",
        "",
        "module shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        "  localparam int PHASES [CHAINS] = '{" + ", ".join(str(chain_phase(level, chain)) for chain in range(count)) + "};",
        "",
        *clocking,
        "",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CYCLES-1:0] pattern [CHAINS];",
        "  logic [CYCLES-1:0] seen [CHAINS];",
        "  int finished = 0;",
        "",
        f"  {module.name} dut (",
        "    " + port_list(module, driven),
        "  );",
        "",
        "  // Drive and strobe each chain in the windows of its own phase.",
        "  task automatic shift_chain(int chain);",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      phase_edge(PHASES[chain]);",
        f"      #{DRIVE_AFTER_EDGE_NS};",
        "      scan_in[chain] = pattern[chain][cycle];",
        f"      #{STROBE_AFTER_EDGE_NS - DRIVE_AFTER_EDGE_NS};",
        "      seen[chain][cycle] = scan_out[chain];",
        "    end",
        "    finished++;",
        "  endtask",
        "",
        "  initial begin",
        "    // patterns, cycle 0 in bit 0",
    ]
    for chain in range(count):
        bits = pattern(chain, cycles)[0]
        lines.append(f"    pattern[{chain}] = {cycles}'h{int(bits[::-1], 2):0{(cycles + 3) // 4}x};")
    lines += [
        "",
        "    start();",
        "    $display(\"shift: %0d chains, %0d cycles from %0.1f ns\", CHAINS, CYCLES, $realtime);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      automatic int index = chain;",
        "      fork",
        "        shift_chain(index);",
        "      join_none",
        "    end",
        "",
        "    // report progress",
        "    for (int step = 1; step < 10; step++) begin",
        f"      #({PHASE_PERIOD_NS} * CYCLES / 10);",
        "      $display(\"shift: %0d0%% of the cycles at %0.1f ns\", step, $realtime);",
        "    end",
        "",
        "    // print each stream, last cycle first",
        "    wait (finished == CHAINS);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"stream %0d %b\", chain, seen[chain]);",
        "    end",
        "    $display(\"shift: done at %0.1f ns\", $realtime);",
        "    $finish;",
        "  end",
        "",
        "  // watchdog",
        "  initial begin",
        f"    #{timeout_ns:.0f};",
        "    $display(\"shift: watchdog at %0.1f ns with %0d of %0d chains finished\", $realtime, finished, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# Simulation

def simulate(command, log_path, timeout_s):
    say(f"running {command}")
    started = time.monotonic()
    streams = {}
    done = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT, start_new_session=True)

        # End the whole process group at the time limit
        expired = threading.Event()

        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGTERM)

        timer = threading.Timer(timeout_s, stop)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("stream "):
                    _, chain, bits = line.split()
                    streams[int(chain)] = bits[::-1].lower()
                    continue
                if line.startswith("shift: done"):
                    done = True
                if line.startswith("shift:") or re.search(r"\berror\b|\bfatal\b", line, re.I):
                    print(f"  {time.monotonic() - started:7.1f} s  {line.rstrip()}", flush=True)
            status = process.wait()
        finally:
            timer.cancel()
    seconds = time.monotonic() - started
    if expired.is_set():
        raise Failure(f"the simulation ran past {timeout_s:.0f} s; log {log_path}")
    if status != 0:
        raise Failure(f"the simulator ended with status {status} after {seconds:.0f} s; log {log_path}")
    if not done:
        raise Failure(f"the testbench did not finish; log {log_path}")
    return streams, seconds


def judge(chains, streams, cycles):
    results = []
    for chain in chains:
        number = chain["chain"]
        length = chain["length"]
        sent, marker = pattern(number, cycles)
        bits = streams.get(number)
        if bits is None or len(bits) != cycles:
            results.append((number, False, f"no stream of {cycles} bits from the simulation"))
            continue
        expected = invert(sent) if chain["inverted"] else sent
        heads = invert(marker) if chain["inverted"] else marker
        latencies = [start - MARKER_AT for start in range(MARKER_AT, cycles - len(heads) + 1)
                     if bits[start:start + len(heads)] == heads]
        window = bits[length:]
        unknown = sum(1 for bit in window if bit not in "01")
        wrong = sum(1 for bit, want in zip(window, expected) if bit in "01" and bit != want)
        measured = ", ".join(str(value) for value in latencies) or "none"
        passed = latencies == [length] and unknown == 0 and wrong == 0 and len(window) >= WINDOW
        results.append((number, passed, f"{length} flops, marker after {measured} shift clocks, "
                                        f"{len(window)} bits compared, {wrong} wrong, {unknown} unknown"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlist", help="the level's netlist with its chains stitched")
    parser.add_argument("--slice-netlist", help="top: the slice's netlist, simulated in every slice instance")
    parser.add_argument("--config", help="sign-off configuration with the [[inserted]] table, by default "
                                         "signoff/gmtt_LEVEL.toml")
    parser.add_argument("--out", required=True, help="work folder for the copies, testbench and log")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                              "verilog", "stdcell"))
    parser.add_argument("--sram-models", default=os.path.join(ROOT, "tb", "models"))
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=3600, help="seconds")
    args = parser.parse_args()

    started = time.monotonic()
    count = LEVELS[args.level]["chains"]
    try:
        if not args.simulate:
            raise Failure("no simulator command given (--simulate)")
        os.makedirs(args.out, exist_ok=True)

        # Copy the netlists, since the flow rewrites them
        sources = [("netlist", args.netlist)]
        if args.level == "top":
            if not args.slice_netlist:
                raise Failure("the top needs --slice-netlist")
            sources.append(("slice", args.slice_netlist))
        copies = {}
        for role, path in sources:
            if not os.path.isfile(path):
                raise Failure(f"{path} is missing")
            copy = os.path.join(args.out, f"{role}.v")
            with open(copy, "w") as handle:
                handle.write("`timescale 1ns/1ps\n")
                handle.write(open(path).read())
            copies[role] = copy
            say(f"copied {path} ({os.path.getsize(path) / 1e6:.1f} MB, {time.ctime(os.path.getmtime(path))})")

        # Trace the slice's chains
        blocks = {}
        cells = set()
        if args.level == "top":
            say(f"reading {args.slice_netlist}")
            slice_modules = read_netlist(copies["slice"])
            slice_module = slice_modules.get("gmtt_slice")
            if slice_module is None:
                raise Failure(f"{args.slice_netlist} has no module gmtt_slice")
            slice_chains = Chains(slice_module).trace(SLICE_CHAINS)
            for chain in slice_chains:
                say(f"slice chain {chain['chain']}: {chain['length']} flops")
            blocks["gmtt_slice"] = slice_chains
            cells |= {cell for cell, _, _ in slice_module.instances}

        # Trace the level's chains
        say(f"reading {args.netlist}")
        modules = read_netlist(copies["netlist"])
        module = modules.get(LEVELS[args.level]["module"])
        if module is None:
            raise Failure(f"{args.netlist} has no module {LEVELS[args.level]['module']}")
        width = module.vectors.get("scan_in", (0, 0))[0] + 1
        if width != count:
            raise Failure(f"{module.name} has {width} scan inputs, not {count}")
        tracer = Chains(module, blocks)
        chains = tracer.trace(count)
        for chain in chains:
            crossing = "".join(f", through {name} chain {bit}" for name, bit in chain["crossings"])
            say(f"chain {chain['chain']}: {chain['length']} flops{crossing}, "
                f"{'inverted' if chain['inverted'] else 'not inverted'} at scan_out")
        say(f"{len(chains)} chains hold the level's {len(tracer.flops)} scan flops")
        if args.level == "top":
            for chain in chains[TOP_CHAINS:]:
                slice_number, bit = divmod(chain["chain"] - TOP_CHAINS, SLICE_CHAINS)
                if chain["crossings"] != [(f"u_slice{slice_number}", bit)]:
                    raise Failure(f"chain {chain['chain']} must run through u_slice{slice_number} chain {bit} alone")
            for chain in chains[:TOP_CHAINS]:
                if chain["crossings"]:
                    raise Failure(f"top chain {chain['chain']} runs through a slice")
        cells |= {cell for cell, _, _ in module.instances}

        # Shift-mode pin levels
        config = args.config or os.path.join(ROOT, "signoff", f"gmtt_{args.level}.toml")
        ports, held = inserted_table(config)
        levels = shift_levels(module, ports, held)
        say("shift levels " + ", ".join(f"{name} {value}" for name, value in sorted(levels.items())) +
            f" (the [[inserted]] table of {config} holds " +
            ", ".join(f"{name} {value}" for name, value in sorted(held.items())) + " outside shift)")

        # Models of cells and SRAMs
        model_files, wrappers, missing = cell_models(args.cell_models, cells - {"gmtt_slice"})
        sram_files = []
        for cell in list(missing):
            model = os.path.join(args.sram_models, f"{cell}.sv")
            if os.path.isfile(model):
                sram_files.append(model)
                missing.remove(cell)
        if missing:
            raise Failure(f"no simulation model for {', '.join(missing[:6])}")
        packages = []
        for path in sram_files:
            for package in re.findall(r"\bimport\s+(\w+)::", open(path).read()):
                candidate = os.path.join(ROOT, "tb", f"{package}.sv")
                if not os.path.isfile(candidate):
                    raise Failure(f"{path} imports {package}, and {candidate} is missing")
                if candidate not in packages:
                    packages.append(candidate)
        wrapper_file = os.path.join(args.out, "cell_flavors.v")
        with open(wrapper_file, "w") as handle:
            handle.write("// Threshold flavors on the RVT models, written by scripts/shift_sim.py\n\n`timescale 1ns/1ps\n\n")
            handle.write(wrappers)

        # Testbench and file list
        longest = max(chain["length"] for chain in chains)
        cycles = longest + WINDOW
        timeout_ns = (cycles + 100) * PHASE_PERIOD_NS * 2
        bench = os.path.join(args.out, "shift_tb.sv")
        with open(bench, "w") as handle:
            handle.write(testbench(args.level, module, levels, chains, cycles, timeout_ns))
        files = os.path.join(args.out, "files.f")
        netlists = [copies["slice"], copies["netlist"]] if args.level == "top" else [copies["netlist"]]
        with open(files, "w") as handle:
            for path in model_files + [wrapper_file] + packages + sram_files + netlists + [bench]:
                absolute = os.path.abspath(path)
                inside = absolute.startswith(ROOT + os.sep)
                handle.write((os.path.relpath(absolute, ROOT) if inside else absolute) + "\n")
        say(f"wrote {bench} for {cycles} shift cycles and {files}")

        # Run and judge
        command = args.simulate.format(files=os.path.relpath(os.path.abspath(files), ROOT), top="shift_tb",
                                       seed=args.seed)
        streams, seconds = simulate(command, os.path.join(args.out, "sim.log"), args.timeout)
        results = judge(chains, streams, cycles)
    except Failure as problem:
        say(f"error: {problem}")
        print(f"SHIFT FAIL {args.level}: {problem}")
        return 1
    except (OSError, ValueError, IndexError, KeyError, tomllib.TOMLDecodeError) as problem:
        say(f"error: {type(problem).__name__}: {problem}")
        print(f"SHIFT FAIL {args.level}: the check could not run")
        return 1

    failed = 0
    for number, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} chain {number}: {text}", flush=True)
        failed += not passed
    total = time.monotonic() - started
    verdict = "PASS" if failed == 0 else "FAIL"
    print(f"SHIFT {verdict} {args.level}: {len(results) - failed} of {len(results)} chains shift through, longest "
          f"{longest} flops, simulation {seconds:.0f} s, total {total:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
