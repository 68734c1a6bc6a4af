#!/usr/bin/env python3
"""The design's own assertions still fire in a functional run: each planted fault fails its run with its message."""
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "planted_faults.json")
WORK = os.path.join("build", "planted_faults")


def main():
    with open(CASES) as stream:
        cases = json.load(stream)
    threads = os.environ.get("THREADS", "4")

    # build the bench once and make every case's run
    command = [sys.executable, os.path.join(ROOT, "scripts", "run_bench.py"), "design.json", "--threads", threads,
               "--out", WORK]
    for case in cases:
        command += ["--run", case["plusargs"]]
    print(f"running {len(cases)} bench runs with planted faults", flush=True)
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.splitlines()

    passed = failed = 0
    for case in cases:
        verdicts = [index for index, line in enumerate(lines) if line.split(":")[0] in (f"pass {case['plusargs']}",
                                                                                        f"FAIL {case['plusargs']}")]
        if not verdicts:
            print(f"FAIL {case['name']}: the run {case['plusargs']} gave no verdict")
            failed += 1
            continue
        index = verdicts[0]
        text = "\n".join(lines[index:index + 2])
        status = 0 if lines[index].startswith("pass ") else 1
        if status == case["expect"] and case["text"] in text:
            print(f"pass {case['name']}: {lines[index + 1].strip() if status else lines[index]}")
            passed += 1
        else:
            seen = "seen" if case["text"] in text else "not seen"
            print(f"FAIL {case['name']}: run {'failed' if status else 'passed'} (expected "
                  f"{'a failure' if case['expect'] else 'a pass'}), '{case['text']}' {seen}")
            print(text)
            failed += 1
    if result.returncode and not lines:
        print(result.stderr[-4000:])
    print(f"{passed} passed, {failed} failed")
    print(f"TEST PLANTED FAULTS {'PASS' if not failed else 'FAIL'}: {passed} of {len(cases)} cases")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
