#!/usr/bin/env python3
"""Hand-off views of one level."""
import argparse
import mmap
import os
import re
import sys
import tomllib


class Unusable(Exception):
    pass


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    step = 1 if lsb >= msb else -1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_text(path):
    try:
        with open(path, errors="replace") as stream:
            return stream.read()
    except OSError as error:
        raise Unusable(f"{path} can't be read: {error}")


def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def netlist_ports(path, design):
    text = strip_verilog_comments(read_text(path))
    header = re.search(r"\bmodule\s+" + re.escape(design) + r"\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if not header:
        raise Unusable(f"{path}: no module {design}")
    body = header.group(2)
    ports = {}
    for match in re.finditer(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body):
        direction, msb, lsb, names = match.groups()
        for name in names.split(","):
            name = name.strip()
            if not name:
                continue
            for bit in bits(name, None if msb is None else int(msb), None if lsb is None else int(lsb)):
                ports[bit] = direction
    listed = [name.strip() for name in header.group(1).split(",") if name.strip()]
    undeclared = [name for name in listed if name not in ports and not any(bit.startswith(name + "[") for bit in ports)]
    if undeclared:
        raise Unusable(f"{path}: ports without a direction: {', '.join(undeclared[:5])}")
    if not ports:
        raise Unusable(f"{path}: module {design} has no ports")
    return ports, body


def lef_pins(path, design):
    text = read_text(path)
    macro = re.search(r"^\s*MACRO\s+" + re.escape(design) + r"\s*$(.*?)^\s*END\s+" + re.escape(design) + r"\s*$",
                      text, re.M | re.S)
    if not macro:
        raise Unusable(f"{path}: no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size or float(size.group(1)) <= 0 or float(size.group(2)) <= 0:
        raise Unusable(f"{path}: MACRO {design} has no size")
    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.groups()
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        shapes = len(re.findall(r"^\s*(?:RECT|POLYGON)\b", pin_body, re.M))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    return pins, (float(size.group(1)), float(size.group(2)))


def liberty_groups(text, start):
    """Body of the group whose opening brace is at or after start, and the index after it."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:index], index + 1
    raise Unusable("unbalanced braces")


def liberty_cell(path, design):
    text = re.sub(r"/\*.*?\*/", " ", read_text(path), flags=re.S)
    library = re.search(r"\blibrary\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    if not library:
        raise Unusable(f"{path}: no library group")
    cell = re.search(r"\bcell\s*\(\s*\"?" + re.escape(design) + r"\"?\s*\)", text)
    if not cell:
        raise Unusable(f"{path}: no cell {design}")
    try:
        body, _ = liberty_groups(text, cell.end())
    except Unusable as error:
        raise Unusable(f"{path}: {error}")
    pins, related = {}, set()
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{", body):
        pin_body, _ = liberty_groups(body, pin.end() - 1)
        direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
        arcs = len(re.findall(r"\btiming\s*\(\s*\)", pin_body))
        pins[pin.group(1)] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
        for names in re.findall(r"\brelated_pin\s*:\s*\"([^\"]+)\"", pin_body):
            related.update(names.split())
    voltage = re.search(r"\bnom_voltage\s*:\s*([\d.]+)", text)
    return library.group(1), pins, related, float(voltage.group(1)) if voltage else None


def gds_structures(path, wanted):
    """The first record's type, and which of the wanted structure names the stream defines."""
    with open(path, "rb") as stream:
        head = stream.read(4)
        if len(head) < 4:
            return None, set()
        found = set()
        with mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
            for name in wanted:
                encoded = name.encode()
                if len(encoded) % 2:
                    encoded += b"\0"
                record = (4 + len(encoded)).to_bytes(2, "big") + b"\x06\x06" + encoded
                if data.find(record) >= 0:
                    found.add(name)
    return head[2:4], found


def spef_header(path):
    design, nets = None, 0
    with open(path, errors="replace") as stream:
        for line in stream:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*D_NET "):
                nets += 1
                if nets >= 10:
                    break
    return design, nets


def sdc_summary(path):
    text = read_text(path)
    clocks = set(re.findall(r"\bcreate(?:_generated)?_clock\b[^\n]*?-name\s+\{?(\S+?)\}?\s", text))
    sourced = re.findall(r"^\s*source\s+(\S+)", text, re.M)
    held = {}
    for value, ports in re.findall(r"\bset_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]}]+)\}?\]", text):
        for port in ports.split():
            held[port.strip("{}")] = value
    return clocks, sourced, held


def allowed_ports(config):
    try:
        with open(config, "rb") as stream:
            data = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unusable(f"{config} can't be read: {error}")
    allowed = {}
    for entry in data.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry.get("names", []):
                allowed[name] = entry["what"].replace("_", " ")
    return allowed


def size_text(path):
    size = os.path.getsize(path)
    for unit in ("bytes", "kB", "MB", "GB"):
        if size < 1000 or unit == "GB":
            return f"{size:.0f} {unit}" if unit == "bytes" else f"{size:.1f} {unit}"
        size /= 1000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder that holds the level's views")
    parser.add_argument("--design", required=True, help="name of the level's top module")
    parser.add_argument("--block", action="append", default=[], help="hard block that the netlist and GDS must hold")
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--spef", action="store_true", help="a SPEF file is expected at each corner")
    parser.add_argument("--mode", action="append", default=[], metavar="MODE=CLOCK,...",
                        help="a mode whose SDC is expected, with the clocks that it must create")
    parser.add_argument("--view-mode", help="mode whose case analysis holds ports constant in the timing views")
    parser.add_argument("--allow", help="sign-off configuration whose listed unread inputs and constant outputs need no arcs")
    parser.add_argument("--held", action="append", default=[],
                        help="port that the views' mode holds constant through logic rather than by case analysis on it")
    arguments = parser.parse_args()

    design = arguments.design
    folder = arguments.folder
    problems = []

    def fail(message):
        problems.append(message)
        print(f"FAIL {message}")

    # Expected files
    files = {"gds": f"{design}.gds", "netlist": f"{design}.v", "lef": f"{design}.lef"}
    for corner in arguments.corners:
        files[f"lib {corner}"] = f"{design}_{corner}.lib"
        if arguments.spef:
            files[f"spef {corner}"] = f"{design}_{corner}.spef"
    modes = {}
    for entry in arguments.mode:
        mode, _, clocks = entry.partition("=")
        modes[mode] = [clock for clock in clocks.split(",") if clock]
        files[f"sdc {mode}"] = f"{design}_{mode}.sdc"

    print(f"hand-off views of {design} in {folder}")
    present = {}
    for view, name in files.items():
        path = os.path.join(folder, name)
        if not os.path.isfile(path):
            fail(f"{view}: {path} is missing")
        elif os.path.getsize(path) == 0:
            fail(f"{view}: {path} is empty")
        else:
            present[view] = path
            print(f"file {name:<28} {size_text(path):>10}")

    # Netlist: the reference for every other view's ports
    ports = {}
    if "netlist" in present:
        try:
            ports, body = netlist_ports(present["netlist"], design)
            print(f"netlist: {len(ports)} port bits")
            for block in arguments.block:
                copies = len(re.findall(r"^\s*" + re.escape(block) + r"\s+\S+\s*\(", body, re.M))
                if not copies:
                    fail(f"netlist: {design} holds no instance of {block}")
                else:
                    print(f"netlist: {copies} instances of {block}")
        except Unusable as error:
            fail(f"netlist: {error}")

    # GDS
    if "gds" in present:
        record, found = gds_structures(present["gds"], [design] + arguments.block)
        if record != b"\x00\x02":
            fail(f"gds: {present['gds']} does not start with a HEADER record")
        for name in [design] + arguments.block:
            if name not in found:
                fail(f"gds: no structure {name}")
        if record == b"\x00\x02" and len(found) == 1 + len(arguments.block):
            print(f"gds: structures {', '.join([design] + arguments.block)}")

    # LEF abstract
    if "lef" in present:
        try:
            pins, size = lef_pins(present["lef"], design)
            print(f"lef: {size[0]:g} x {size[1]:g} um, {len(pins)} pins")
            supplies = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
            if not supplies:
                fail("lef: no supply pin")
            for name, direction in ports.items():
                pin = pins.get(name)
                if pin is None:
                    fail(f"lef: no pin {name}")
                elif not pin["shapes"]:
                    fail(f"lef: pin {name} has no shape")
                elif pin["direction"] and pin["direction"] != direction:
                    fail(f"lef: pin {name} is {pin['direction']}, the netlist's port is {direction}")
            extra = [name for name, pin in pins.items() if name not in ports and pin["use"] not in ("POWER", "GROUND")]
            if ports and extra:
                fail(f"lef: {len(extra)} pins that the netlist lacks, such as {extra[0]}")
        except Unusable as error:
            fail(f"lef: {error}")

    # Ports that need no arc
    exempt = {}
    if arguments.allow:
        try:
            exempt.update(allowed_ports(arguments.allow))
        except Unusable as error:
            fail(f"allow: {error}")

    for port in arguments.held:
        if ports and port not in ports:
            fail(f"held: the netlist has no port {port}")
        exempt.setdefault(port, "held through logic")

    # Resolved constraints of each mode
    for mode, clocks in modes.items():
        path = present.get(f"sdc {mode}")
        if not path:
            continue
        created, sourced, held = sdc_summary(path)
        for clock in clocks:
            if clock not in created:
                fail(f"sdc {mode}: no clock {clock}")
        for other in sourced:
            fail(f"sdc {mode}: sources {other}, so it is not resolved")
        unknown = [port for port in held if ports and port not in ports]
        if unknown:
            fail(f"sdc {mode}: case analysis on ports that the netlist lacks: {', '.join(unknown[:5])}")
        print(f"sdc {mode}: clocks {', '.join(sorted(created)) or 'none'}; case analysis on {len(held)} ports")
        if mode == arguments.view_mode:
            for port, value in held.items():
                exempt.setdefault(port, f"held at {value} in {mode}")
    if arguments.view_mode and arguments.view_mode not in modes:
        fail(f"the views' mode {arguments.view_mode} has no SDC to check")

    # Liberty at each corner
    voltages = {}
    for corner in arguments.corners:
        path = present.get(f"lib {corner}")
        if not path:
            continue
        try:
            library, pins, related, voltage = liberty_cell(path, design)
        except Unusable as error:
            fail(f"lib {corner}: {error}")
            continue
        voltages[corner] = voltage
        without = []
        for name, direction in ports.items():
            pin = pins.get(name)
            if pin is None:
                fail(f"lib {corner}: no pin {name}")
            elif pin["direction"] != direction:
                fail(f"lib {corner}: pin {name} is {pin['direction']}, the netlist's port is {direction}")
            elif not pin["arcs"] and name not in related and name not in exempt:
                without.append(name)
        if without:
            fail(f"lib {corner}: {len(without)} ports without an arc: {', '.join(without[:8])}"
                 f"{' and more' if len(without) > 8 else ''}")
        extra = [name for name in pins if ports and name not in ports]
        if extra:
            fail(f"lib {corner}: {len(extra)} pins that the netlist lacks, such as {extra[0]}")
        exempted = sorted(name for name in ports if name in pins and not pins[name]["arcs"]
                          and name not in related and name in exempt)
        print(f"lib {corner}: library {library}, nominal {voltage} V, {len(pins)} pins, "
              f"{len(exempted)} of them without arcs as listed")
    if len(set(voltages.values())) < len(voltages):
        fail(f"lib: two corners share a nominal voltage ({', '.join(f'{c} {v}' for c, v in voltages.items())})")

    # Parasitics
    for corner in arguments.corners if arguments.spef else []:
        path = present.get(f"spef {corner}")
        if not path:
            continue
        named, nets = spef_header(path)
        if named != design:
            fail(f"spef {corner}: the file describes {named!r}, not {design}")
        elif not nets:
            fail(f"spef {corner}: no net")
        else:
            print(f"spef {corner}: {design}, nets present")

    if problems:
        print(f"HANDOFF FAIL {design}: {len(problems)} problems")
        return 1
    print(f"HANDOFF PASS {design}: {len(files)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
