#!/usr/bin/env python3
"""The IR sum passes good sign-off reports and fails each broken or over-limit pair."""
import copy
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "ir_sum.py")
WORK = os.path.join(ROOT, "build", "ir", "test_cases")
SLICE_MW = 61.37


def drop_item(net, pct, limit, supply_v=0.7):
    millivolts = pct / 100 * supply_v * 1e3
    return {"name": f"drop/{net}", "status": "pass" if pct <= limit else "fail",
            "text": f"{pct:.5g} % (at most {limit:.5g}), {millivolts:.3g} mV at u_cell_{net} (12.5, 40.2)"}


def report(top, drops, limit, total_mw, blocks=()):
    items = [drop_item(net, pct, limit) for net, pct in drops.items()]
    worst = max(drops.values())
    power_notes = [f"each {name} counts with the {milliwatts:.4g} mW of its own run" for name, milliwatts in blocks]
    power_notes.append("the power of fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates")
    return {
        "version": "1.6d", "name": top, "top": top, "verdict": "FAIL", "release": False, "not_run": [],
        "figures": {"power_mw": total_mw, "ir_drop_pct": worst},
        "checks": {
            "power": {"status": "pass", "seconds": 1.0, "notes": power_notes,
                      "items": [{"name": "annotated", "status": "pass", "text": "99.1 % (at least 95) of 1000 pins"},
                                {"name": "total", "status": "pass", "text": f"{total_mw:.4g} mW on the run test=workload, mode func, corner TT"},
                                {"name": "period/clk", "status": "pass", "text": "the workload test=workload runs clk at 1 ns"}],
                      "figures": {"power_mw": {"value": total_mw, "recorded": True, "scale": None}}},
            "ir": {"status": "pass" if worst <= limit else "fail", "seconds": 1.0, "items": items,
                   "figures": {"ir_drop_pct": {"value": worst, "recorded": False, "scale": None},
                               "ir_drop_mv": {"value": worst * 7, "recorded": False, "scale": None}},
                   "notes": ["static, with ideal supplies: VDD over its 40 pin shapes on M6; VSS over its 40 pin shapes on M6"]},
        },
        "inputs": {},
    }


def good_pair():
    slice_report = report("gmtt_slice", {"VDD": 0.45, "VSS": 0.38}, 0.6, SLICE_MW)
    top_report = report("gmtt_top", {"VDD": 1.42, "VSS": 1.21}, 1.8, 702.4, [("gmtt_slice", SLICE_MW)])
    return slice_report, top_report


def over_limit(slice_report, top_report):
    slice_report["checks"]["ir"]["items"][0] = drop_item("VDD", 0.7, 0.6)
    slice_report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 0.7
    top_report["checks"]["ir"]["items"][0] = drop_item("VDD", 1.75, 1.8)
    top_report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 1.75


def at_shares(slice_report, top_report):
    slice_report["checks"]["ir"]["items"] = [drop_item("VDD", 0.6, 0.6), drop_item("VSS", 0.6, 0.6)]
    slice_report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 0.6
    top_report["checks"]["ir"]["items"] = [drop_item("VDD", 1.8, 1.8), drop_item("VSS", 1.8, 1.8)]
    top_report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 1.8


def no_value(slice_report, top_report):
    slice_report["checks"]["ir"]["items"][1] = {"name": "drop/VSS", "status": "error", "text": "no value was measured (got None)"}


def ir_cannot_run(slice_report, top_report):
    top_report["checks"]["ir"] = {"status": "error", "seconds": 0.1, "figures": {}, "notes": [],
                                  "items": [{"name": "run", "status": "error", "text": "the workload's power is not known"}]}


def other_run(slice_report, top_report):
    total = slice_report["checks"]["power"]["items"][1]
    total["text"] = total["text"].replace("test=workload", "test=random")


def shift_run(slice_report, top_report):
    for report_ in (slice_report, top_report):
        total = report_["checks"]["power"]["items"][1]
        total["text"] = total["text"].replace("test=workload", "+test=shift_power").replace("mode func", "mode shift")


def shift_by_config(slice_report, top_report):
    shift_run(slice_report, top_report)
    notes = top_report["checks"]["power"]["notes"]
    notes[0] = "the power of gmtt_slice is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates"


def other_corner(slice_report, top_report):
    total = top_report["checks"]["power"]["items"][1]
    total["text"] = total["text"].replace("corner TT", "corner FF")


def slice_power_differs(slice_report, top_report):
    top_report["checks"]["power"]["notes"][0] = "each gmtt_slice counts with the 48.2 mW of its own run"


def strip_block_note(slice_report, top_report):
    top_report["checks"]["power"]["notes"] = top_report["checks"]["power"]["notes"][1:]


def figure_differs(slice_report, top_report):
    top_report["checks"]["ir"]["figures"]["ir_drop_pct"]["value"] = 1.9


def garbled_text(slice_report, top_report):
    top_report["checks"]["ir"]["items"][0]["text"] = "1.42 percent, worst near the spine"


def drop_key(*keys):
    def edit(slice_report, top_report):
        target = {"slice": slice_report, "top": top_report}[keys[0]]
        for key in keys[1:-1]:
            target = target[key]
        del target[keys[-1]]
    return edit


def remove_item(level, check, name):
    def edit(slice_report, top_report):
        target = {"slice": slice_report, "top": top_report}[level]["checks"][check]
        target["items"] = [entry for entry in target["items"] if entry["name"] != name]
    return edit


# name, edit, expected exit status, text the output must hold
CASES = [
    ("good reports", None, 0, "IR SUM PASS"),
    ("both levels at their own shares", at_shares, 0, "IR SUM PASS: worst rail VDD at 3%"),
    ("slice report missing", "no slice", 1, "report.json is missing"),
    ("top report missing", "no top", 1, "report.json is missing"),
    ("report not JSON", "garbled slice", 1, "can't be read"),
    ("ir section missing", drop_key("top", "checks", "ir"), 1, "the ir check is missing"),
    ("power section missing", drop_key("slice", "checks", "power"), 1, "the power check is missing"),
    ("VSS drop missing", remove_item("slice", "ir", "drop/VSS"), 1, "has no item drop/VSS"),
    ("ir_drop_pct missing", drop_key("slice", "checks", "ir", "figures", "ir_drop_pct"), 1, "figure ir_drop_pct is missing"),
    ("power_mw missing", drop_key("top", "checks", "power", "figures", "power_mw"), 1, "figure power_mw is missing"),
    ("drop text unparsed", garbled_text, 1, "drop of VDD can't be read"),
    ("drop not measured", no_value, 1, "drop of VSS can't be read"),
    ("ir check could not run", ir_cannot_run, 1, "ir check could not measure"),
    ("items and figure disagree", figure_differs, 1, "disagree"),
    ("power from another run", other_run, 1, "not on the run test=workload"),
    ("workload reports read as shift", "shift", 1, "not on the run +test=shift_power"),
    ("shift reports", shift_run, 0, "IR SUM PASS"),
    ("slice power from the top's configuration", shift_by_config, 0, "as the configuration"),
    ("configured slice power differs", shift_by_config, 1, "but the slice's report gives"),
    ("configured slice power not given", shift_by_config, 1, "no --top-config states it"),
    ("levels at different corners", other_corner, 1, "not of one supply"),
    ("slice power note missing", strip_block_note, 1, "does not say that each gmtt_slice"),
    ("slice power at top differs", slice_power_differs, 1, "but the slice's report gives"),
    ("sum over 3%", over_limit, 1, "IR SUM FAIL: worst rail VDD at 3.062%"),
]


def write_case(folder, edit):
    slice_report, top_report = good_pair()
    if callable(edit):
        edit(slice_report, top_report)
    for level, content in (("slice", slice_report), ("top", top_report)):
        os.makedirs(os.path.join(folder, level), exist_ok=True)
        if edit == f"no {level}":
            continue
        with open(os.path.join(folder, level, "report.json"), "w") as stream:
            if edit == f"garbled {level}":
                stream.write(json.dumps(content)[:-40])
            else:
                json.dump(copy.deepcopy(content), stream, indent=1)


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    passed = failed = 0
    for index, (name, edit, expected, text) in enumerate(CASES):
        folder = os.path.join(WORK, f"case{index:02d}")
        write_case(folder, edit)
        run = ["--run", "+test=shift_power"] if edit in ("shift", shift_run, shift_by_config) else []
        if edit is shift_by_config and "not given" not in name:
            config = os.path.join(folder, "top.toml")
            milliwatts = SLICE_MW if name.startswith("slice power") else SLICE_MW * 1.1
            with open(config, "w") as stream:
                stream.write(f"[power]\nmacro_mw = {{ gmtt_slice = {milliwatts} }}\n")
            run += ["--top-config", config]
        result = subprocess.run([sys.executable, SCRIPT, "--slice", os.path.join(folder, "slice"), "--top", os.path.join(folder, "top"),
                                 "--summary", os.path.join(folder, "summary.json")] + run, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        last = lines[-1] if lines else ""
        verdict_ok = last.startswith("IR SUM PASS" if expected == 0 else "IR SUM FAIL")
        if result.returncode == expected and verdict_ok and text in result.stdout:
            print(f"pass {name}: exit {result.returncode}, {last}")
            passed += 1
        else:
            print(f"FAIL {name}: exit {result.returncode} (expected {expected}), no '{text}' in the output; last line: {last}")
            print(result.stdout + result.stderr)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    print(f"TEST IR SUM {'PASS' if not failed else 'FAIL'}: {passed} of {len(CASES)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
