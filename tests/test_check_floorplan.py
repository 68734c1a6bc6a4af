#!/usr/bin/env python3
"""The floorplan check passes the placed levels and fails each broken copy of them."""
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PLACED = os.path.join(ROOT, "build", "gmtt_slice", "3_place.def")
TOP_PLACED = os.path.join(ROOT, "build", "gmtt_top", "3_place.def")
BUMPS = os.path.join(ROOT, "flow", "gmtt_top", "bumps.csv")
CONFIG = os.path.join(ROOT, "signoff", "gmtt_top.toml")
WORK = os.path.join(ROOT, "build", "gmtt_slice", "check_tests")
CASES = os.path.join(ROOT, "tests", "cases", "check_floorplan_faults.json")


def run_check(level, def_file, extra=()):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), level, def_file, *extra],
                            capture_output=True, text=True, cwd=ROOT)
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


# Break a copy of the bump map or of the feed points; returns the check's extra arguments
def break_bumps(case):
    bumps = open(BUMPS).read()
    config = open(CONFIG).read()
    if case["edit"] == "offset_bumps":
        lines = bumps.splitlines()
        for index, line in enumerate(lines[1:], 1):
            name, net, x, y = line.split(",")
            if net == case["net"]:
                lines[index] = f"{name},{net},{float(x) + case['dx']:.3f},{float(y) + case['dy']:.3f}"
        bumps = "\n".join(lines) + "\n"
    elif case["edit"] == "stray_feed":
        other = "VDD" if case["net"] == "VSS" else "VSS"
        point = re.search(r"^sources\." + other + r" = \[(\[[^]]*\])", config, re.M).group(1)
        config = re.sub(r"^(sources\." + case["net"] + r" = \[)\[[^]]*\]", lambda m: m.group(1) + point, config, count=1, flags=re.M)
    else:
        raise ValueError(case["edit"])
    bumps_path = os.path.join(WORK, case["edit"] + ".csv")
    config_path = os.path.join(WORK, case["edit"] + ".toml")
    open(bumps_path, "w").write(bumps)
    open(config_path, "w").write(config)
    return ["--bumps", bumps_path, "--config", config_path]


def main():
    passed = failed = 0
    missing = [path for path in (PLACED, TOP_PLACED) if not os.path.exists(path)]
    if missing:
        for path in missing:
            print(f"FAIL {path} is missing: run make place-slice place-top first")
        print(f"0 passed, {len(missing)} failed")
        return 1
    os.makedirs(WORK, exist_ok=True)

    # Placed levels as built
    for level, placed in (("slice", PLACED), ("top", TOP_PLACED)):
        status, output = run_check(level, placed)
        if status == 0:
            print(f"pass the placed {level} meets every target")
            passed += 1
        else:
            print(f"FAIL the placed {level} does not meet its targets:")
            print("\n".join(line for line in output.splitlines() if line.startswith("FAIL")))
            failed += 1

    # Broken copies
    texts = {"slice": open(PLACED).read(), "top": open(TOP_PLACED).read()}
    for case in json.load(open(CASES)):
        level = case.get("level", "slice")
        if case["edit"] in ("offset_bumps", "stray_feed"):
            status, output = run_check("top", TOP_PLACED, break_bumps(case))
        else:
            text = texts[level]
            broken = break_def(text, case)
            if broken == text:
                print(f"FAIL {case['name']}: the edit changed nothing")
                failed += 1
                continue
            path = os.path.join(WORK, f"{level}_{case['edit']}.def")
            open(path, "w").write(broken)
            extra = ["--lef", os.path.join(ROOT, "build", "gmtt_slice", "gmtt_slice.lef")] if level == "top" else []
            status, output = run_check(level, path, extra)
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
