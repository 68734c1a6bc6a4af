#!/usr/bin/env python3
"""Flat timing and the hierarchy clock check run on good inputs and fail on bad ones."""
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "flat", "test")
THREADS = os.environ.get("THREADS", "2")

# Newest netlist of each level that has its clock tree (the slice) or at least its cells (the top)
SLICE_NETLISTS = ["build/signoff/gmtt_slice/layout/final.v", "build/gmtt_slice/6_final.v",
                  "build/gmtt_slice/5_groute.v", "build/gmtt_slice/4_cts.v"]
TOP_NETLISTS = ["build/signoff/gmtt_top/layout/final.v", "build/gmtt_top/6_final.v", "build/gmtt_top/3_place.v"]

FOREIGN_SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "other_block"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET other_net 0.001
*CONN
*I other_cell:A I
*CAP
1 other_cell:A 0.001
*END
"""


def first_existing(paths):
    for path in paths:
        if os.path.exists(os.path.join(ROOT, path)):
            return path
    return None


def run_make(target, name, settings):
    out = os.path.join(WORK, name)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    command = ["make", "-s", target, f"THREADS={THREADS}", f"FLAT={out}"] + [f"{key}={value}" for key, value in settings.items()]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr, out


def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def main():
    slice_source = first_existing(SLICE_NETLISTS)
    top_source = first_existing(TOP_NETLISTS)
    if not slice_source or not top_source:
        print("FAIL no slice netlist with a clock tree or no top netlist: run the flow through the slice's clock tree first")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(WORK, exist_ok=True)
    slice_netlist = os.path.join(WORK, "gmtt_slice.v")
    top_netlist = os.path.join(WORK, "gmtt_top.v")
    shutil.copyfile(os.path.join(ROOT, slice_source), slice_netlist)
    shutil.copyfile(os.path.join(ROOT, top_source), top_netlist)
    print(f"inputs: {slice_source} and {top_source}, copied to {WORK}")

    # Write the made-up SPEF and the late clock pins
    foreign = os.path.join(WORK, "foreign", "parasitics")
    os.makedirs(foreign, exist_ok=True)
    open(os.path.join(foreign, "SS.spef"), "w").write(FOREIGN_SPEF)
    register = re.search(r"^\s*SDFH\w+\s+\\?(\S+)\s*\(", open(slice_netlist).read(), re.M).group(1)
    late_sram = os.path.join(WORK, "late_sram.sdc")
    open(late_sram, "w").write("set_clock_latency 380 [get_pins {u_ctx.u_sram.u_macro/clk}]\n")
    late_register = os.path.join(WORK, "late_register.sdc")
    open(late_register, "w").write(f"set_clock_latency 650 [get_pins {{{escape(register)}/CLK}}]\n")

    slice_alone = {"FLAT_TOP": "gmtt_slice", "FLAT_TOP_NETLIST": slice_netlist, "FLAT_MODES": "func", "FLAT_CORNERS": "SS"}
    bare = dict(slice_alone, FLAT_NO_SPEF="1")
    cases = [
        ("the slice alone without parasitics", "flat-timing", "bare_slice", bare, 0, r"^FLAT (PASS|FAIL): .*no parasitics"),
        ("a missing netlist", "flat-timing", "missing_netlist",
         dict(bare, FLAT_TOP_NETLIST=os.path.join(WORK, "missing.v")), 1, r"no top netlist"),
        ("the top's netlist in place of the slice's", "flat-timing", "wrong_netlist",
         {"FLAT_TOP_NETLIST": top_netlist, "FLAT_SLICE_NETLIST": top_netlist, "FLAT_NO_SPEF": "1",
          "FLAT_MODES": "func", "FLAT_CORNERS": "SS"}, 1, r"gmtt_top does not link"),
        ("a missing SPEF", "flat-timing", "missing_spef",
         dict(slice_alone, FLAT_TOP_DIR=os.path.join(WORK, "nowhere")), 1, r"no top SPEF"),
        ("a SPEF of another design", "flat-timing", "foreign_spef",
         dict(slice_alone, FLAT_TOP_DIR=os.path.join(WORK, "foreign")), 1, r"lack parasitics"),
        ("the slice's clock tree", "hier-clock", "clock_slice", bare, 0, r"^HIER CLOCK PASS"),
        ("one SRAM clocked 380 ps late", "hier-clock", "clock_late_sram", dict(bare, FLAT_EXTRA_SDC=late_sram), 1,
         r"^HIER CLOCK FAIL: skew (\d+\.\d) ps \(limit 100\), insertion 380\.0 ps"),
        (f"register {register} clocked 650 ps late", "hier-clock", "clock_late_register",
         dict(bare, FLAT_EXTRA_SDC=late_register), 1, r"^HIER CLOCK FAIL: .*insertion 650\.0 ps \(limit 595\)"),
    ]

    passed = failed = 0
    for title, target, name, settings, expected_status, expected in cases:
        print(f"run: {title} (make {target})", flush=True)
        status, output, out = run_make(target, name, settings)
        found = re.search(expected, output, re.M)
        good = found and (status != 0) == bool(expected_status)
        if good and name == "bare_slice":
            first_line = open(os.path.join(out, "func_SS.rpt")).readline()
            good = first_line.startswith("NO PARASITICS")
        if good:
            print(f"pass {title}: exit {status}, {found.group(0).strip()}")
            passed += 1
        else:
            print(f"FAIL {title}: exit {status}, expected {'failure' if expected_status else 'success'} with /{expected}/")
            print("\n".join("    " + line for line in output.splitlines()[-15:]))
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
