#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import glob
import math
import os
import re
import sys
import tomllib

# Targets
SLICE_UTILIZATION_PCT = 54.0
SLICE_UTILIZATION_TOLERANCE_PCT = 3.0
SLICE_ASPECT_RATIO = 2.0
SLICE_ASPECT_TOLERANCE = 0.03
MACRO_HALO_UM = 2.0
MIN_ROW_BESIDE_MACRO_UM = 14.0
PIN_CHANNEL_MIN_UM = 14.0
TOP_CHANNEL_MAX_UM = 12.0
TOP_CENTRE_WINDOW_UM = 40.0
SLVT_MAX_PCT = 28.0
CHAINS_PER_SLICE = 4
TOP_CHAINS = 4
SLICES = 8
BUMP_PITCH_UM = 50.0
BUMP_PAD_UM = 16.0
RAILS = ("VDD", "VSS")
LAYERS = {"slice": ("M1", "M6", "M6"), "top": ("M1", "M7", "M9")}
SRAM_MASTERS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_64x256")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def passed(message):
    print(f"pass {message}")


def check(condition, message):
    if condition:
        passed(message)
    else:
        fail(message)
    return condition


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = open(path).read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(value) / self.dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = die
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((float(x) / self.dbu, float(y) / self.dbu, int(count_x) * float(step_x) / self.dbu))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
            location = (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu, place.group(4)) if place else None
            self.components[unescape(name)] = (master, location)
        self.pins = {}
        section = self.section(text, "PINS")
        for block in section.split("\n    - ")[1:] if "\n    - " in section else re.split(r"\n\s*- ", section)[1:]:
            name = unescape(block.split()[0])
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", block)
            if re.search(r"\+ USE (POWER|GROUND)", block):
                continue
            self.pins[name] = (layer.group(1) if layer else None,
                               (float(place.group(2)) / self.dbu, float(place.group(3)) / self.dbu) if place else None)
        self.nets = {}
        section = self.section(text, "NETS")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
            name, body = match.groups()
            self.nets[unescape(name)] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)]
        section = self.section(text, "SPECIALNETS")
        self.special = section
        self.supply_layers = set(re.findall(r"(?:\+ (?:ROUTED|SHAPE \S+)|NEW) (M\d+|Pad) ", section))
        self.supply_layers |= set(re.findall(r"\+ ROUTED (M\d+)", section))

    def vertical_straps(self, net, layer):
        """Vertical straps of a supply net on one layer as (x0, y0, x1, y1)."""
        match = re.search(r"^\s*- " + re.escape(net) + r"\b(.*?)(?=^\s*- |\Z)", self.special, re.M | re.S)
        found = []
        if not match:
            return found
        shape = re.compile(r"(?:ROUTED|NEW) " + layer + r" (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)")
        for width, xa, ya, xb, yb in shape.findall(match.group(1)):
            if xb == "*" or xb == xa:
                half = float(width) / self.dbu / 2
                x = float(xa) / self.dbu
                ya, yb = float(ya) / self.dbu, float(yb) / self.dbu
                found.append((x - half, min(ya, yb), x + half, max(ya, yb)))
        return found

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""


def unescape(name):
    return name.replace("\\", "")


class Lef:
    """Macro sizes and the edges that hold their signal pins."""

    def __init__(self, paths):
        self.sizes = {}
        self.pin_edges = {}
        self.blocks = set()
        for path in paths:
            text = open(path).read()
            for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
                name, body = match.groups()
                size = re.search(r"SIZE (\S+) BY (\S+)", body)
                if not size:
                    continue
                width, height = float(size.group(1)), float(size.group(2))
                self.sizes[name] = (width, height)
                if re.search(r"CLASS BLOCK", body):
                    self.blocks.add(name)
                edges = set()
                for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                    if re.search(r"USE (POWER|GROUND)", pin_body):
                        continue
                    for rect in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+)", pin_body):
                        x0, y0, x1, y1 = map(float, rect)
                        if x0 <= 0.005:
                            edges.add("W")
                        if x1 >= width - 0.005:
                            edges.add("E")
                        if y0 <= 0.005:
                            edges.add("S")
                        if y1 >= height - 0.005:
                            edges.add("N")
                self.pin_edges[name] = edges


def oriented_edges(edges, orient):
    """Edges after placement in DEF orientation N, FN, S, FS (R0, MY, R180, MX)."""
    flip_x = {"W": "E", "E": "W", "N": "N", "S": "S"}
    flip_y = {"W": "W", "E": "E", "N": "S", "S": "N"}
    if orient == "N":
        return set(edges)
    if orient == "FN":
        return {flip_x[edge] for edge in edges}
    if orient == "FS":
        return {flip_y[edge] for edge in edges}
    if orient == "S":
        return {flip_x[flip_y[edge]] for edge in edges}
    return {"?"}


def macro_boxes(design, lef):
    boxes = {}
    for name, (master, location) in design.components.items():
        if master in lef.blocks and location:
            width, height = lef.sizes[master]
            x, y, orient = location
            boxes[name] = (master, orient, x, y, x + width, y + height)
    return boxes


def flow_setting(path, name):
    match = re.search(rf"^set {name} (\S+)", open(path).read(), re.M)
    return match.group(1) if match else None


def layer_number(layer):
    return 10 if layer == "Pad" else int(layer[1:])


def check_layers(level, design, setup):
    low, high, supply = LAYERS[level]
    check(flow_setting(setup, "max_layer") == high, f"{level}: flow routes signals up to {high}")
    check(flow_setting(setup, "min_layer") in ("M1", "M2"), f"{level}: flow routes signals from M1 or M2")
    pin_layers = {layer for layer, _ in design.pins.values() if layer}
    check(all(layer_number(layer) <= layer_number(high) for layer in pin_layers),
          f"{level}: pins on {sorted(pin_layers)}, none above {high}")
    check(design.supply_layers and max(layer_number(layer) for layer in design.supply_layers) == layer_number(supply),
          f"{level}: supply grid ends on {supply} (has {sorted(design.supply_layers)})")


def check_halos_and_rows(level, design, boxes):
    # Standard cells keep out of the halo
    intruders = 0
    for name, (master, location) in design.components.items():
        if name in boxes or not location or master.startswith("TAPCELL"):
            continue
        x, y, _ = location
        for _, _, x0, y0, x1, y1 in boxes.values():
            if x0 - MACRO_HALO_UM + 0.01 < x < x1 + MACRO_HALO_UM - 0.01 and y0 - MACRO_HALO_UM + 0.01 < y < y1 + MACRO_HALO_UM - 0.01:
                intruders += 1
                break
    check(intruders == 0, f"{level}: no cell inside a {MACRO_HALO_UM} um macro halo ({intruders} found)")

    # Macros overlap nothing
    overlaps = 0
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[2] < b[4] and b[2] < a[4] and a[3] < b[5] and b[3] < a[5]:
                overlaps += 1
    check(overlaps == 0, f"{level}: macros overlap nothing ({overlaps} overlaps)")

    # Rows beside a macro are wide enough for taps
    short = [row for row in design.rows if row[2] < MIN_ROW_BESIDE_MACRO_UM]
    check(not short, f"{level}: no row segment under {MIN_ROW_BESIDE_MACRO_UM} um ({len(short)} found)")


def check_slice(design, lef, args):
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0
    ratio = width / height
    check(abs(ratio - SLICE_ASPECT_RATIO) <= SLICE_ASPECT_TOLERANCE,
          f"slice: aspect {ratio:.3f}, target {SLICE_ASPECT_RATIO} within {SLICE_ASPECT_TOLERANCE}")

    # Utilization as the sign-off counts it: cells, taps and macros over the core
    core_box_area = (max(row[0] + row[2] for row in design.rows) - min(row[0] for row in design.rows)) * \
        (max(row[1] for row in design.rows) + 0.27 - min(row[1] for row in design.rows))
    boxes = macro_boxes(design, lef)
    macro_area = sum((box[4] - box[2]) * (box[5] - box[3]) for box in boxes.values())
    cell_area = 0.0
    cells = slvt = 0
    for name, (master, _) in design.components.items():
        if name in boxes or master.startswith(("FILLER", "DECAP")):
            continue
        if master in lef.sizes:
            cell_area += lef.sizes[master][0] * lef.sizes[master][1]
        if not master.startswith("TAPCELL"):
            cells += 1
            slvt += master.endswith("_SL")
    utilization = 100.0 * (cell_area + macro_area) / core_box_area if core_box_area else 0.0
    check(abs(utilization - SLICE_UTILIZATION_PCT) <= SLICE_UTILIZATION_TOLERANCE_PCT,
          f"slice: utilization {utilization:.1f}%, target {SLICE_UTILIZATION_PCT}% within {SLICE_UTILIZATION_TOLERANCE_PCT} points")
    share = 100.0 * slvt / max(cells, 1)
    check(share <= SLVT_MAX_PCT, f"slice: SLVT {share:.1f}% of {cells} cells, at most {SLVT_MAX_PCT}%")

    # Six SRAMs, each with its pin edge toward the standard cells
    masters = sorted(box[0] for box in boxes.values())
    check(masters == sorted(["fakeram_256x64"] * 4 + ["fakeram_256x128", "fakeram7_64x256"]),
          f"slice: six SRAMs of the planned kinds ({len(masters)} found)")
    for name, (master, orient, bx0, by0, bx1, by1) in sorted(boxes.items()):
        edges = oriented_edges(lef.pin_edges[master], orient)
        if not check(len(edges) == 1 and edges <= {"W", "E"}, f"slice: {name} ({orient}) has its pins on one side edge"):
            continue
        edge = edges.pop()
        check(by1 >= y1 - 2.0 or bx0 <= x0 + 2.0, f"slice: {name} stands on the north edge or the west end")
        # Room in front of the pins: the nearest macro or die edge in that direction
        if edge == "E":
            front = min([box[2] - bx1 for other, box in boxes.items() if other != name and box[2] >= bx1 - 0.01
                         and box[3] < by1 and by0 < box[5]] + [x1 - bx1])
        else:
            front = min([bx0 - box[4] for other, box in boxes.items() if other != name and box[4] <= bx0 + 0.01
                         and box[3] < by1 and by0 < box[5]] + [bx0 - x0])
        check(front >= PIN_CHANNEL_MIN_UM, f"slice: {name} faces {front:.1f} um of cells (at least {PIN_CHANNEL_MIN_UM})")

    check_halos_and_rows("slice", design, boxes)

    # Every port on the south edge, which faces the spine
    wrong = [name for name, (_, place) in design.pins.items() if place is None or place[1] > y0 + 1.0]
    check(not wrong, f"slice: all {len(design.pins)} ports on the south edge ({len(wrong)} elsewhere, such as {wrong[:3]})")

    check_layers("slice", design, args.setup or "flow/gmtt_slice/setup.tcl")
    check_chains("slice", design, [(f"scan_in[{c}]", f"scan_out[{c}]") for c in range(CHAINS_PER_SLICE)])


def check_top(design, lef, args):
    x0, y0, x1, y1 = design.die
    boxes = macro_boxes(design, lef)
    slices = {name: box for name, box in boxes.items() if box[0] == "gmtt_slice"}
    check(len(slices) == SLICES, f"top: {SLICES} slices placed ({len(slices)} found)")
    centre_y = (y0 + y1) / 2
    north = sorted((box for box in slices.values() if box[3] > centre_y), key=lambda box: box[2])
    south = sorted((box for box in slices.values() if box[5] < centre_y), key=lambda box: box[2])
    check(len(north) == 4 and len(south) == 4, f"top: four slices in each row ({len(north)} north, {len(south)} south)")
    check(all(box[1] == "N" for box in north), "top: north row as drawn (R0), ports toward the spine")
    check(all(box[1] == "FS" for box in south), "top: south row mirrored about the x axis (MX), ports toward the spine")
    for row, name in ((north, "north"), (south, "south")):
        gaps = [row[i + 1][2] - row[i][4] for i in range(len(row) - 1)]
        check(all(0 <= gap <= TOP_CHANNEL_MAX_UM for gap in gaps),
              f"top: {name} channels {[round(gap, 1) for gap in gaps]} um, at most {TOP_CHANNEL_MAX_UM}")
    check_halos_and_rows("top", design, boxes)

    # Pin sides
    def side(place):
        px, py = place
        distances = {"W": px - x0, "E": x1 - px, "S": py - y0, "N": y1 - py}
        return min(distances, key=distances.get)

    wanted = []
    for name, (_, place) in design.pins.items():
        if place is None:
            fail(f"top: {name} is not placed")
            continue
        if re.match(r"te\d+_", name):
            wanted.append((name, "N", side(place)))
        elif name.startswith(("host_", "cmd_")):
            wanted.append((name, "W", side(place)))
        else:
            wanted.append((name, "S", side(place)))
    wrong = [name for name, want, got in wanted if want != got]
    check(not wrong, f"top: requester pins north, host and command west, ring and test south ({len(wrong)} wrong, such as {wrong[:3]})")
    middle = (x0 + x1) / 2
    for name in ("core_clk", "core_rst_n"):
        place = design.pins.get(name, (None, None))[1]
        check(place is not None and side(place) == "S" and abs(place[0] - middle) <= TOP_CENTRE_WINDOW_UM,
              f"top: {name} at the centre of the south edge")

    check_layers("top", design, args.setup or "flow/gmtt_top/setup.tcl")
    check_bumps(design, args.bumps, args.config)
    check_chains("top", design, [(f"scan_in[{c}]", f"scan_out[{c}]") for c in range(TOP_CHAINS)], top_phase_group)

    # Slice chains reach their own top ports
    slice_names = sorted(slices)
    misrouted = 0
    for name in slice_names:
        number = int(re.search(r"(\d+)", name).group(1))
        for c in range(CHAINS_PER_SLICE):
            chain = TOP_CHAINS + CHAINS_PER_SLICE * number + c
            for port, pin in ((f"scan_in[{chain}]", f"scan_in[{c}]"), (f"scan_out[{chain}]", f"scan_out[{c}]")):
                if not any(("PIN", port) in pins and (name, pin) in pins for pins in design.nets.values()):
                    if not reaches(design, port, name, pin):
                        misrouted += 1
    check(misrouted == 0, f"top: slice chains joined to scan_in and scan_out 4 + 4s + c ({misrouted} not)")


def check_bumps(design, map_path, config_path):
    # Bump map
    sites = []
    try:
        with open(map_path) as stream:
            header = stream.readline().strip().split(",")
            for line in stream:
                row = dict(zip(header, line.strip().split(",")))
                sites.append((row["bump"], row["net"], float(row["x_um"]), float(row["y_um"])))
    except (OSError, KeyError, ValueError) as error:
        fail(f"top: bump map {map_path} can't be read ({error})")
        return
    counts = {net: sum(1 for site in sites if site[1] == net) for net in RAILS}
    if not check(all(counts.values()) and len(sites) == sum(counts.values()),
                 f"top: bump map holds {counts['VDD']} VDD and {counts['VSS']} VSS bumps and no other net"):
        return

    # No two bumps of either rail closer than the pitch
    closest = (math.inf, None, None)
    for index, first in enumerate(sites):
        for second in sites[index + 1:]:
            distance = math.hypot(first[2] - second[2], first[3] - second[3])
            if distance < closest[0]:
                closest = (distance, first, second)
    distance, first, second = closest
    check(distance >= BUMP_PITCH_UM - 1e-6, f"top: bump pitch {distance:.1f} um between {first[0]} ({first[1]}) and "
          f"{second[0]} ({second[1]}), at least {BUMP_PITCH_UM:g}")

    # Pads on the die, each over a strap of its own rail
    x0, y0, x1, y1 = design.die
    half = BUMP_PAD_UM / 2
    outside = [site[0] for site in sites if site[2] - half < x0 or site[2] + half > x1 or site[3] - half < y0 or site[3] + half > y1]
    check(not outside, f"top: every bump's {BUMP_PAD_UM:g} um pad on the die ({len(outside)} off, such as {outside[:3]})")
    straps = {net: design.vertical_straps(net, "M9") for net in RAILS}
    bare = [site[0] for site in sites if not any(site[2] - half <= sx0 and sx1 <= site[2] + half and sy0 < site[3] + half
                                                 and site[3] - half < sy1 for sx0, sy0, sx1, sy1 in straps[site[1]])]
    check(not bare, f"top: every bump covers an M9 strap of its own rail ({len(bare)} do not, such as {bare[:3]})")

    # Sign-off feed points only under the pads of their own rail, and under every pad
    try:
        with open(config_path, "rb") as stream:
            sources = tomllib.load(stream).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"top: sign-off configuration {config_path} can't be read ({error})")
        return
    stray = []
    fed = set()
    for net in RAILS:
        for _, px, py in sources.get(net, []):
            pads = [site[0] for site in sites if site[1] == net and abs(px - site[2]) <= half and abs(py - site[3]) <= half]
            if pads:
                fed.update(pads)
            else:
                stray.append(f"{net} ({px:g}, {py:g})")
    unfed = [site[0] for site in sites if site[0] not in fed]
    check(not stray and not unfed, f"top: sign-off feed points lie under the bumps of their own rail ({len(stray)} elsewhere, "
          f"such as {stray[:2]}, and {len(unfed)} bumps unfed, such as {unfed[:3]})")


def reaches(design, port, inst, pin):
    """Whether a port and an instance pin meet through buffers."""
    by_pin = pin_index(design)
    start = by_pin.get(("PIN", port))
    seen = set()
    todo = [start] if start else []
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        for other_inst, other_pin in design.nets[net]:
            if (other_inst, other_pin) == (inst, pin):
                return True
            master = design.components.get(other_inst, ("", None))[0]
            if master.startswith(("BUF", "INV", "CKINV", "HB")):
                for follow in ("A", "Y"):
                    if follow != other_pin and (other_inst, follow) in by_pin:
                        todo.append(by_pin[(other_inst, follow)])
    return False


_pin_index = {}


def pin_index(design):
    if id(design) not in _pin_index:
        index = {}
        for net, pins in design.nets.items():
            for pin in pins:
                index[pin] = net
        _pin_index[id(design)] = index
    return _pin_index[id(design)]


def clock_root(design, inst):
    """The port or cell behind a flop's clock pin, through buffers, inverters and clock gates."""
    by_pin = pin_index(design)
    net = by_pin.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        pins = design.nets[net]
        ports = [pin for owner, pin in pins if owner == "PIN"]
        if ports:
            return ports[0]
        drivers = [(owner, pin) for owner, pin in pins if pin in OUTPUT_PINS and owner != "PIN"]
        if not drivers:
            return net
        owner, _ = drivers[0]
        master = design.components[owner][0]
        if master.startswith("ICG"):
            net = by_pin.get((owner, "CLK"))
        elif master.startswith(("BUF", "INV", "CKINV", "HB")):
            net = by_pin.get((owner, "A"))
        else:
            return owner
    return None


def next_in_chain(design, net, scan_out):
    """From a net, through buffers and inverters: the next scan flop, its QN net, and whether scan_out was met."""
    by_pin = pin_index(design)
    todo = [net]
    seen = set()
    met_out = False
    while todo:
        current = todo.pop(0)
        if current in seen:
            continue
        seen.add(current)
        pins = design.nets[current]
        if ("PIN", scan_out) in pins:
            met_out = True
        for owner, pin in pins:
            master = design.components.get(owner, ("", None))[0]
            if pin == "SI" and master.startswith("SDF"):
                return owner, by_pin.get((owner, "QN")), met_out
            if pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")) and (owner, "Y") in by_pin:
                todo.append(by_pin[(owner, "Y")])
    return None, None, met_out


def top_phase_group(root):
    """Phase group of a top clock root in shift: branch k runs on phase k mod 4, the core and ring branches on 0."""
    match = re.search(r"g_branch\[(\d+)\]", root or "")
    if match:
        return int(match.group(1)) % 4
    if root and ("u_test.u_core_" in root or "u_test.u_ring_" in root):
        return 0
    return root


def check_chains(level, design, ends, group_of=lambda root: root):
    by_pin = pin_index(design)
    scan_flops = {name for name, (master, _) in design.components.items() if master.startswith("SDF")}
    covered = set()
    for scan_in, scan_out in ends:
        net = by_pin.get(("PIN", scan_in))
        members = []
        reached_out = False
        while net is not None and len(members) <= len(scan_flops):
            flop, net, met_out = next_in_chain(design, net, scan_out)
            reached_out = reached_out or met_out
            if flop is None:
                break
            members.append(flop)
        roots = {clock_root(design, member) for member in members}
        groups = {group_of(root) for root in roots}
        check(members and reached_out and len(groups) == 1,
              f"{level}: chain {scan_in} to {scan_out}: {len(members)} flops in clock group {sorted(map(str, groups))}")
        covered |= set(members)
    check(covered == scan_flops, f"{level}: chains hold all {len(scan_flops)} scan flops ({len(scan_flops - covered)} left out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["slice", "top"])
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the slice abstract")
    parser.add_argument("--setup", help="the level's flow settings, by default flow/LEVEL/setup.tcl")
    parser.add_argument("--bumps", default="flow/gmtt_top/bumps.csv", help="the top's bump map")
    parser.add_argument("--config", default="signoff/gmtt_top.toml", help="the top's sign-off configuration, for its feed points")
    parser.add_argument("--log", help="unused; kept for the Makefile's record")
    args = parser.parse_args()

    if not os.path.exists(args.def_file):
        print(f"FAIL {args.def_file} is missing")
        return 1
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"{master}.lef") for master in SRAM_MASTERS]
    lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
    if args.level == "top" and not args.lef:
        args.lef = [os.path.join(os.path.dirname(args.def_file), "..", "gmtt_slice", "gmtt_slice.lef")]
    print(f"check_floorplan: {args.level} {args.def_file}")
    design = Def(args.def_file)
    lef = Lef(lefs + args.lef)
    if args.level == "slice":
        check_slice(design, lef, args)
    else:
        check_top(design, lef, args)
    print(f"check_floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
