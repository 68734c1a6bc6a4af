#!/usr/bin/env python3
"""The bench's invalidation check fails a slice whose tag compare ignores the pending page compare."""
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "inval_check")
TARGET = "rtl/slice/gmtt_slice_xlate.sv"
HIT_LINE = "assign sram_hit = stage13_lookup && (&way_good) && (|way_hit) && !stage13_pending;"
BROKEN_LINE = "assign sram_hit = stage13_lookup && (&way_good) && (|way_hit);"
CHECKER = "tb/gmtt_inval_check.sv"
EXPECTED = "inval check: hit on IOVA page under a pending invalidation answered at the tag compare"


def main():
    os.makedirs(WORK, exist_ok=True)
    passed = failed = 0

    # Copy the design with the pending compare left out of the hit
    text = open(os.path.join(ROOT, TARGET)).read()
    if HIT_LINE not in text:
        print(f"FAIL {TARGET} has no line '{HIT_LINE}'")
        print("0 passed, 1 failed")
        return 1
    broken = os.path.join(WORK, "gmtt_slice_xlate.sv")
    with open(broken, "w") as handle:
        handle.write(text.replace(HIT_LINE, BROKEN_LINE))
    design = json.load(open(os.path.join(ROOT, "design.json")))
    design["files"] = [os.path.relpath(broken, ROOT) if name == TARGET else name for name in design["files"]]
    description = os.path.join(WORK, "design.json")
    with open(description, "w") as handle:
        json.dump(design, handle, indent=2)

    # Build it and run the bench's invalidation run
    print("building the bench with the pending page compare left out of the hit", flush=True)
    build = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "run_bench.py"), description, "--threads", "2",
                            "--out", os.path.join(WORK, "bench"), "--only", "test=inval", "--bind", CHECKER],
                           capture_output=True, text=True, cwd=ROOT)
    binary = os.path.join(WORK, "bench", "obj", "V" + design["bench"]["top"])
    if not os.path.isfile(binary):
        print(build.stdout[-2000:])
        print("FAIL the bench did not build")
        print("0 passed, 1 failed")
        return 1
    print("running +test=inval", flush=True)
    run = subprocess.run([binary, "+test=inval", "+seed=1", "+period_ns=1.0"], capture_output=True, text=True, cwd=ROOT)
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else "no output"
    if EXPECTED in run.stdout and last != "BENCH PASS":
        print(f"pass the check fails the run: '{EXPECTED}', last line {last}")
        passed += 1
    else:
        print(f"FAIL the run ended with {last}, '{EXPECTED}' {'seen' if EXPECTED in run.stdout else 'not seen'}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    print(f"TEST INVAL CHECK {'PASS' if failed == 0 else 'FAIL'}: {passed} of {passed + failed} cases")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
