#!/usr/bin/env python3
"""The idle power check passes good sign-off reports and fails each broken or over-limit set."""
import copy
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "idle_power.py")
CASES = os.path.join(ROOT, "tests", "cases", "idle_power_faults.json")
WORK = os.path.join(ROOT, "build", "idle", "test_cases")
SLICE_MW = 68.30
IDLE_WINDOW = (6045.5, 7045.5)
RUN_NS = 7045.5


def report(top, total_mw, macro_mw, window=None, blocks=()):
    notes = ["activity comes from a run without cell delays, so glitch power is left out"]
    if window:
        notes.append(f"activity is counted from {window[0]:g} to {window[1]:g} ns of the run's {RUN_NS:g}")
    notes += [f"each {name} counts with the {milliwatts:.4g} mW of its own run" for name, milliwatts in blocks]
    length = window[1] - window[0] if window else RUN_NS
    figures = {"power_mw": total_mw, "macro_power_mw": macro_mw, "workload_ns": length}
    bench = {} if window else {"bench_idle_start_ns": IDLE_WINDOW[0], "bench_idle_end_ns": IDLE_WINDOW[1]}
    return {
        "version": "1.6d", "name": top, "top": top, "verdict": "PARTIAL" if window else "OPEN", "release": False, "not_run": [],
        "figures": bench | figures,
        "checks": {
            "power": {"status": "pass", "seconds": 1.0, "notes": notes,
                      "items": [{"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 1000 pins"},
                                {"name": "total", "status": "pass", "text": f"{total_mw:.4g} mW on the run test=workload, mode func, corner TT"},
                                {"name": "period/clk", "status": "pass", "text": "the workload test=workload runs clk at 1 ns"}],
                      "figures": {name: {"value": value, "recorded": False, "scale": None} for name, value in figures.items()}},
        },
        "inputs": {},
    }


def good_set():
    return {
        "slice_idle": report("gmtt_slice", 51.2, 48.7, IDLE_WINDOW),
        "slice_load": report("gmtt_slice", SLICE_MW, 48.72),
        "top_idle": report("gmtt_top", 549.2, 8 * SLICE_MW, IDLE_WINDOW, [("gmtt_slice", SLICE_MW)]),
        "top_load": report("gmtt_top", 566.0, 8 * SLICE_MW, None, [("gmtt_slice", SLICE_MW)]),
    }


def walk(target, path):
    keys = path.split(".")
    for key in keys[:-1]:
        target = target[int(key)] if isinstance(target, list) else target[key]
    last = keys[-1]
    return target, int(last) if isinstance(target, list) else last


def write_case(folder, case):
    reports = good_set()
    edited = reports.get(case.get("report"))
    for path in case.get("delete", []):
        target, key = walk(edited, path)
        del target[key]
    for path, value in case.get("set", {}).items():
        target, key = walk(edited, path)
        target[key] = copy.deepcopy(value)
    for name, content in reports.items():
        os.makedirs(os.path.join(folder, name), exist_ok=True)
        if case.get("missing") and name == case["report"]:
            continue
        with open(os.path.join(folder, name, "report.json"), "w") as stream:
            json.dump(content, stream, indent=1)


def main():
    with open(CASES) as stream:
        cases = json.load(stream)
    shutil.rmtree(WORK, ignore_errors=True)
    passed = failed = 0
    for index, case in enumerate(cases):
        folder = os.path.join(WORK, f"case{index:02d}")
        write_case(folder, case)
        command = [sys.executable, SCRIPT, "--summary", os.path.join(folder, "summary.json")]
        for name in ("slice_idle", "slice_load", "top_idle", "top_load"):
            command += ["--" + name.replace("_", "-"), os.path.join(folder, name)]
        result = subprocess.run(command, capture_output=True, text=True)
        lines = result.stdout.splitlines()
        last = lines[-1] if lines else ""
        verdict_ok = last.startswith("IDLE POWER PASS" if case["expect"] == 0 else "IDLE POWER FAIL")
        if result.returncode == case["expect"] and verdict_ok and case["text"] in result.stdout:
            print(f"pass {case['name']}: exit {result.returncode}, {last}")
            passed += 1
        else:
            print(f"FAIL {case['name']}: exit {result.returncode} (expected {case['expect']}), no '{case['text']}' in the output; "
                  f"last line: {last}")
            print(result.stdout + result.stderr)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    print(f"TEST IDLE POWER {'PASS' if not failed else 'FAIL'}: {passed} of {len(cases)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
