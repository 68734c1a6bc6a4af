#!/usr/bin/env python3
"""The shift simulation passes the slice netlist and fails each broken copy of it."""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import shift_sim  # noqa: E402


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(name) + r"\s*\((.*?)\);", text, re.S)
    if match is None:
        raise ValueError(f"instance {name} not found")
    return match.span(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise ValueError(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    return re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end]).group(1)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else name + " "


def cut(text, chains):
    flop = verilog_name(chains[2]["members"][400])
    text = text.replace("\n wire ", "\n wire shift_test_open;\n wire ", 1)
    return set_pin(text, flop, "SI", "shift_test_open")


def swap_in_chain(text, chains):
    first, second = (verilog_name(chains[1]["members"][index]) for index in (1000, 1002))
    first_net, second_net = get_pin(text, first, "SI"), get_pin(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    return set_pin(text, second, "SI", first_net)


def swap_between_chains(text, chains):
    first, second = verilog_name(chains[0]["members"][1500]), verilog_name(chains[3]["members"][1500])
    first_net, second_net = get_pin(text, first, "SI"), get_pin(text, second, "SI")
    text = set_pin(text, first, "SI", second_net)
    return set_pin(text, second, "SI", first_net)


def enable_low(text, chains):
    return set_pin(text, verilog_name(chains[1]["members"][2000]), "SE", "1'b0")


# name, edit, text that the verdict must show
CASES = [
    ("cut scan input", cut, "chain 2 is cut after"),
    ("two scan inputs swapped in one chain", swap_in_chain, "on no chain"),
    ("two scan inputs swapped between chains", swap_between_chains, "ends at scan_out"),
    ("scan enable of one flop tied low", enable_low, "FAIL chain 1:"),
]


def run(netlist, out, simulate, cell_models):
    command = [sys.executable, os.path.join(ROOT, "scripts", "shift_sim.py"), "slice", netlist, "--out", out,
               "--simulate", simulate, "--timeout", "600"]
    if cell_models:
        command += ["--cell-models", cell_models]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    lines = result.stdout.splitlines()
    verdict = next((line for line in reversed(lines) if line.startswith("SHIFT ")), "no verdict")
    return result.returncode, result.stdout, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="slice netlist with its chains stitched")
    parser.add_argument("--out", default="build/shift/tests")
    args = parser.parse_args()
    simulate = os.environ.get("SHIFT_SIMULATE")
    cell_models = os.environ.get("SHIFT_CELL_MODELS")
    passed = failed = 0

    if not simulate:
        print("FAIL SHIFT_SIMULATE is not set: run the test through make test-shift-sim")
        print("0 passed, 1 failed")
        return 1
    if not os.path.isfile(args.netlist):
        print(f"FAIL {args.netlist} is missing")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.out, exist_ok=True)
    text = open(args.netlist).read()

    # Run the netlist as the flow wrote it
    print(f"running the shift simulation on {args.netlist}", flush=True)
    status, output, verdict = run(args.netlist, os.path.join(args.out, "good"), simulate, cell_models)
    if status == 0:
        print(f"pass the netlist shifts: {verdict}", flush=True)
        passed += 1
    else:
        print(f"FAIL the netlist as written does not shift: {verdict}", flush=True)
        failed += 1

    # Trace the chains to pick the flops to break
    module = shift_sim.read_netlist(args.netlist)["gmtt_slice"]
    chains = shift_sim.Chains(module).trace(shift_sim.SLICE_CHAINS)

    for number, (name, edit, expected) in enumerate(CASES):
        folder = os.path.join(args.out, f"case{number}")
        os.makedirs(folder, exist_ok=True)
        broken = os.path.join(folder, "broken.v")
        with open(broken, "w") as handle:
            handle.write(edit(text, chains))
        print(f"running the shift simulation with {name}", flush=True)
        status, output, verdict = run(broken, os.path.join(folder, "run"), simulate, cell_models)
        if status != 0 and expected in output:
            print(f"pass {name}: {verdict}", flush=True)
            passed += 1
        else:
            print(f"FAIL {name}: exit {status}, '{expected}' {'seen' if expected in output else 'not seen'}, "
                  f"{verdict}", flush=True)
            failed += 1

    print(f"{passed} passed, {failed} failed")
    print(f"TEST SHIFT {'PASS' if failed == 0 else 'FAIL'}: {passed} of {passed + failed} cases")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
