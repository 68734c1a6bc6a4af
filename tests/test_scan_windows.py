#!/usr/bin/env python3
"""The scan window check passes windows inside the measured offsets and fails each broken or missed case."""
import os
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "scan_windows.py")
WORK = os.path.join(ROOT, "build", "flat", "test_scan_windows")
GOOD = ["--input-from", "0.6", "--input-to", "2.3", "--strobe-from", "3.6", "--strobe-to", "5.0", "--enable-from", "0.6", "--enable-to", "2.3"]


def write_case(name, offsets, skip=None, broken=None):
    folder = os.path.join(WORK, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for mode in ("shift", "capture"):
        for corner in ("SS", "TT", "FF"):
            if (mode, corner) == skip:
                continue
            phases = [0] if mode == "capture" else [0, 1, 2, 3]
            lines = [f"{mode} {corner} scan_ph{phase} {offsets[corner][0]:.1f} {offsets[corner][1]:.1f}" for phase in phases]
            if (mode, corner) == broken:
                lines.append("shift SS scan_ph0 early")
            with open(os.path.join(folder, f"scan_{mode}_{corner}.offsets"), "w") as out:
                out.write("\n".join(lines) + "\n")
    return folder


def run(folder, windows):
    result = subprocess.run([sys.executable, SCRIPT, folder] + windows, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    measured = {"SS": (480.0, 560.0), "TT": (400.0, 450.0), "FF": (330.0, 380.0)}
    cases = [
        ("good", write_case("good", measured), GOOD, 0),
        ("windows counted from the reference", write_case("reference", measured),
         ["--input-from", "0.0", "--input-to", "2.0", "--strobe-from", "3.0", "--strobe-to", "5.0", "--enable-from", "0.0", "--enable-to", "2.0"], 1),
        ("input changes too late at FF", write_case("late", measured),
         ["--input-from", "0.6", "--input-to", "2.5"] + GOOD[4:], 1),
        ("strobe too early at SS", write_case("strobe", measured), GOOD[:4] + ["--strobe-from", "3.5"] + GOOD[6:], 1),
        ("a corner missing", write_case("missing", measured, skip=("capture", "TT")), GOOD, 1),
        ("an unreadable line", write_case("broken", measured, broken=("shift", "FF")), GOOD, 1),
        ("a reference before the pin with the strobe to the next rise", write_case("ahead", {"SS": (-20.0, 560.0), "TT": (400.0, 450.0), "FF": (330.0, 380.0)}), GOOD, 1),
    ]
    failed = 0
    for name, folder, windows, expected in cases:
        code, text = run(folder, windows)
        good = code == expected
        failed += not good
        verdict = text.strip().splitlines()[-1] if text.strip() else "no output"
        print(f"{'pass' if good else 'FAIL'} {name}: exit {code}, expected {expected}: {verdict}")
    print(f"test_scan_windows: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
