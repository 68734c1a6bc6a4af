#!/usr/bin/env python3
"""Charge switched in each quarter of the shift period, staggered and with every chain on one edge."""
import argparse
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import capture_model  # noqa: E402
import shift_sim  # noqa: E402

PERIOD_NS = 5.0
QUARTERS = 4
SLICES = 8
TOP_CHAINS = 4
SLICE_CHAINS = 4

# Supply of each power corner, from the specification's corners
SUPPLY_V = {"TT": 0.70, "SS": 0.63, "FF": 0.77}

TOTAL_TEXT = re.compile(r"^(?P<mw>[-+\d.eE]+) mW on the run (?P<run>\S+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")
BRANCH = re.compile(r"u_test\.g_branch\[(\d+)\]\.u_stop_gate\.u_cell$")
CORE_OR_RING = re.compile(r"u_test\.u_(core|ring)_stop_gate\.u_cell$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")


class Unusable(Exception):
    pass


def say(text):
    print(f"charge: {text}", flush=True)


def read_report(folder, top):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise Unusable(f"{path} is missing")
    report = json.load(open(path))
    if report.get("top") != top:
        raise Unusable(f"{path} is the report of {report.get('top')!r}, not of {top}")
    power = (report.get("checks") or {}).get("power")
    if not isinstance(power, dict) or power.get("status") != "pass":
        raise Unusable(f"{path}: the power check did not pass")
    totals = [item for item in power.get("items", []) if item.get("name") == "total"]
    match = TOTAL_TEXT.match(totals[0]["text"]) if totals else None
    if not match:
        raise Unusable(f"{path}: the power total can't be read")
    if match["mode"] != "shift":
        raise Unusable(f"{path}: the power was taken in mode {match['mode']}, not in shift")
    if not any("activity is counted from" in note for note in power.get("notes", [])):
        raise Unusable(f"{path}: the power is not counted over the shift window")
    figures = {name: entry["value"] for name, entry in power.get("figures", {}).items()}
    instances = {}
    table = os.path.join(folder, "power", "instances.tsv")
    if not os.path.isfile(table):
        raise Unusable(f"{table} is missing")
    with open(table) as handle:
        header = handle.readline().split()
        column = header.index("total_w")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            instances[fields[0]] = float(fields[column])
    return {"path": path, "corner": match["corner"], "run": match["run"], "figures": figures, "instances": instances,
            "notes": power.get("notes", [])}


def directions(liberty, module, modules):
    """Input and output pins of each instance of a module, under the names that the power table uses."""
    pins = {}
    for cell, escaped, connections in module.instances:
        name = escaped[1:] if escaped.startswith("\\") else escaped
        if cell in modules:
            block = modules[cell]
            outputs = {pin for pin in block.ports if block.direction.get(pin) == "output"}
        elif cell.startswith("fakeram"):
            outputs = {"rd_out"}
        else:
            entry = liberty.get(capture_model.rvt_name(cell))
            if entry is None:
                raise Unusable(f"no Liberty cell for {cell}")
            outputs = set(entry["outputs"])
        pins[name] = (cell, {pin: nets for pin, nets in connections.items() if pin not in outputs},
                      {pin: nets for pin, nets in connections.items() if pin in outputs})
    return pins


def classify(module, pins, roots, sources):
    """Phase group of each instance: clock cells from their roots, data cells from the flops that feed them."""
    loads = {}
    for name, (_, inputs, _) in pins.items():
        for pin, nets in inputs.items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))

    # clock network, forward from each root's output
    clock = {}
    flop_group = {}
    for root, group in roots.items():
        clock[root] = group
        todo = [net for nets in pins[root][2].values() for net in nets]
        while todo:
            net = todo.pop()
            for name, pin in loads.get(net, ()):
                cell = pins[name][0]
                if shift_sim.SCAN_FLOP.match(cell) and pin == "CLK":
                    flop_group[name] = group
                elif capture_model.GATE.match(cell) and pin == "CLK" or BUFFER.match(cell):
                    if name not in clock:
                        clock[name] = group
                        todo += [net for nets in pins[name][2].values() for net in nets]

    # data cells, forward from flop outputs and the given source nets
    masks = {}
    todo = []
    for name, group in flop_group.items():
        for nets in pins[name][2].values():
            todo += [(net, 1 << group) for net in nets]
    todo += [(net, 1 << group) for net, group in sources.items()]
    while todo:
        net, mask = todo.pop()
        for name, pin in loads.get(net, ()):
            cell = pins[name][0]
            if name in clock or shift_sim.SCAN_FLOP.match(cell) or capture_model.PLAIN_FLOP.match(cell):
                continue
            if cell.startswith(("fakeram", "gmtt_")):
                continue
            old = masks.get(name, 0)
            if old | mask != old:
                masks[name] = old | mask
                todo += [(output, mask) for nets in pins[name][2].values() for output in nets]
    return clock, flop_group, masks


def profile(instances, clock, flop_group, masks, own_group=None):
    """Energy per period of each group at its rising edge and half a period later, in pJ, and the energy
    that no group claims. Clock cells switch on both edges, so half of theirs goes to each. With own_group,
    every cell belongs to that group, because a slice's inputs come from registers on its own branch."""
    rise = [0.0] * QUARTERS
    fall = [0.0] * QUARTERS
    spread = 0.0
    for name, watts in instances.items():
        energy = watts * PERIOD_NS * 1e3
        if energy == 0.0:
            continue
        if name in clock:
            group = clock[name] if own_group is None else own_group
            rise[group] += energy / 2
            fall[group] += energy / 2
        elif own_group is not None:
            rise[own_group] += energy
        elif name in flop_group:
            rise[flop_group[name]] += energy
        elif name in masks:
            groups = [group for group in range(QUARTERS) if masks[name] >> group & 1]
            for group in groups:
                rise[group] += energy / len(groups)
        else:
            spread += energy
    return rise, fall, spread


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-report", required=True, help="sign-off folder of the slice's shift power run")
    parser.add_argument("--top-report", required=True, help="sign-off folder of the top's shift power run")
    parser.add_argument("--slice-netlist", default="build/gmtt_slice/6_final.v")
    parser.add_argument("--top-netlist", default="build/gmtt_top/6_final.v")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib",
                                                          "NLDM"))
    parser.add_argument("--summary", help="JSON file for the figures")
    args = parser.parse_args()

    try:
        slice_run = read_report(args.slice_report, "gmtt_slice")
        top_run = read_report(args.top_report, "gmtt_top")
        if slice_run["corner"] != top_run["corner"]:
            raise Unusable(f"the slice's power is at {slice_run['corner']} and the top's at {top_run['corner']}")
        volts = SUPPLY_V.get(slice_run["corner"])
        if volts is None:
            raise Unusable(f"no supply known for corner {slice_run['corner']}")
        liberty = capture_model.read_liberty(args.liberty)

        # Slice: its clock port is the root, and every cell belongs to the slice's own group
        say(f"reading {args.slice_netlist}")
        slice_modules = shift_sim.read_netlist(args.slice_netlist)
        slice_module = slice_modules["gmtt_slice"]
        slice_pins = directions(liberty, slice_module, slice_modules)
        slice_pins["clk port"] = ("port", {}, {"clk": ["clk"]})
        slice_clock, slice_flops, slice_masks = classify(slice_module, slice_pins, {"clk port": 0}, {})
        slice_rise, slice_fall, slice_spread = profile(slice_run["instances"], slice_clock, slice_flops,
                                                       slice_masks, own_group=0)
        slice_cells_pj = slice_rise[0] + slice_fall[0] + slice_spread
        slice_macro_pj = slice_run["figures"].get("macro_power_mw", 0.0) * PERIOD_NS
        say(f"slice: {slice_cells_pj:.1f} pJ a period in its standard cells, {slice_fall[0]:.1f} of it at the falling "
            f"edge, and {slice_macro_pj:.1f} pJ in its SRAMs at their full-access power")

        # Top: the stop gates are the roots, and scan_in bits start data paths in their chains' groups
        say(f"reading {args.top_netlist}")
        top_modules = shift_sim.read_netlist(args.top_netlist)
        top_module = top_modules["gmtt_top"]
        top_pins = directions(liberty, top_module, {**top_modules, **slice_modules})
        roots = {}
        for name in top_pins:
            branch = BRANCH.search(name)
            if branch:
                roots[name] = int(branch.group(1)) % QUARTERS
            elif CORE_OR_RING.search(name):
                roots[name] = 0
        if len(roots) != SLICES + 2:
            raise Unusable(f"found {len(roots)} stop gates in the top, not {SLICES + 2}")
        sources = {}
        for bit in top_module.bits("scan_in"):
            chain = int(re.search(r"\[(\d+)\]", bit).group(1))
            sources[bit] = shift_sim.chain_phase("top", chain)
        top_clock, top_flops, top_masks = classify(top_module, top_pins, roots, sources)
        top_own = {name: watts for name, watts in top_run["instances"].items() if top_pins.get(name, ("",))[0] != "gmtt_slice"}
        top_rise, top_fall, top_spread = profile(top_own, top_clock, top_flops, top_masks)
        top_cells_pj = sum(top_rise) + sum(top_fall) + top_spread
        say(f"top: {top_cells_pj:.1f} pJ a period in its own cells, {1 - top_spread / top_cells_pj:.1%} placed by "
            f"clock or data path")
    except (Unusable, OSError, ValueError, KeyError, capture_model.ModelError, shift_sim.Failure) as problem:
        print(f"CHARGE FAIL: {problem}")
        return 1

    # Group g holds slices g and g + 4. The SRAMs count at the sign-off's full-access power, an estimate, and
    # switch at their slice's edge, so the figures are given with and without them.
    slices_per_group = SLICES // QUARTERS
    background = (top_spread + SLICES * slice_spread) / QUARTERS
    summary = {
        "corner": slice_run["corner"], "supply_v": volts, "period_ns": PERIOD_NS,
        "slice_report": slice_run["path"], "top_report": top_run["path"],
        "slice_cells_pj": slice_cells_pj, "slice_sram_pj": slice_macro_pj, "top_cells_pj": top_cells_pj,
        "background_pc": background / volts,
    }
    for label, sram_pj in (("cells", 0.0), ("with_srams", slice_macro_pj)):
        group_rise = [slices_per_group * (slice_rise[0] + sram_pj) + top_rise[group] for group in range(QUARTERS)]
        group_fall = [slices_per_group * slice_fall[0] + top_fall[group] for group in range(QUARTERS)]

        # Staggered, quarter q holds the rising edge of group q and the falling edge of group q - 2
        staggered = [group_rise[quarter] + group_fall[(quarter - 2) % QUARTERS] + background
                     for quarter in range(QUARTERS)]
        together = [sum(group_rise) + background, background, sum(group_fall) + background, background]
        summary[label] = {
            "group_rise_pc": [value / volts for value in group_rise],
            "group_fall_pc": [value / volts for value in group_fall],
            "quarter_pc": [value / volts for value in staggered],
            "peak_staggered_pc": max(staggered) / volts,
            "peak_together_pc": max(together) / volts,
            "period_pc": sum(staggered) / volts,
        }
        print(f"{label.replace('_', ' ')}:")
        print(f"  {'group':>5} {'rising edge pC':>15} {'falling edge pC':>16} {'quarter pC':>11}")
        for group in range(QUARTERS):
            print(f"  {group:>5} {group_rise[group] / volts:>15.2f} {group_fall[group] / volts:>16.2f} "
                  f"{staggered[group] / volts:>11.2f}")
        print(f"  peak quarter {max(staggered) / volts:.2f} pC staggered, {max(together) / volts:.2f} pC with every "
              f"chain on one edge; {sum(staggered) / volts:.2f} pC a period")
    print(f"background in every quarter {background / volts:.2f} pC, at {volts} V")

    if not all(math.isfinite(value) for entry in ("cells", "with_srams") for value in summary[entry]["quarter_pc"]):
        print("CHARGE FAIL: a figure is not finite")
        return 1
    if args.summary:
        with open(args.summary, "w") as handle:
            json.dump(summary, handle, indent=2)
    cells = summary["cells"]
    print(f"CHARGE DONE: standard cells peak at {cells['peak_staggered_pc']:.2f} pC in a quarter staggered against "
          f"{cells['peak_together_pc']:.2f} pC on one edge, "
          f"{cells['peak_together_pc'] / cells['peak_staggered_pc']:.2f} times")
    return 0


if __name__ == "__main__":
    sys.exit(main())
