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

import capture_model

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

# Capture sequence in rounds of scan_phase_out, from the capture sequencing section of the specification.
# scan_en falls in the round after the last load edge, the capture pulse comes four rounds later, scan_en
# rises in that round, and the first unload edge comes four rounds after that.
SCAN_EN_AFTER_EDGE_NS = 1.0
CAPTURE_ROUND = 4
RESTART_ROUND = 8
SNAPSHOT_AFTER_EDGE_NS = 4.5
START_ROUNDS = 10

# Reset release of each alignment: on scan_clk low, so that the divider starts on an odd scan_clk edge, or on
# scan_clk high, so that it starts on an even one. The clock rises at 1.25 ns and every 2.5 ns after.
RELEASE_NS = {0: 20.4, 1: 22.0}
SCAN_CLK_FIRST_RISE_NS = 1.25

# A tester that ignores scan_phase_out takes phase 0 to rise at every second scan_clk edge from this one
FIXED_FIRST_EDGE = 40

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


def constant_bits(token):
    """Bits of a literal, most significant first, with unknown digits as const."""
    if "'" not in token:
        return [f"const{bit}" for bit in format(int(token), "032b")]
    size, value = token.split("'")
    width = int(size) if size else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[value.lstrip("sS")[0].lower()]
    digits = value.lstrip("sS")[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        return ["const"] * width
    return [f"const{bit}" for bit in format(int(digits, base), f"0{width}b")[-width:]]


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
            return constant_bits(token)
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
        if net is not None and not net.startswith("const"):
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
        cells = []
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
                        "crossings": crossings, "cells": cells}
            if kind == "flop":
                if name in on_chain:
                    raise Failure(f"chain {chain} loops back to {name} after {length} flops")
                members.append(name)
                cells.append((name, inverted))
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
            cells += [(f"{name}/{member}", inverted ^ parity) for member, parity in block["cells"]]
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


def unload_pattern(chain, cycles):
    """Second pattern, 0110 repeated with its own marker, shifted in while the captured bits come out."""
    marker = "0" + MARKER_HEAD + format(chain, "06b")
    bits = ["0110"[(cycle + chain) % 4] for cycle in range(cycles)]
    bits[MARKER_AT:MARKER_AT + len(marker)] = marker
    return "".join(bits)


class Session:
    """Rounds of one load, capture and unload on every chain."""

    def __init__(self, chains):
        self.longest = max(chain["length"] for chain in chains)
        self.load = self.longest + WINDOW
        self.unload = self.longest + WINDOW
        self.capture = self.load + CAPTURE_ROUND
        self.restart = self.load + RESTART_ROUND
        self.rounds = self.restart + self.unload
        self.load_bits = {chain["chain"]: pattern(chain["chain"], self.load + 1)[0] for chain in chains}
        self.unload_bits = {chain["chain"]: unload_pattern(chain["chain"], self.unload + 1) for chain in chains}

    def drive(self, chain, round_number):
        """Bit on scan_in after the edges of a round."""
        if round_number < self.load:
            return self.load_bits[chain][round_number + 1]
        if round_number < self.restart:
            return self.unload_bits[chain][0]
        return self.unload_bits[chain][round_number - self.restart + 1]

    def loaded(self, chain):
        """Value of each flop's Q after the load, from scan_in to scan_out."""
        bits = self.load_bits[chain["chain"]]
        return {path: int(bits[self.load - index]) ^ parity for index, (path, parity) in enumerate(chain["cells"])}

    def expected(self, chain, captured):
        """Expected scan_out in every round, None where it is not predicted."""
        length = chain["length"]
        inverted = chain["inverted"]
        load_bits = self.load_bits[chain["chain"]]
        unload_bits = self.unload_bits[chain["chain"]]
        shifted = []
        for path, parity in chain["cells"]:
            value = captured[path]
            shifted.append(None if value not in (0, 1) else value ^ parity)
        stream = []
        for round_number in range(self.rounds):
            if round_number <= self.load:
                source = round_number - (length - 1)
                bit = int(load_bits[source]) if source >= 0 else None
            elif round_number < self.capture:
                bit = int(load_bits[self.load - (length - 1)])
            elif round_number < self.restart:
                bit = shifted[length - 1]
            else:
                shifts = round_number - self.restart + 1
                bit = shifted[length - 1 - shifts] if shifts <= length - 1 else int(unload_bits[shifts - length])
            stream.append(None if bit is None else bit ^ inverted)
        return stream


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


def hierarchical(path, pin):
    parts = [part + " " if part.startswith("\\") else part for part in path.split("/")]
    return "dut." + ".".join(parts) + "." + pin


def session_testbench(module, levels, chains, session, alignment, tester, flat):
    """Testbench of the top for one load, capture and unload, timed as the tester sees the block."""
    count = len(chains)
    driven = {"scan_clk": "scan_clk", "core_rst_n": "core_rst_n", "ring_rst_n": "core_rst_n", "core_clk": "1'b0",
              "ring_clk": "1'b0", "scan_phase_out": "scan_phase_out", "scan_in": "scan_in", "scan_out": "scan_out"}
    for name in driven:
        if name not in module.ports:
            raise Failure(f"{module.name} has no port {name}")
    for name, value in levels.items():
        driven[name] = f"1'b{value}"
    driven["scan_en"] = "scan_en"

    def vector(bits):
        return f"{len(bits)}'h{int(bits[::-1], 2):0{(len(bits) + 3) // 4}x}"

    lines = [
        "// Scan load, capture and unload testbench, written by scripts/shift_sim.py",
        "",
        "`timescale 1ns/1ps",
        "",
        "module shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int LOAD = {session.load};",
        f"  localparam int UNLOAD = {session.unload};",
        f"  localparam int RESTART = {session.restart};",
        f"  localparam int ROUNDS = {session.rounds};",
        "  localparam int PHASES [CHAINS] = '{" + ", ".join(str(chain_phase("top", chain)) for chain in range(count)) + "};",
        "",
        "  logic scan_clk = 1'b0;",
        "  logic core_rst_n = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  wire scan_phase_out;",
        f"  always #{PHASE_PERIOD_NS / 4} scan_clk = ~scan_clk;",
        "",
        "  logic [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [LOAD:0] load_bits [CHAINS];",
        "  logic [UNLOAD:0] unload_bits [CHAINS];",
        "  logic [ROUNDS-1:0] seen [CHAINS];",
        "  int finished = 0;",
        "  realtime first_phase = 0.0;",
        "",
        f"  {module.name} dut (",
        "    " + port_list(module, driven),
        "  );",
        "",
        "  // bit on scan_in after the edges of a round",
        "  function automatic logic drive_bit(int chain, int round);",
        "    if (round < LOAD) begin",
        "      return load_bits[chain][round + 1];",
        "    end else if (round < RESTART) begin",
        "      return unload_bits[chain][0];",
        "    end",
        "    return unload_bits[chain][round - RESTART + 1];",
        "  endfunction",
        "",
        "  // Drive and strobe the chains of one phase in one round, timed from the round's rise of phase 0.",
        "  task automatic phase_round(int phase, int round);",
        f"    #({PHASE_STEP_NS} * phase + {DRIVE_AFTER_EDGE_NS});",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (PHASES[chain] == phase) begin",
        "        scan_in[chain] = drive_bit(chain, round);",
        "      end",
        "    end",
        f"    #{STROBE_AFTER_EDGE_NS - DRIVE_AFTER_EDGE_NS};",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (PHASES[chain] == phase) begin",
        "        seen[chain][round] = scan_out[chain];",
        "      end",
        "    end",
        "    finished++;",
        "  endtask",
        "",
    ]

    # snapshot of the state that no chain loads
    plain = sorted(flat.plain_flops)
    srams = sorted(flat.srams)
    lines += ["  // state outside the chains, just before the capture pulse", "  task automatic snapshot();"]
    for index, path in enumerate(plain):
        pin = "QN" if flat.plain_flops[path]["inverted"] else "Q"
        lines.append(f"    $display(\"state {index} %b\", {hierarchical(path, pin)});")
    for index, path in enumerate(srams):
        lines.append(f"    $display(\"sram {index} %b\", {hierarchical(path, 'rd_out')});")
    lines += ["  endtask", ""]

    # the tester's rounds
    if tester == "phase-out":
        lines += [
            "  // A round starts at each rise of scan_phase_out.",
            "  task automatic first_round();",
            f"    repeat ({START_ROUNDS}) @(posedge scan_phase_out);",
            "  endtask",
            "",
            "  task automatic next_round();",
            "    @(posedge scan_phase_out);",
            "  endtask",
        ]
    else:
        first = SCAN_CLK_FIRST_RISE_NS + FIXED_FIRST_EDGE * PHASE_PERIOD_NS / 2
        lines += [
            "  // This tester ignores scan_phase_out and starts a round at every second scan_clk rise.",
            "  task automatic first_round();",
            f"    #({first} - $realtime);",
            "  endtask",
            "",
            "  task automatic next_round();",
            f"    #{PHASE_PERIOD_NS};",
            "  endtask",
        ]

    lines += [
        "",
        "  always @(posedge scan_phase_out) begin",
        "    if (first_phase == 0.0) begin",
        "      first_phase = $realtime;",
        "      $display(\"shift: scan_phase_out first rose at %0.2f ns\", first_phase);",
        "    end",
        "  end",
        "",
        "  initial begin",
    ]
    for chain in chains:
        number = chain["chain"]
        lines.append(f"    load_bits[{number}] = {vector(session.load_bits[number])};")
        lines.append(f"    unload_bits[{number}] = {vector(session.unload_bits[number])};")
    release = RELEASE_NS[alignment]
    lines += [
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      scan_in[chain] = load_bits[chain][0];",
        "    end",
        "",
        "    // release core_rst_n, which starts the divider",
        f"    #{release};",
        "    core_rst_n = 1'b1;",
        f"    $display(\"shift: core_rst_n released at %0.2f ns with scan_clk %b, alignment {alignment}, tester {tester}\",",
        "             $realtime, scan_clk);",
        "",
        "    first_round();",
        "    $display(\"shift: %0d rounds from %0.2f ns\", ROUNDS, $realtime);",
        "    for (int round = 0; round < ROUNDS; round++) begin",
        "      if (round > 0) begin",
        "        next_round();",
        "      end",
        "      for (int phase = 0; phase < 4; phase++) begin",
        "        fork",
        "          automatic int phase_number = phase;",
        "          automatic int round_number = round;",
        "          phase_round(phase_number, round_number);",
        "        join_none",
        "      end",
        "      if (round == LOAD) begin",
        "        fork",
        f"          #{SCAN_EN_AFTER_EDGE_NS} scan_en = 1'b0;",
        "        join_none",
        "        $display(\"shift: load done, scan_en falls at %0.2f ns\", $realtime + " + f"{SCAN_EN_AFTER_EDGE_NS});",
        "      end",
        f"      if (round == LOAD + {CAPTURE_ROUND - 1}) begin",
        "        fork",
        f"          #{SNAPSHOT_AFTER_EDGE_NS} snapshot();",
        "        join_none",
        "      end",
        f"      if (round == LOAD + {CAPTURE_ROUND}) begin",
        "        fork",
        f"          #{SCAN_EN_AFTER_EDGE_NS} scan_en = 1'b1;",
        "        join_none",
        "        $display(\"shift: scan_en rises at %0.2f ns\", $realtime + " + f"{SCAN_EN_AFTER_EDGE_NS});",
        "      end",
        "      if (round % (ROUNDS / 10) == 0 && round > 0) begin",
        "        $display(\"shift: round %0d of %0d at %0.1f ns\", round, ROUNDS, $realtime);",
        "      end",
        "    end",
        "",
        "    // print each stream, last round first",
        "    wait (finished == 4 * ROUNDS);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"stream %0d %b\", chain, seen[chain]);",
        "    end",
        "    $display(\"shift: done at %0.1f ns\", $realtime);",
        "    $finish;",
        "  end",
        "",
        "  // watchdog",
        "  initial begin",
        f"    #{(session.rounds + START_ROUNDS + 100) * PHASE_PERIOD_NS:.0f};",
        "    $display(\"shift: watchdog at %0.1f ns with %0d of %0d phase rounds finished\", $realtime, finished, 4 * ROUNDS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines), plain, srams


# Simulation

def simulate(command, log_path, timeout_s):
    say(f"running {command}")
    started = time.monotonic()
    streams = {}
    records = {}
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
                if line.startswith(("state ", "sram ")):
                    kind, index, bits = line.split()
                    records[(kind, int(index))] = bits.lower()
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
    return streams, records, seconds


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


def judge_session(chains, streams, session, captured, label):
    results = []
    for chain in chains:
        number = chain["chain"]
        length = chain["length"]
        bits = streams.get(number)
        if bits is None or len(bits) != session.rounds:
            results.append((number, False, f"{label}: no stream of {session.rounds} bits from the simulation"))
            continue
        expected = session.expected(chain, captured)
        segments = {
            "load": range(length - 1, session.load + 1),
            "captured": [session.restart - 1] + list(range(session.restart, session.restart + length - 1)),
            "next": range(session.restart + length - 1, session.rounds),
        }
        texts = []
        passed = True
        for name, rounds in segments.items():
            compared = wrong = unknown = unpredicted = 0
            for round_number in rounds:
                want = expected[round_number]
                if want is None:
                    unpredicted += 1
                    continue
                compared += 1
                bit = bits[round_number]
                if bit not in "01":
                    unknown += 1
                elif int(bit) != want:
                    wrong += 1
            text = f"{name} {compared} bits, {wrong} wrong"
            if unknown:
                text += f", {unknown} unknown"
            if unpredicted:
                text += f", {unpredicted} not predicted"
            texts.append(text)
            passed &= wrong == 0 and unknown == 0
            if name in ("load", "next"):
                passed &= compared >= WINDOW and unpredicted == 0
        results.append((number, passed, f"{label}: {length} flops; " + "; ".join(texts)))
    return results


def port_values(module, levels, session, chains):
    """Input levels at the capture pulse, as the session testbench drives them."""
    values = {}
    next_bits = {chain["chain"]: int(session.unload_bits[chain["chain"]][0]) for chain in chains}
    for name in module.ports:
        if module.direction.get(name) != "input":
            continue
        bits = module.bits(name)
        if name == "scan_in":
            values[name] = [next_bits[int(re.search(r"\[(\d+)\]", bit).group(1))] for bit in bits]
        elif name == "scan_en":
            values[name] = [0]
        elif name in levels:
            values[name] = [levels[name]]
        elif name in ("core_rst_n", "ring_rst_n"):
            values[name] = [1]
        elif name == "scan_clk":
            values[name] = [capture_model.UNKNOWN]
        else:
            values[name] = [0] * len(bits)
    return values


def snapshot_values(records, plain, srams):
    levels = {"0": 0, "1": 1}
    snapshot = {}
    for (kind, index), bits in records.items():
        path = (plain if kind == "state" else srams)[index]
        snapshot[path] = [levels.get(bit, capture_model.UNKNOWN) for bit in bits]
    return snapshot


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
    parser.add_argument("--alignments", default="0,1",
                        help="top: reset alignments to run, 0 releasing core_rst_n on scan_clk low, 1 on scan_clk high")
    parser.add_argument("--tester", choices=("phase-out", "fixed"), default="phase-out",
                        help="top: time each round from scan_phase_out, or from a fixed count of scan_clk edges")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib",
                                                          "NLDM"), help="top: folder of the kit's Liberty files")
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
        netlists = [copies["slice"], copies["netlist"]] if args.level == "top" else [copies["netlist"]]

        def file_list(bench, name):
            files = os.path.join(args.out, name)
            with open(files, "w") as handle:
                for path in model_files + [wrapper_file] + packages + sram_files + netlists + [bench]:
                    absolute = os.path.abspath(path)
                    inside = absolute.startswith(ROOT + os.sep)
                    handle.write((os.path.relpath(absolute, ROOT) if inside else absolute) + "\n")
            return args.simulate.format(files=os.path.relpath(os.path.abspath(files), ROOT), top="shift_tb",
                                        seed=args.seed)

        seconds = 0.0
        if args.level == "slice":
            cycles = longest + WINDOW
            timeout_ns = (cycles + 100) * PHASE_PERIOD_NS * 2
            bench = os.path.join(args.out, "shift_tb.sv")
            with open(bench, "w") as handle:
                handle.write(testbench(args.level, module, levels, chains, cycles, timeout_ns))
            command = file_list(bench, "files.f")
            say(f"wrote {bench} for {cycles} shift cycles")
            streams, _, seconds = simulate(command, os.path.join(args.out, "sim.log"), args.timeout)
            results = judge(chains, streams, cycles)
        else:
            # Flatten the netlists for the capture prediction
            say(f"reading the cell functions in {args.liberty}")
            liberty = capture_model.read_liberty(args.liberty)
            flat = capture_model.Flat({**slice_modules, **modules}, LEVELS["top"]["module"], liberty)
            flat.finish()
            say(f"flattened {len(flat.gates)} cell outputs, {len(flat.scan_flops)} scan flops, "
                f"{len(flat.plain_flops)} other flops, {len(flat.clock_gates)} clock gates, {len(flat.srams)} SRAMs")
            on_chains = {path for chain in chains for path, _ in chain["cells"]}
            if on_chains != set(flat.scan_flops):
                raise Failure(f"{len(set(flat.scan_flops) - on_chains)} scan flops of the flat netlist are on no chain")
            session = Session(chains)
            loaded = {}
            for chain in chains:
                loaded.update(session.loaded(chain))
            inputs = port_values(module, levels, session, chains)

            results = []
            alignments = [int(value) for value in args.alignments.split(",")]
            for alignment in alignments:
                if alignment not in RELEASE_NS:
                    raise Failure(f"no reset alignment {alignment}")
                label = f"alignment {alignment}"
                folder = os.path.join(args.out, f"alignment{alignment}")
                os.makedirs(folder, exist_ok=True)
                text, plain, srams = session_testbench(module, levels, chains, session, alignment, args.tester, flat)
                bench = os.path.join(folder, "shift_tb.sv")
                with open(bench, "w") as handle:
                    handle.write(text)
                command = file_list(bench, f"alignment{alignment}/files.f")
                say(f"{label}: wrote {bench} for {session.load + 1} load, {session.unload} unload and "
                    f"{session.rounds} tester rounds")
                log_path = os.path.join(folder, "sim.log")
                streams, records, run_seconds = simulate(command, log_path, args.timeout)
                seconds += run_seconds
                first = re.search(r"scan_phase_out first rose at ([\d.]+) ns", open(log_path).read())
                if first:
                    edge = (float(first.group(1)) - SCAN_CLK_FIRST_RISE_NS) / (PHASE_PERIOD_NS / 2)
                    say(f"{label}: phase 0 first rose on scan_clk edge {edge:.0f}, an "
                        f"{'even' if round(edge) % 2 == 0 else 'odd'} one")
                missing = len(plain) + len(srams) - len(records)
                if missing:
                    raise Failure(f"{label}: the simulation printed no state for {missing} flops and SRAMs")
                captured, held, roots = capture_model.predict(flat, loaded, inputs,
                                                              snapshot_values(records, plain, srams))
                changed = sum(1 for path, value in captured.items() if value != loaded[path])
                unknown = sum(1 for value in captured.values() if value not in (0, 1))
                say(f"{label}: capture predicted for {len(captured)} flops under {len(roots)} stop gates: "
                    f"{changed} change, {held} held by a closed clock gate, {unknown} not predicted")
                results += judge_session(chains, streams, session, captured, label)
    except Failure as problem:
        say(f"error: {problem}")
        print(f"SHIFT FAIL {args.level}: {problem}")
        return 1
    except capture_model.ModelError as problem:
        say(f"error: capture model: {problem}")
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
    if args.level == "slice":
        summary = f"{len(results) - failed} of {len(results)} chains shift through"
    else:
        summary = (f"{len(results) - failed} of {len(results)} chain runs loaded, captured and unloaded "
                   f"({count} chains, alignments {args.alignments}, tester {args.tester})")
    print(f"SHIFT {verdict} {args.level}: {summary}, longest {longest} flops, simulation {seconds:.0f} s, "
          f"total {total:.0f} s")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
