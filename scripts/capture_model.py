"""Capture prediction for the scan test of a netlist."""
import glob
import gzip
import os
import re

# Liberty groups of the kit that hold the cells of the netlists
KIT_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")

# Four-state values
LOW, HIGH, UNKNOWN = 0, 1, 2
UNSET = 3

SCAN_FLOP = re.compile(r"SDF[HL]")
PLAIN_FLOP = re.compile(r"DFF")
GATE = re.compile(r"ICG")
SRAM = re.compile(r"fakeram")
NO_PINS = re.compile(r"(TAPCELL|FILLER|DECAP)")

# The capture sequencer opens these gates for exactly one pulse, so the trace of a clock ends there.
STOP_GATE = re.compile(r"u_test\.(g_branch\[\d+\]\.u_stop_gate|u_core_stop_gate|u_ring_stop_gate)\.u_cell$")


class ModelError(Exception):
    pass


# Liberty functions

def rvt_name(cell):
    return re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)


def parse_function(text, pins):
    """Truth table of a Liberty function over pins, bit i for the input word i (first pin in bit 0)."""
    tokens = re.findall(r"[A-Za-z_]\w*|[!*+^()&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            operand = unary()
            return lambda word: 1 - operand(word)
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ModelError(f"unbalanced function {text!r}")
            node = inner
        elif token in ("0", "1"):
            node = (lambda value: lambda word: value)(int(token))
        elif token in pins:
            node = (lambda bit: lambda word: (word >> bit) & 1)(pins.index(token))
        else:
            raise ModelError(f"function {text!r} names {token}, which is no input")
        while peek() == "'":
            take()
            node = (lambda operand: lambda word: 1 - operand(word))(node)
        return node

    def conjunction():
        node = unary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            left, right = node, unary()
            node = (lambda a, b: lambda word: a(word) & b(word))(left, right)
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            left, right = node, conjunction()
            node = (lambda a, b: lambda word: a(word) ^ b(word))(left, right)
        return node

    def disjunction():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            left, right = node, exclusive()
            node = (lambda a, b: lambda word: a(word) | b(word))(left, right)
        return node

    root = disjunction()
    if position != len(tokens):
        raise ModelError(f"function {text!r} has text left after {tokens[position - 1]!r}")
    table = 0
    for word in range(1 << len(pins)):
        if root(word):
            table |= 1 << word
    return table


def read_liberty(folder):
    """Input pins and output truth tables of each combinational cell, and the pins of the others."""
    cells = {}
    paths = []
    for group in KIT_GROUPS:
        found = sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_{group}_RVT_TT_nldm_*.lib*")))
        if not found:
            raise ModelError(f"no RVT TT Liberty of group {group} in {folder}")
        paths.append(found[0])
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block[:block.index(")")].strip().strip('"')
            pins = {}
            for match in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", block):
                body = block[match.end():match.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", body.split("\n    }")[0])
                pins[match.group(1)] = (direction.group(1) if direction else "", function.group(1) if function else None)
            inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
            outputs = {pin: function for pin, (direction, function) in pins.items() if direction == "output"}
            cells[name] = {"inputs": inputs, "outputs": outputs, "tables": None}
    return cells


def cell_tables(cells, name):
    entry = cells.get(rvt_name(name))
    if entry is None:
        raise ModelError(f"no Liberty cell for {name}")
    if entry["tables"] is None:
        tables = {}
        for pin, function in entry["outputs"].items():
            if function is None:
                raise ModelError(f"{name} output {pin} has no function")
            tables[pin] = parse_function(function, entry["inputs"])
        entry["tables"] = tables
    return entry


# Flattened netlist

class Flat:
    """The top with every block instance flattened in, nets by number."""

    def __init__(self, modules, top, liberty):
        self.liberty = liberty
        self.ids = {"const0": 0, "const1": 1}
        self.names = ["const0", "const1"]
        self.parent = [0, 1]
        self.driver = {}
        self.gates = []
        self.scan_flops = {}
        self.plain_flops = {}
        self.clock_gates = {}
        self.srams = {}
        self.top = modules[top]
        self.add(modules, self.top, "", {})

    def find(self, net):
        root = net
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[net] != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def net(self, name):
        number = self.ids.get(name)
        if number is None:
            number = len(self.names)
            self.ids[name] = number
            self.names.append(name)
            self.parent.append(number)
        return number

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first < 2 and second < 2:
            raise ModelError("a net joins both constants")
        if second < 2:
            first, second = second, first
        self.parent[second] = first

    def add(self, modules, module, prefix, ports):
        def local(name):
            if name.startswith("const"):
                return self.net(name)
            if name in ports:
                return ports[name]
            return self.net(prefix + name)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.join(local(target), local(source))

        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in modules:
                block = modules[cell]
                inner = {}
                for port in block.ports:
                    bits = block.bits(port)
                    outer = pins.get(port, [])
                    for index, bit in enumerate(bits):
                        inner[bit] = local(outer[index]) if index < len(outer) else self.net(f"{path}/{bit}")
                self.add(modules, block, path + "/", inner)
                continue
            if NO_PINS.match(cell):
                continue
            connect = {pin: [local(net) for net in nets] for pin, nets in pins.items()}
            if SRAM.match(cell):
                self.srams[path] = connect.get("rd_out", [])
                for net in self.srams[path]:
                    self.driver[net] = ("source", path)
                continue
            single = {pin: nets[0] if len(nets) == 1 else None for pin, nets in connect.items()}
            if SCAN_FLOP.match(cell):
                self.scan_flops[path] = {pin: single.get(pin) for pin in ("CLK", "D", "SE", "SI", "QN")}
                self.driver[single["QN"]] = ("source", path)
                continue
            if PLAIN_FLOP.match(cell):
                output = single.get("QN", single.get("Q"))
                self.plain_flops[path] = {"cell": cell, "out": output, "inverted": "QN" in single}
                self.driver[output] = ("source", path)
                continue
            if GATE.match(cell):
                self.clock_gates[path] = {pin: single.get(pin) for pin in ("CLK", "ENA", "SE", "GCLK")}
                self.driver[single["GCLK"]] = ("gate", path)
                continue
            entry = cell_tables(self.liberty, cell)
            inputs = [single.get(pin) for pin in entry["inputs"]]
            for pin, table in entry["tables"].items():
                output = single.get(pin)
                if output is None:
                    continue
                self.driver[output] = ("cell", len(self.gates))
                self.gates.append((path, cell, inputs, table, pin))

    def finish(self):
        """Resolve every net to its representative after all joins."""
        drivers = {}
        for net, source in self.driver.items():
            root = self.find(net)
            if root in drivers and drivers[root] != source:
                raise ModelError(f"net {self.names[root]} has two drivers")
            drivers[root] = source
        self.driver = drivers
        self.gates = [(path, cell, [None if net is None else self.find(net) for net in inputs], table, pin)
                      for path, cell, inputs, table, pin in self.gates]
        for table in (self.scan_flops, self.clock_gates):
            for pins in table.values():
                for pin, net in pins.items():
                    pins[pin] = None if net is None else self.find(net)
        for entry in self.plain_flops.values():
            entry["out"] = self.find(entry["out"])
        self.srams = {path: [self.find(net) for net in nets] for path, nets in self.srams.items()}

    def port_nets(self, name):
        return [self.find(self.net(bit)) for bit in self.top.bits(name)]


# Evaluation

def evaluate_table(table, values):
    unknown = [bit for bit, value in enumerate(values) if value == UNKNOWN]
    word = 0
    for bit, value in enumerate(values):
        if value == HIGH:
            word |= 1 << bit
    if not unknown:
        return (table >> word) & 1
    seen = set()
    for choice in range(1 << len(unknown)):
        candidate = word
        for index, bit in enumerate(unknown):
            if (choice >> index) & 1:
                candidate |= 1 << bit
        seen.add((table >> candidate) & 1)
        if len(seen) == 2:
            return UNKNOWN
    return seen.pop()


class Evaluator:
    def __init__(self, flat, sources):
        self.flat = flat
        self.values = bytearray([UNSET]) * len(flat.names)
        self.values[0] = LOW
        self.values[1] = HIGH
        for net, value in sources.items():
            self.values[flat.find(net)] = value

    def value(self, net):
        if net is None:
            return UNKNOWN
        values = self.values
        if values[net] != UNSET:
            return values[net]
        gates = self.flat.gates
        driver = self.flat.driver
        stack = [net]
        while stack:
            current = stack[-1]
            if values[current] != UNSET:
                stack.pop()
                continue
            source = driver.get(current)
            if source is None or source[0] != "cell":
                values[current] = UNKNOWN
                stack.pop()
                continue
            _, _, inputs, table, _ = gates[source[1]]
            waiting = [pin for pin in inputs if pin is not None and values[pin] == UNSET]
            if waiting:
                if len(stack) > 2 * len(values):
                    raise ModelError(f"combinational loop through {self.flat.names[current]}")
                stack.extend(waiting)
                continue
            values[current] = evaluate_table(table, [UNKNOWN if pin is None else values[pin] for pin in inputs])
            stack.pop()
        return values[net]


def clock_path(flat, net, evaluator):
    """Gate conditions on the way from a clock pin to its stop gate: (enabled, root, inversions)."""
    enabled = HIGH
    inversions = 0
    seen = 0
    while True:
        seen += 1
        if seen > 200:
            raise ModelError(f"clock trace from {flat.names[net]} does not end")
        source = flat.driver.get(net)
        if source is None:
            raise ModelError(f"clock net {flat.names[net]} has no driver")
        kind, where = source
        if kind == "gate":
            pins = flat.clock_gates[where]
            if STOP_GATE.search(where):
                return enabled, where, inversions
            condition = UNKNOWN
            enable = evaluator.value(pins["ENA"])
            test = evaluator.value(pins["SE"])
            if enable == HIGH or test == HIGH:
                condition = HIGH
            elif enable == LOW and test == LOW:
                condition = LOW
            if condition == LOW or enabled == LOW:
                enabled = LOW
            elif condition == UNKNOWN:
                enabled = UNKNOWN
            net = pins["CLK"]
            continue
        if kind == "cell":
            path, cell, inputs, table, _ = flat.gates[where]
            if len(inputs) != 1 or table not in (0b10, 0b01):
                raise ModelError(f"clock passes through {cell} {path}, which is no buffer, inverter or clock gate")
            inversions += table == 0b01
            net = inputs[0]
            continue
        raise ModelError(f"clock net {flat.names[net]} comes from {where}, which is no clock cell")


def predict(flat, loaded, port_values, snapshot):
    """Each scan flop's value after one capture pulse, with the count of flops whose gate was closed."""
    sources = {}
    for path, value in loaded.items():
        pins = flat.scan_flops[path]
        sources[pins["QN"]] = UNKNOWN if value == UNKNOWN else 1 - value
    for name, values in port_values.items():
        nets = flat.port_nets(name)
        if len(nets) != len(values):
            raise ModelError(f"port {name} has {len(nets)} bits, {len(values)} given")
        for net, value in zip(nets, values):
            if flat.driver.get(net) is None:
                sources[net] = value
    for path, entry in flat.plain_flops.items():
        if path not in snapshot:
            raise ModelError(f"the simulation gave no value for the flop {path}")
        sources[entry["out"]] = snapshot[path][0]
    for path, nets in flat.srams.items():
        if path not in snapshot:
            raise ModelError(f"the simulation gave no read data for the SRAM {path}")
        bits = snapshot[path]
        if len(bits) != len(nets):
            raise ModelError(f"{path}: {len(bits)} read bits from the simulation, {len(nets)} in the netlist")
        for net, value in zip(nets, bits):
            sources[net] = value
    evaluator = Evaluator(flat, sources)

    captured = {}
    held = 0
    roots = {}
    for path, pins in flat.scan_flops.items():
        enabled, root, inversions = clock_path(flat, pins["CLK"], evaluator)
        roots[root] = roots.get(root, 0) + 1
        if inversions % 2:
            raise ModelError(f"{path} is clocked through an odd number of inverters from {root}")
        before = loaded[path]
        select = evaluator.value(pins["SE"])
        data = evaluator.value(pins["D"])
        scan = evaluator.value(pins["SI"])
        if select == LOW:
            after = data
        elif select == HIGH:
            after = scan
        else:
            after = data if data == scan else UNKNOWN
        if enabled == LOW:
            held += 1
            after = before
        elif enabled == UNKNOWN and after != before:
            after = UNKNOWN
        captured[path] = after
    return captured, held, roots
