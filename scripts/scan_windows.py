#!/usr/bin/env python3
"""Scan port windows against the offsets of each phase's port reference from scan_phase_out."""

import argparse
import sys
from pathlib import Path

PHASE_PERIOD_PS = 5000.0
INPUT_BUDGET_PS = 2000.0
OUTPUT_BUDGET_PS = 2000.0
MODES = ("shift", "capture")
CORNERS = ("SS", "TT", "FF")


def read_offsets(folder):
    rows = []
    missing = []
    for mode in MODES:
        for corner in CORNERS:
            path = Path(folder) / f"scan_{mode}_{corner}.offsets"
            if not path.is_file():
                missing.append(path.name)
                continue
            for number, line in enumerate(path.read_text().splitlines(), 1):
                fields = line.split()
                if len(fields) != 5:
                    raise ValueError(f"{path.name} line {number}: cannot read '{line}'")
                row_mode, row_corner, clock, least, most = fields
                rows.append((row_mode, row_corner, clock, float(least), float(most)))
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the scan_MODE_CORNER.offsets files")
    parser.add_argument("--input-from", type=float, required=True, help="earliest change of scan_in after phase k rises, ns")
    parser.add_argument("--input-to", type=float, required=True, help="latest change of scan_in after phase k rises, ns")
    parser.add_argument("--strobe-from", type=float, required=True, help="earliest strobe of scan_out after phase k rises, ns")
    parser.add_argument("--strobe-to", type=float, required=True, help="latest strobe of scan_out after phase k rises, ns")
    parser.add_argument("--enable-from", type=float, required=True, help="earliest change of scan_en after scan_phase_out rises, ns")
    parser.add_argument("--enable-to", type=float, required=True, help="latest change of scan_en after scan_phase_out rises, ns")
    args = parser.parse_args()

    # read every mode and corner, and stop where one is missing
    try:
        rows, missing = read_offsets(args.folder)
    except ValueError as error:
        print(f"scan windows: {error}")
        print("SCAN WINDOWS FAIL: could not read the offsets")
        return 1
    if missing:
        print(f"scan windows: missing {', '.join(missing)}")
        print("SCAN WINDOWS FAIL: could not run")
        return 1
    if not rows:
        print("SCAN WINDOWS FAIL: no offsets")
        return 1

    # bounds that the port budgets give, counted from scan_phase_out
    latest_reference = max(row[4] for row in rows)
    earliest_reference = min(row[3] for row in rows)
    phase0 = [row for row in rows if row[2] == "scan_ph0"]
    latest_phase0 = max(row[4] for row in phase0)
    earliest_phase0 = min(row[3] for row in phase0)
    for mode, corner, clock, least, most in rows:
        print(f"scan windows: {mode} {corner} {clock}: reference {least:.1f} to {most:.1f} ps after scan_phase_out")

    checks = [
        ("scan_in changes from", args.input_from * 1000.0, ">=", latest_reference),
        ("scan_in changes until", args.input_to * 1000.0, "<=", INPUT_BUDGET_PS + earliest_reference),
        ("scan_out strobed from", args.strobe_from * 1000.0, ">=", PHASE_PERIOD_PS - OUTPUT_BUDGET_PS + latest_reference),
        ("scan_out strobed until", args.strobe_to * 1000.0, "<=", PHASE_PERIOD_PS + earliest_reference),
        ("scan_en changes from", args.enable_from * 1000.0, ">=", latest_phase0),
        ("scan_en changes until", args.enable_to * 1000.0, "<=", INPUT_BUDGET_PS + earliest_phase0),
    ]
    failed = 0
    for name, stated, relation, bound in checks:
        good = stated >= bound if relation == ">=" else stated <= bound
        failed += not good
        print(f"{'pass' if good else 'FAIL'} {name} {stated:.1f} ps, must be {relation} {bound:.1f} ps")

    if failed:
        print(f"SCAN WINDOWS FAIL: {failed} of {len(checks)} bounds missed")
        return 1
    print(f"SCAN WINDOWS PASS: {len(checks)} bounds met over {len(rows)} references")
    return 0


if __name__ == "__main__":
    sys.exit(main())
