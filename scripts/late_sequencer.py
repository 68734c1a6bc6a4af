#!/usr/bin/env python3
"""Copy gmtt_test with its sequencer on a late copy of scan_clk."""
import argparse
import re
import sys

# The divider's flops keep the port's clock, and so do at_stop and shift_seen, which feed only the assertions and
# sample with them. Any other counter of the assertions reads the same at every scan_clk edge on either clock,
# because 0.65 ns is less than half a period.
EARLY = {"divider_a", "divider_c", "at_stop", "shift_seen"}
HEADER = "always_ff @(posedge scan_clk) begin"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source", help="gmtt_test.sv")
parser.add_argument("out", help="copy to write")
args = parser.parse_args()

lines = open(args.source).read().split("\n")
moved = []
kept = []

# add the late clock as a port beside scan_clk
ports = [index for index, line in enumerate(lines) if re.fullmatch(r"\s*input\s+logic\s+scan_clk,", line)]
if len(ports) != 1:
    sys.exit("late_sequencer: no single scan_clk port in " + args.source)
lines.insert(ports[0] + 1, lines[ports[0]].replace("scan_clk", "scan_clk_late"))

# move every rising-edge block of scan_clk that writes no early flop
for start, line in enumerate(lines):
    if line.strip() != HEADER:
        continue
    depth = 0
    targets = set()
    for end in range(start, len(lines)):
        depth += len(re.findall(r"\bbegin\b", lines[end])) - len(re.findall(r"\bend\b", lines[end]))
        targets.update(re.findall(r"(\w+)(?:\[[^\]]*\])?\s*<=", lines[end]))
        if depth == 0:
            break
    names = ", ".join(sorted(targets))
    if targets & EARLY:
        kept.append(names)
    else:
        lines[start] = line.replace("posedge scan_clk", "posedge scan_clk_late")
        moved.append(names)

# A copy that moved nothing, or left the sequencer early, would pass for the wrong reason.
if not any("state" in names.split(", ") for names in moved) or not any("divider_a" in names for names in kept):
    sys.exit("late_sequencer: the sequencer or the divider was not found in " + args.source)

open(args.out, "w").write("\n".join(lines))
for names in moved:
    print(f"late_sequencer: late clock for {names}")
for names in kept:
    print(f"late_sequencer: scan_clk for {names}")
