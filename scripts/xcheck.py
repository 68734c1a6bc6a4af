#!/usr/bin/env python3
"""Four-state check after reset of the RTL and of each level's netlist."""
import argparse
import json
import os
import re
import signal
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import shift_sim  # noqa: E402

BENCH = "tests/xcheck/gmtt_xcheck_tb.sv"
BENCH_TOP = "gmtt_xcheck_tb"
SRAM_MODELS = ["tb/gmtt_tb_fault_pkg.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv",
               "tb/models/fakeram7_64x256.sv"]
RTL_CELL_MODELS = "tb/models/asap7_cells.sv"

# What each run takes from the RTL and from the netlists
RUNS = {
    "rtl": "top RTL with the slice RTL",
    "slice": "top RTL with the slice's netlist in every slice",
    "top": "top netlist with the slice's netlist",
}


def say(text):
    print(f"xcheck: {text}", flush=True)


class Failure(Exception):
    pass


def design_files(path):
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)["files"]


def netlist_cells(path):
    return set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", open(path).read(), re.M)) - {"module"}


def file_list(run, args, out):
    top_files = design_files("design.json")
    slice_files = set(design_files("designs/gmtt_slice.json"))
    netlists = []
    if run == "rtl":
        files = top_files + [RTL_CELL_MODELS]
    elif run == "slice":
        netlists = [args.slice_netlist]
        files = [name for name in top_files if not (name in slice_files and name.startswith("rtl/slice/"))]
    else:
        netlists = [args.slice_netlist, args.top_netlist]
        files = []
    cells = set()
    for path in netlists:
        if not os.path.isfile(path):
            raise Failure(f"{path} is missing")
        cells |= netlist_cells(path)
    if run == "slice":
        for path in files:
            cells |= set(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+u_\w+", open(os.path.join(ROOT, path)).read()))
    models = []
    if netlists:
        model_files, wrappers, missing = shift_sim.cell_models(args.cell_models, cells - {"gmtt_slice", "gmtt_top"})
        missing = [cell for cell in missing if not cell.startswith("fakeram")]
        if missing:
            raise Failure(f"no simulation model for {', '.join(missing[:6])}")
        wrapper_file = os.path.join(out, "cell_flavors.v")
        with open(wrapper_file, "w") as handle:
            handle.write("// Threshold flavors on the RVT models, written by scripts/xcheck.py\n\n`timescale 1ns/1ps\n\n")
            handle.write(wrappers)
        models = model_files + [wrapper_file]

    # Netlists are copied, since the flow rewrites them
    copies = []
    for number, path in enumerate(netlists):
        copy = os.path.join(out, f"netlist{number}.v")
        with open(copy, "w") as handle:
            handle.write("`timescale 1ns/1ps\n")
            handle.write(open(path).read())
        copies.append(copy)
        say(f"{run}: copied {path} ({os.path.getsize(path) / 1e6:.1f} MB, {time.ctime(os.path.getmtime(path))})")

    listing = os.path.join(out, "files.f")
    with open(listing, "w") as handle:
        for path in models + SRAM_MODELS + files + copies + [BENCH]:
            absolute = os.path.abspath(os.path.join(ROOT, path))
            inside = absolute.startswith(ROOT + os.sep)
            handle.write((os.path.relpath(absolute, ROOT) if inside else absolute) + "\n")
    return listing


def simulate(command, log_path, timeout_s):
    say(f"running {command}")
    started = time.monotonic()
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   cwd=ROOT, start_new_session=True)
        expired = threading.Event()

        def stop():
            expired.set()
            os.killpg(process.pid, signal.SIGTERM)

        timer = threading.Timer(timeout_s, stop)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip())
                if line.startswith("XCHECK") or re.search(r"\berror\b|\bfatal\b", line, re.I):
                    print(f"  {time.monotonic() - started:7.1f} s  {line.rstrip()}", flush=True)
            status = process.wait()
        finally:
            timer.cancel()
    if expired.is_set():
        raise Failure(f"the simulation ran past {timeout_s:.0f} s; log {log_path}")
    return status, lines, time.monotonic() - started


def judge(status, lines):
    summary = next((line[len("XCHECK "):] for line in lines if re.match(r"XCHECK \d+ cycles checked", line)), None)
    verdict = "XCHECK PASS" in lines
    if status != 0 or summary is None or not verdict:
        return False, summary or f"the simulation ended with status {status} and no summary"
    return True, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", choices=sorted(RUNS))
    parser.add_argument("--top-netlist", default="build/gmtt_top/6_final.v")
    parser.add_argument("--slice-netlist", default="build/gmtt_slice/6_final.v")
    parser.add_argument("--out", required=True, help="work folder for the file lists, copies and logs")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7",
                                                              "verilog", "stdcell"))
    parser.add_argument("--simulate", help="simulator command with {files}, {top} and {seed}")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800, help="seconds for each run")
    args = parser.parse_args()

    results = []
    for run in args.runs:
        out = os.path.join(args.out, run)
        try:
            if not args.simulate:
                raise Failure("no simulator command given (--simulate)")
            os.makedirs(out, exist_ok=True)
            say(f"{run}: {RUNS[run]}")
            listing = file_list(run, args, out)
            command = args.simulate.format(files=os.path.relpath(os.path.abspath(listing), ROOT), top=BENCH_TOP,
                                           seed=args.seed)
            status, lines, seconds = simulate(command, os.path.join(out, "sim.log"), args.timeout)
            passed, text = judge(status, lines)
            results.append((run, passed, f"{text}, {seconds:.0f} s"))
        except (Failure, OSError, ValueError, KeyError, shift_sim.Failure) as problem:
            results.append((run, False, f"the check could not run: {problem}"))

    failed = 0
    for run, passed, text in results:
        print(f"{'PASS' if passed else 'FAIL'} {run}: {text}", flush=True)
        failed += not passed
    print(f"XCHECK {'PASS' if failed == 0 else 'FAIL'}: {len(results) - failed} of {len(results)} runs without an "
          f"unknown control output after reset")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
