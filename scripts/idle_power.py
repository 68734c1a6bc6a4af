#!/usr/bin/env python3
"""Idle standard-cell power of slice, top and block against 15% of full load."""
import argparse
import json
import math
import os
import re
import sys

# Specification's target
LIMIT_FRACTION = 0.15
SLICES = 8
WORKLOAD_RUN = "test=workload"
SLICE_TOP = "gmtt_slice"
TOP_TOP = "gmtt_top"

# Texts of the sign-off's power items
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
TOTAL_TEXT = re.compile(rf"^(?P<mw>{NUMBER}) mW on the run (?P<run>.+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")
BLOCK_NOTE = re.compile(rf"^each (?P<block>\S+) counts with the (?P<mw>{NUMBER}) mW of its own run$")
WINDOW_NOTE = re.compile(rf"^activity is counted from (?P<start>{NUMBER}) to (?P<end>{NUMBER}) ns of the run's (?P<run_ns>{NUMBER})$")

# The total's text carries four significant digits
POWER_TOLERANCE = 1e-3


class Unusable(Exception):
    pass


def close(first, second, tolerance):
    return math.isclose(first, second, rel_tol=tolerance, abs_tol=1e-12)


def number(value, what):
    try:
        result = float(value)
    except (TypeError, ValueError):
        raise Unusable(f"{what} is not a number: {value!r}")
    if not math.isfinite(result):
        raise Unusable(f"{what} is not finite: {value!r}")
    return result


def power_figure(power, name, path):
    entry = (power.get("figures") or {}).get(name)
    if not isinstance(entry, dict) or "value" not in entry:
        raise Unusable(f"{path}: the figure {name} is missing")
    return number(entry["value"], f"{path}: the figure {name}")


def read_power(location, expected_top, label):
    path = location if location.endswith(".json") else os.path.join(location, "report.json")
    if not os.path.isfile(path):
        raise Unusable(f"{label}: {path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unusable(f"{label}: {path} can't be read: {error}")
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unusable(f"{label}: {path} is not a sign-off report")
    if report.get("top") != expected_top:
        raise Unusable(f"{label}: {path} is the report of {report.get('top')!r}, not of {expected_top}")

    # Power check and its total
    power = report["checks"].get("power")
    if not isinstance(power, dict):
        ran = "was not run" if "power" in (report.get("not_run") or []) else "is missing"
        raise Unusable(f"{label}: {path}: the power check {ran}")
    if power.get("status") != "pass":
        raise Unusable(f"{label}: {path}: the power check's status is {power.get('status')!r}")
    totals = [entry for entry in power.get("items") or [] if isinstance(entry, dict) and entry.get("name") == "total"]
    match = TOTAL_TEXT.match(str(totals[0].get("text", ""))) if totals else None
    if not match:
        raise Unusable(f"{label}: {path}: the power check's total can't be read")
    level = {"path": path, "run": match["run"], "mode": match["mode"], "corner": match["corner"],
             "power_mw": power_figure(power, "power_mw", path), "macro_mw": power_figure(power, "macro_power_mw", path),
             "window_ns": power_figure(power, "workload_ns", path), "blocks": {}, "window": None}
    if not close(number(match["mw"], f"{path}: the total"), level["power_mw"], POWER_TOLERANCE):
        raise Unusable(f"{label}: {path}: the total ({match['mw']} mW) and power_mw ({level['power_mw']:.5g}) disagree")
    if level["run"] != WORKLOAD_RUN:
        raise Unusable(f"{label}: {path}: power was taken on the run {level['run']}, not on {WORKLOAD_RUN}")
    for note in power.get("notes") or []:
        if found := BLOCK_NOTE.match(str(note)):
            level["blocks"][found["block"]] = number(found["mw"], f"{path}: the power of {found['block']}")
        elif found := WINDOW_NOTE.match(str(note)):
            level["window"] = (number(found["start"], f"{path}: the window"), number(found["end"], f"{path}: the window"))
    level["cells_mw"] = level["power_mw"] - level["macro_mw"]
    if level["cells_mw"] < 0:
        raise Unusable(f"{label}: {path}: macro power {level['macro_mw']:.5g} mW exceeds the total {level['power_mw']:.5g} mW")
    level["figures"] = report.get("figures") or {}
    return level


def check_pair(name, idle, load):
    if (idle["mode"], idle["corner"]) != (load["mode"], load["corner"]):
        raise Unusable(f"{name}: idle is in mode {idle['mode']} at {idle['corner']} and full load in mode {load['mode']} "
                       f"at {load['corner']}")

    # Idle power must come from a window of the run
    if idle["window"] is None:
        raise Unusable(f"{name}: the idle report's activity is not counted over a window, so it covers the whole run")
    start, end = idle["window"]
    if not close(end - start, idle["window_ns"], POWER_TOLERANCE):
        raise Unusable(f"{name}: the idle window {start:g} to {end:g} ns and workload_ns {idle['window_ns']:.6g} disagree")
    if load["window"] == idle["window"]:
        raise Unusable(f"{name}: the full-load report covers the idle window {start:g} to {end:g} ns")

    # Compare with the bench's own idle window where the full-load report has it
    bench = [load["figures"].get(f"bench_idle_{edge}_ns") for edge in ("start", "end")]
    if None in bench:
        print(f"{name}: note: the full-load report gives no bench idle window to compare with {start:g} to {end:g} ns")
    elif not all(close(number(value, "the bench's idle window"), edge, POWER_TOLERANCE) for value, edge in zip(bench, (start, end))):
        raise Unusable(f"{name}: idle power covers {start:g} to {end:g} ns, but the bench's idle window is {bench[0]} to {bench[1]} ns")


def slice_count(top):
    if SLICE_TOP not in top["blocks"]:
        raise Unusable(f"{top['path']}: the power check does not say what each {SLICE_TOP} counts with")
    count = top["macro_mw"] / top["blocks"][SLICE_TOP]
    if not close(count, SLICES, POWER_TOLERANCE):
        raise Unusable(f"{top['path']}: macro power {top['macro_mw']:.5g} mW is {count:.4g} slices, not {SLICES}")
    return SLICES


def row(name, idle_mw, load_mw):
    limit = LIMIT_FRACTION * load_mw
    verdict = "PASS" if idle_mw <= limit else "FAIL"
    share = 100 * idle_mw / load_mw if load_mw > 0 else math.inf
    print(f"{name:<24} {idle_mw:>9.4g} {load_mw:>11.4g} {limit:>9.4g} {share:>8.1f}%  {verdict}")
    return {"idle_mw": idle_mw, "load_mw": load_mw, "limit_mw": limit, "idle_pct": share, "verdict": verdict}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-idle", required=True, help="sign-off folder or report.json of the slice's idle window")
    parser.add_argument("--slice-load", required=True, help="sign-off folder or report.json of the slice's workload")
    parser.add_argument("--top-idle", required=True, help="sign-off folder or report.json of the top's idle window")
    parser.add_argument("--top-load", required=True, help="sign-off folder or report.json of the top's workload")
    parser.add_argument("--summary", help="JSON file for the figures")
    arguments = parser.parse_args()

    # Read the four reports
    reports, problems = {}, []
    for key, location, top in (("slice idle", arguments.slice_idle, SLICE_TOP), ("slice load", arguments.slice_load, SLICE_TOP),
                               ("top idle", arguments.top_idle, TOP_TOP), ("top load", arguments.top_load, TOP_TOP)):
        print(f"reading {key}: {location}")
        try:
            reports[key] = read_power(location, top, key)
            level = reports[key]
            span = "the whole run" if level["window"] is None else f"{level['window'][0]:g} to {level['window'][1]:g} ns"
            print(f"{key}: {level['power_mw']:.5g} mW, macros {level['macro_mw']:.5g} mW, standard cells {level['cells_mw']:.4g} mW "
                  f"over {span} of {level['run']}, mode {level['mode']}, corner {level['corner']}")
        except Unusable as error:
            problems.append(str(error))
            print(f"FAIL {error}")

    # Match each level's pair
    levels = {}
    for name in ("slice", "top"):
        idle, load = reports.get(f"{name} idle"), reports.get(f"{name} load")
        if idle and load:
            try:
                check_pair(name, idle, load)
                levels[name] = (idle["cells_mw"], load["cells_mw"])
            except Unusable as error:
                problems.append(str(error))
                print(f"FAIL {error}")
    counts = []
    for key in ("top idle", "top load"):
        if key in reports:
            try:
                counts.append(slice_count(reports[key]))
            except Unusable as error:
                problems.append(str(error))
                print(f"FAIL {error}")
    count = SLICES if counts == [SLICES, SLICES] else None

    # Standard-cell power against the limit
    summary = {"limit_fraction": LIMIT_FRACTION, "workload_run": WORKLOAD_RUN, "rows": {},
               "reports": {key: {field: value for field, value in level.items() if field != "figures"} for key, level in reports.items()}}
    print(f"{'standard cells':<24} {'idle mW':>9} {'full mW':>11} {'limit mW':>9} {'idle':>9}  verdict")
    if "slice" in levels:
        summary["rows"]["slice"] = row("gmtt_slice", *levels["slice"])
    if "top" in levels:
        summary["rows"]["top"] = row("gmtt_top, own cells", *levels["top"])
    if "slice" in levels and "top" in levels and count:
        idle = levels["top"][0] + count * levels["slice"][0]
        load = levels["top"][1] + count * levels["slice"][1]
        summary["rows"]["block"] = row(f"block, top + {count} slices", idle, load)

    # Verdict
    over = [name for name, entry in summary["rows"].items() if entry["verdict"] == "FAIL"]
    unusable = len(problems)
    problems += [f"{name} idle at {summary['rows'][name]['idle_pct']:.1f}% of full load" for name in over]
    missing = sorted({"slice", "top", "block"} - set(summary["rows"]))
    if over:
        verdict = f"IDLE POWER FAIL: {', '.join(over)} over {100 * LIMIT_FRACTION:g}% of full load"
        if unusable:
            verdict += f", and {unusable} input problem(s)"
    elif unusable:
        verdict = f"IDLE POWER FAIL: {unusable} input problem(s)" + (f", no figure for {', '.join(missing)}" if missing else "")
    else:
        block = summary["rows"]["block"]
        verdict = (f"IDLE POWER PASS: block idle at {block['idle_pct']:.1f}% of full load, {block['idle_mw']:.4g} of "
                   f"{block['load_mw']:.4g} mW (limit {100 * LIMIT_FRACTION:g}%)")

    if arguments.summary:
        summary |= {"verdict": verdict, "problems": problems}
        os.makedirs(os.path.dirname(arguments.summary) or ".", exist_ok=True)
        with open(arguments.summary, "w") as stream:
            json.dump(summary, stream, indent=1)
        print(f"wrote {arguments.summary}")
    print(verdict)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
