#!/usr/bin/env python3
"""The four-state check passes the routed top and fails a copy with a floating control output."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# The output buffer of cmd_ready reads a wire that nothing drives
def floating_ready(text):
    match = re.search(r"\.A\([^()]*\)(,\s*\.Y\(cmd_ready\))", text)
    if match is None:
        raise ValueError("no output buffer drives cmd_ready")
    text = text[:match.start()] + ".A(xcheck_test_open)" + match.group(1) + text[match.end():]
    return text.replace("\n wire ", "\n wire xcheck_test_open;\n wire ", 1)


# name, netlist edit, verdict text
CASES = [
    ("the routed netlists", None, "XCHECK PASS"),
    ("cmd_ready left floating", floating_ready, "FAIL top: 2000 cycles checked, 2000 with an unknown control output"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed top netlist")
    parser.add_argument("slice_netlist", help="routed slice netlist")
    parser.add_argument("--out", default="build/xcheck/tests")
    args = parser.parse_args()
    simulate = os.environ.get("XCHECK_SIMULATE")
    cell_models = os.environ.get("XCHECK_CELL_MODELS")
    passed = failed = 0

    if not simulate:
        print("FAIL XCHECK_SIMULATE is not set: run the test through make test-xcheck")
        print("0 passed, 1 failed")
        return 1
    for path in (args.netlist, args.slice_netlist):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            print("0 passed, 1 failed")
            return 1
    os.makedirs(args.out, exist_ok=True)

    for number, (name, edit, expected) in enumerate(CASES):
        folder = os.path.join(args.out, f"case{number}")
        os.makedirs(folder, exist_ok=True)
        netlist = args.netlist
        if edit is not None:
            netlist = os.path.join(folder, "broken.v")
            with open(netlist, "w") as handle:
                handle.write(edit(open(args.netlist).read()))
        print(f"running the four-state check on {name}", flush=True)
        command = [sys.executable, os.path.join(ROOT, "scripts", "xcheck.py"), "top", "--top-netlist", netlist,
                   "--slice-netlist", args.slice_netlist, "--out", os.path.join(folder, "run"), "--simulate", simulate]
        if cell_models:
            command += ["--cell-models", cell_models]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        verdict = next((line for line in reversed(result.stdout.splitlines()) if line.startswith("XCHECK ")),
                       "no verdict")
        good = edit is None
        if (result.returncode == 0) == good and expected in result.stdout:
            print(f"pass {name}: {verdict}", flush=True)
            passed += 1
        else:
            print(f"FAIL {name}: exit {result.returncode}, '{expected}' "
                  f"{'seen' if expected in result.stdout else 'not seen'}, {verdict}", flush=True)
            failed += 1

    print(f"{passed} passed, {failed} failed")
    print(f"TEST XCHECK {'PASS' if failed == 0 else 'FAIL'}: {passed} of {passed + failed} cases")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
