#!/usr/bin/env python3
"""The shift charge script refuses power reports that are not of the shift window."""
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "shift_charge.py")
WORK = os.path.join(ROOT, "build", "shift_power", "test_cases")
WINDOW_NOTE = "activity is counted from 38857.1 to 40857.1 ns of the run's 41688.3"


def report(top, mode="shift", notes=(WINDOW_NOTE,), status="pass"):
    return {
        "top": top, "verdict": "PARTIAL",
        "checks": {"power": {
            "status": status, "notes": list(notes),
            "items": [{"name": "total", "status": "pass", "text": f"58.07 mW on the run +test=shift_power, mode {mode}, corner TT"}],
            "figures": {"power_mw": {"value": 58.07}, "macro_power_mw": {"value": 40.1}}}},
    }


def write(folder, content, instances=True):
    os.makedirs(os.path.join(folder, "power"), exist_ok=True)
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(content, handle)
    if instances:
        with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
            handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")


# name, slice report, top report, whether the slice has its instance table, text the output must show
CASES = [
    ("slice taken in func", report("gmtt_slice", mode="func"), report("gmtt_top"), True, "not in shift"),
    ("top over the whole run", report("gmtt_slice"), report("gmtt_top", notes=()), True, "not counted over the shift window"),
    ("reports swapped", report("gmtt_top"), report("gmtt_slice"), True, "not of gmtt_slice"),
    ("power check failed", report("gmtt_slice", status="fail"), report("gmtt_top"), True, "did not pass"),
    ("instance table missing", report("gmtt_slice"), report("gmtt_top"), False, "instances.tsv is missing"),
]


def main():
    shutil.rmtree(WORK, ignore_errors=True)
    passed = failed = 0
    for number, (name, slice_report, top_report, table, expected) in enumerate(CASES):
        folder = os.path.join(WORK, f"case{number:02d}")
        write(os.path.join(folder, "slice"), slice_report, table)
        write(os.path.join(folder, "top"), top_report)
        result = subprocess.run([sys.executable, SCRIPT, "--slice-report", os.path.join(folder, "slice"),
                                 "--top-report", os.path.join(folder, "top")], capture_output=True, text=True, cwd=ROOT)
        if result.returncode != 0 and expected in result.stdout and "CHARGE FAIL" in result.stdout:
            print(f"pass {name}")
            passed += 1
        else:
            print(f"FAIL {name}: exit {result.returncode}, '{expected}' "
                  f"{'seen' if expected in result.stdout else 'not seen'}: {result.stdout.strip()[-200:]}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
