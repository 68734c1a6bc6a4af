#!/usr/bin/env python3
"""The top's scan load, capture and unload passes the routed netlists and fails each planted fault."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def set_pin(text, name, pin, net):
    match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        raise ValueError(f"instance {name} not found")
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", match.group(1), count=1)
    if count != 1:
        raise ValueError(f"{name} has no pin {pin}")
    return text[:match.start(1)] + body + text[match.end(1):]


# Phase 1's copy mux kept on its own phase, so slices 1 and 5 and their lane registers capture 1.25 ns
# after the rest instead of on phase 0 with them
def copy_mux_stuck(text):
    text = set_pin(text, "\\u_test.g_copy[1].u_copy_mux.u_gate0.u_cell ", "ENA", "1'b1")
    return set_pin(text, "\\u_test.g_copy[1].u_copy_mux.u_gate1.u_cell ", "ENA", "1'b0")


# name, netlist edit, options, text that the output must show, text that it must not show
CASES = [
    ("tester that ignores scan_phase_out", None, ["--tester", "fixed"],
     "FAIL chain 0: alignment 0:", "FAIL chain 0: alignment 1:"),
    ("phase 1 copy mux stuck on its own phase", copy_mux_stuck, ["--alignments", "0"],
     "FAIL chain 1: alignment 0:", None),
]


def run(netlist, slice_netlist, out, simulate, cell_models, options):
    command = [sys.executable, os.path.join(ROOT, "scripts", "shift_sim.py"), "top", netlist, "--slice-netlist",
               slice_netlist, "--out", out, "--simulate", simulate, "--timeout", "1200"] + options
    if cell_models:
        command += ["--cell-models", cell_models]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("SHIFT ")), "no verdict")
    return result.returncode, result.stdout, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed top netlist")
    parser.add_argument("slice_netlist", help="routed slice netlist")
    parser.add_argument("--out", default="build/shift/top_tests")
    args = parser.parse_args()
    simulate = os.environ.get("SHIFT_SIMULATE")
    cell_models = os.environ.get("SHIFT_CELL_MODELS")
    passed = failed = 0

    if not simulate:
        print("FAIL SHIFT_SIMULATE is not set: run the test through make test-shift-top")
        print("0 passed, 1 failed")
        return 1
    for path in (args.netlist, args.slice_netlist):
        if not os.path.isfile(path):
            print(f"FAIL {path} is missing")
            print("0 passed, 1 failed")
            return 1
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()

    for number, (name, edit, options, expected, absent) in enumerate(CASES):
        folder = os.path.join(args.out, f"case{number}")
        os.makedirs(folder, exist_ok=True)
        netlist = args.netlist
        if edit is not None:
            netlist = os.path.join(folder, "broken.v")
            with open(netlist, "w") as handle:
                handle.write(edit(text))
        print(f"running the scan session with {name}", flush=True)
        status, output, verdict = run(netlist, args.slice_netlist, os.path.join(folder, "run"), simulate, cell_models,
                                      options)
        with open(os.path.join(folder, "output.txt"), "w") as handle:
            handle.write(output)
        seen = expected in output
        clear = absent is None or absent not in output
        if status != 0 and seen and clear:
            print(f"pass {name}: {verdict}", flush=True)
            passed += 1
        else:
            print(f"FAIL {name}: exit {status}, '{expected}' {'seen' if seen else 'not seen'}"
                  f"{'' if clear else f', {absent!r} seen'}, {verdict}", flush=True)
            failed += 1

    print(f"{passed} passed, {failed} failed")
    print(f"TEST SHIFT TOP {'PASS' if failed == 0 else 'FAIL'}: {passed} of {passed + failed} cases")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
