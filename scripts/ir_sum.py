#!/usr/bin/env python3
"""Static IR drop of slice and top added up at 1.25 times the power of one run: the workload, or shift with every chain
toggling."""
import argparse
import json
import math
import os
import re
import sys
import tomllib

# Specification's target
POWER_SCALE = 1.25
LIMIT_PCT = 3.0
WORKLOAD_RUN = "test=workload"
# The shift configurations name their run with the simulator's plus sign, as the power check repeats it
SHIFT_RUN = "+test=shift_power"
RAILS = ("VDD", "VSS")
SLICE_TOP = "gmtt_slice"
TOP_TOP = "gmtt_top"

# Texts of the sign-off's report items
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DROP_TEXT = re.compile(rf"^(?P<pct>{NUMBER}) % \(at most {NUMBER}\), (?P<mv>{NUMBER}) mV at (?P<where>.+)$")
TOTAL_TEXT = re.compile(rf"^(?P<mw>{NUMBER}) mW on the run (?P<run>.+), mode (?P<mode>\S+), corner (?P<corner>\S+)$")
BLOCK_NOTE = re.compile(rf"^each (?P<block>\S+) counts with the (?P<mw>{NUMBER}) mW of its own run$")

# Item texts carry five significant digits, and the texts of power four
FIGURE_TOLERANCE = 1e-4
POWER_TOLERANCE = 1e-3


class Unusable(Exception):
    pass


def close(first, second, tolerance):
    return math.isclose(first, second, rel_tol=tolerance, abs_tol=1e-12)


def number(text, what):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise Unusable(f"{what} is not a number: {text!r}")
    if not math.isfinite(value):
        raise Unusable(f"{what} is not finite: {text!r}")
    return value


def section(report, check, path):
    checks = report.get("checks")
    if not isinstance(checks, dict):
        raise Unusable(f"{path} has no checks")
    if check not in checks:
        ran = "was not run" if check in (report.get("not_run") or []) else "is missing"
        raise Unusable(f"{path}: the {check} check {ran}")
    result = checks[check]
    if not isinstance(result, dict) or not isinstance(result.get("items"), list):
        raise Unusable(f"{path}: the {check} check has no items")
    return result


def figure(result, name, path):
    entry = (result.get("figures") or {}).get(name)
    if not isinstance(entry, dict) or "value" not in entry:
        raise Unusable(f"{path}: the figure {name} is missing")
    return number(entry["value"], f"{path}: the figure {name}")


def item(result, name, check, path):
    found = [entry for entry in result["items"] if isinstance(entry, dict) and entry.get("name") == name]
    if not found:
        raise Unusable(f"{path}: the {check} check has no item {name}")
    return found[0]


def read_level(location, expected_top, expected_run):
    path = location if location.endswith(".json") else os.path.join(location, "report.json")
    if not os.path.isfile(path):
        raise Unusable(f"{path} is missing")
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unusable(f"{path} can't be read: {error}")
    if not isinstance(report, dict):
        raise Unusable(f"{path} is not a sign-off report")
    if report.get("top") != expected_top:
        raise Unusable(f"{path} is the report of {report.get('top')!r}, not of {expected_top}")
    if report.get("early"):
        raise Unusable(f"{path} is an early run, which has no power or IR drop")
    level = {"path": path, "verdict": report.get("verdict"), "notes": [], "rails": {}}

    # Power that the IR check drew its currents from
    power = section(report, "power", path)
    if power.get("status") != "pass":
        raise Unusable(f"{path}: the power check's status is {power.get('status')!r}, so the run's power is not known")
    total = item(power, "total", "power", path)
    match = TOTAL_TEXT.match(str(total.get("text", "")))
    if total.get("status") != "pass" or not match:
        raise Unusable(f"{path}: the power check's total can't be read: {total.get('text')!r}")
    level["power_mw"] = figure(power, "power_mw", path)
    level["run"], level["mode"], level["corner"] = match["run"], match["mode"], match["corner"]
    if not close(number(match["mw"], "the total power"), level["power_mw"], POWER_TOLERANCE):
        raise Unusable(f"{path}: the power check's total ({match['mw']} mW) and power_mw ({level['power_mw']:.5g}) disagree")
    if level["run"] != expected_run:
        raise Unusable(f"{path}: power was taken on the run {level['run']}, not on the run {expected_run}")
    level["blocks"] = {}
    for note in power.get("notes") or []:
        if found := BLOCK_NOTE.match(str(note)):
            level["blocks"][found["block"]] = number(found["mw"], f"{path}: the power of {found['block']}")
        elif "estimate" in str(note):
            level["notes"].append(str(note))

    # Worst static drop of each rail, at that power
    ir = section(report, "ir", path)
    level["ir_status"] = ir.get("status")
    if ir.get("status") in ("error", "n/a"):
        broken = [entry.get("text") for entry in ir["items"] if isinstance(entry, dict) and entry.get("status") == "error"]
        raise Unusable(f"{path}: the ir check could not measure" + (f" ({broken[0]})" if broken else ""))
    for rail in RAILS:
        entry = item(ir, f"drop/{rail}", "ir", path)
        found = DROP_TEXT.match(str(entry.get("text", "")))
        if entry.get("status") == "error" or not found:
            raise Unusable(f"{path}: the drop of {rail} can't be read: {entry.get('text')!r}")
        level["rails"][rail] = {"pct": number(found["pct"], f"{path}: drop/{rail}"), "mv": number(found["mv"], f"{path}: drop/{rail}"),
                                "where": found["where"], "status": entry.get("status")}

    # Tie the rails to the check's own figure
    drops = [DROP_TEXT.match(str(entry.get("text", ""))) for entry in ir["items"]
             if isinstance(entry, dict) and str(entry.get("name", "")).startswith("drop/")]
    if not all(drops):
        raise Unusable(f"{path}: an item of the ir check can't be read")
    worst = figure(ir, "ir_drop_pct", path)
    if not close(max(float(drop["pct"]) for drop in drops), worst, FIGURE_TOLERANCE):
        raise Unusable(f"{path}: the drops of the nets and ir_drop_pct ({worst:.5g}) disagree")
    level["notes"] += [str(note) for note in ir.get("notes") or []]
    return level


def configured_slice_mw(path):
    """Each slice's power as a top configuration's [power] macro_mw states it, or None."""
    try:
        with open(path, "rb") as stream:
            config = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unusable(f"{path} can't be read: {error}")
    value = ((config.get("power") or {}).get("macro_mw") or {}).get(SLICE_TOP)
    return None if value is None else number(value, f"{path}: power.macro_mw.{SLICE_TOP}")


def check_basis(slice_level, top_level, config_path=None):
    if (slice_level["mode"], slice_level["corner"]) != (top_level["mode"], top_level["corner"]):
        raise Unusable(f"the slice was measured in mode {slice_level['mode']} at {slice_level['corner']} and the top in mode "
                       f"{top_level['mode']} at {top_level['corner']}, so their drops are not of one supply and workload")
    if SLICE_TOP in top_level["blocks"]:
        counted = top_level["blocks"][SLICE_TOP]
    else:
        # A configuration that sets the slice's power by macro_mw, as the shift one does, makes the report say only that
        # the slice counts with what macro_mw states. Its figure is then read from the configuration itself.
        stated = any(note.startswith(f"the power of {SLICE_TOP} is only what Liberty and power.macro_mw state")
                     for note in top_level["notes"])
        counted = configured_slice_mw(config_path) if stated and config_path else None
        if counted is None:
            raise Unusable(f"the top's power check does not say that each {SLICE_TOP} counts with its own run's power"
                           + (", and no --top-config states it" if stated else ""))
        print(f"top: each {SLICE_TOP} counts with {counted:.4g} mW, as the configuration {config_path} states")
    if not close(counted, slice_level["power_mw"], POWER_TOLERANCE):
        raise Unusable(f"the top counts each {SLICE_TOP} at {counted:.4g} mW, but the slice's report gives {slice_level['power_mw']:.5g} mW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice", default="build/signoff/gmtt_slice", help="sign-off folder or report.json of the slice")
    parser.add_argument("--top", default="build/signoff/gmtt_top", help="sign-off folder or report.json of the top")
    parser.add_argument("--run", default=WORKLOAD_RUN, choices=(WORKLOAD_RUN, SHIFT_RUN),
                        help="the run whose power both reports must have taken")
    parser.add_argument("--top-config", help="the top's sign-off configuration, read where it sets each slice's power itself")
    parser.add_argument("--summary", help="JSON file for the figures")
    arguments = parser.parse_args()

    levels, problems = {}, []
    for name, location, expected in (("slice", arguments.slice, SLICE_TOP), ("top", arguments.top, TOP_TOP)):
        print(f"reading {name}: {location}")
        try:
            levels[name] = read_level(location, expected, arguments.run)
        except Unusable as error:
            problems.append(str(error))
            print(f"FAIL {error}")
    if not problems:
        try:
            check_basis(levels["slice"], levels["top"], arguments.top_config)
        except Unusable as error:
            problems.append(str(error))
            print(f"FAIL {error}")

    # Power basis
    for name, level in levels.items():
        print(f"{name}: {level['power_mw']:.5g} mW on the run {level['run']}, mode {level['mode']}, corner {level['corner']}, "
              f"sign-off verdict {level['verdict']}")
        for block, milliwatts in level["blocks"].items():
            print(f"{name}: each {block} counts with {milliwatts:.4g} mW of its own run")
        for note in level["notes"]:
            print(f"{name}: note: {note}")

    # Drops scaled and added
    summary = {"power_scale": POWER_SCALE, "limit_pct": LIMIT_PCT, "run": arguments.run, "levels": levels, "rails": {}}
    if not problems:
        print(f"{'level':<6} {'rail':<4} {'run %':>10} {'mV':>8} {'x1.25 %':>8} {'x1.25 mV':>9}  sign-off  worst at")
        for rail in RAILS:
            for name in ("slice", "top"):
                drop = levels[name]["rails"][rail]
                print(f"{name:<6} {rail:<4} {drop['pct']:>10.4g} {drop['mv']:>8.3g} {POWER_SCALE * drop['pct']:>8.4g} "
                      f"{POWER_SCALE * drop['mv']:>9.3g}  {drop['status']:<8}  {drop['where']}")
            pct = POWER_SCALE * sum(levels[name]["rails"][rail]["pct"] for name in ("slice", "top"))
            millivolts = POWER_SCALE * sum(levels[name]["rails"][rail]["mv"] for name in ("slice", "top"))
            # Compare with a small margin because both drops come rounded to five digits.
            verdict = "PASS" if pct <= LIMIT_PCT * (1 + 1e-9) else "FAIL"
            summary["rails"][rail] = {"pct": pct, "mv": millivolts, "verdict": verdict}
            print(f"{'sum':<6} {rail:<4} {'':>10} {'':>8} {pct:>8.4g} {millivolts:>9.3g}  {verdict} against {LIMIT_PCT:g}%")

    if problems:
        verdict = f"IR SUM FAIL: {len(problems)} input problem(s), no sum formed"
    else:
        rail = max(RAILS, key=lambda name: summary["rails"][name]["pct"])
        pct = summary["rails"][rail]["pct"]
        failed = any(entry["verdict"] == "FAIL" for entry in summary["rails"].values())
        verdict = (f"IR SUM {'FAIL' if failed else 'PASS'}: worst rail {rail} at {pct:.4g}% of the supply, slice and top at "
                   f"{POWER_SCALE:g} times the power of {arguments.run} (limit {LIMIT_PCT:g}%)")
        problems += [f"{name} at {entry['pct']:.4g}%" for name, entry in summary["rails"].items() if entry["verdict"] == "FAIL"]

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
