#!/usr/bin/env python3
"""Build the testbench of a design description in Verilator and run each of its runs."""
import argparse
import glob
import json
import os
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design JSON with a bench section")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", default="build/gmtt_top/bench")
parser.add_argument("--only", help="run only the runs whose plusargs contain this text")
parser.add_argument("--run", action="append", default=[],
                    help="plusargs of a run to make instead of the design's runs; may be given more than once")
parser.add_argument("--extra", action="append", default=[],
                    help="bench file to build in ahead of the bench's last file; may be given more than once")
parser.add_argument("--bind", action="append", default=[],
                    help="checker file bound into the design, built with the bench; its CHECK lines are printed")
args = parser.parse_args()

design = json.load(open(args.design))
bench = design["bench"]
top = bench["top"]
# RTL, bench packages, the simulation models of macros and kit cells, then the bench
models = sorted(glob.glob("tb/models/*.sv"))
packages = [name for name in bench["files"] if name.endswith("_pkg.sv")]
bench_files = bench["files"][:-1] + args.extra + bench["files"][-1:]
files = []
for name in design["files"] + packages + models + bench_files + args.bind:
    if name not in files:
        files.append(name)
includes = [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
period = design["clocks"][0]["period_ns"]
objects = os.path.join(args.out, "obj")
os.makedirs(objects, exist_ok=True)

# Build
print(f"bench: building {top} from {len(files)} files")
build = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--top-module", top, "-Mdir", objects,
         "-Wno-fatal", "-Wno-lint", "-Wno-style"] + includes + files
if bench.get("timescale"):
    build[2:2] = ["--timescale", bench["timescale"]]
result = subprocess.run(build, capture_output=True, text=True)
if result.returncode:
    print(result.stdout[-4000:], result.stderr[-4000:])
    print("0 passed, 1 failed")
    sys.exit(1)

# Run
passed = failed = 0
for plusargs in args.run or bench["plusargs"]:
    if args.only and args.only not in plusargs:
        continue
    command = [os.path.join(objects, "V" + top)] + plusargs.split() + [f"+period_ns={period}"]
    run = subprocess.run(command, capture_output=True, text=True, timeout=600)
    # Leave out the simulator's own closing report and the checkers' totals, which follow the verdict
    lines = [line for line in run.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    for line in lines:
        if line.startswith(("FIGURE", "CHECK ")):
            print(f"  {plusargs}: {line}")
    lines = [line for line in lines if not line.startswith("CHECK ")]
    ok = run.returncode == 0 and lines and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in run.stdout
    print(f"{'pass' if ok else 'FAIL'} {plusargs}: {lines[-1] if lines else 'no output'}")
    # name the first error of a failed run
    if not ok:
        errors = [line for line in lines + run.stderr.splitlines() if "ERROR" in line or "%Error" in line]
        print(f"  first error: {errors[0] if errors else 'none printed'}")
    passed += ok
    failed += not ok
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
