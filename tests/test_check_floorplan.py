#!/usr/bin/env python3
"""The floorplan check passes the placed slice and fails each broken copy of it."""
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = os.path.join(ROOT, "build", "gmtt_slice", "3_place.def")
WORK = os.path.join(ROOT, "build", "gmtt_slice", "check_tests")
CASES = os.path.join(ROOT, "tests", "cases", "check_floorplan_faults.json")


def run_check(def_file):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), "slice", def_file],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def break_def(text, case):
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    if case["edit"] == "pin_north":
        pattern = re.compile(r"(- " + re.escape(case["port"]) + r" \+ NET .*?\+ PLACED \( (\d+) )(\d+)( \) )(\w+)", re.S)
        return pattern.sub(lambda m: f"{m.group(1)}{die[3]}{m.group(4)}S", text, count=1)
    if case["edit"] == "orient":
        pattern = re.compile(r"(- \S+ " + re.escape(case["master"]) + r" \+ (?:FIXED|FIRM|PLACED) \( \S+ \S+ \) )(\w+)")
        return pattern.sub(lambda m: m.group(1) + case["orient"], text, count=1)
    if case["edit"] == "cut_si":
        return re.sub(r"\( (\S+) SI \)", "", text, count=1)
    if case["edit"] == "into_halo":
        macro = re.search(r"- \S+ fakeram_256x64 \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \)", text)
        x, y = int(macro.group(1)), int(macro.group(2))
        pattern = re.compile(r"(- \S+ (?!TAPCELL)\w+_ASAP7_75t_\w+ \+ PLACED \( )\d+ \d+( \))")
        return pattern.sub(lambda m: f"{m.group(1)}{x - int(dbu)} {y + 10 * int(dbu)}{m.group(2)}", text, count=1)
    raise ValueError(case["edit"])


def main():
    passed = failed = 0
    if not os.path.exists(PLACED):
        print(f"FAIL {PLACED} is missing: run make place-slice first")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(WORK, exist_ok=True)

    status, output = run_check(PLACED)
    if status == 0:
        print("pass the placed slice meets every target")
        passed += 1
    else:
        print("FAIL the placed slice does not meet its targets:")
        print("\n".join(line for line in output.splitlines() if line.startswith("FAIL")))
        failed += 1

    text = open(PLACED).read()
    for case in json.load(open(CASES)):
        broken = break_def(text, case)
        if broken == text:
            print(f"FAIL {case['name']}: the edit changed nothing")
            failed += 1
            continue
        path = os.path.join(WORK, case["edit"] + ".def")
        open(path, "w").write(broken)
        status, output = run_check(path)
        hits = [line for line in output.splitlines() if line.startswith("FAIL") and case["expect"] in line]
        if status != 0 and hits:
            print(f"pass {case['name']}: {hits[0]}")
            passed += 1
        else:
            print(f"FAIL {case['name']}: exit {status}, no failure naming '{case['expect']}'")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
