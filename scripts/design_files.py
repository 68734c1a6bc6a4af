#!/usr/bin/env python3
"""Print the source files of a design description, one a line."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design JSON, such as design.json")
parser.add_argument("--bench", action="store_true", help="the bench's files after the design's")
parser.add_argument("--field", help="print one field of the design instead, such as top or bench.top")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

if args.field:
    value = design
    for key in args.field.split("."):
        value = value[key]
    print(value if isinstance(value, str) else "\n".join(value) if isinstance(value, list) else json.dumps(value))
    sys.exit(0)

files = list(design["files"])
if args.bench:
    files += [name for name in design["bench"]["files"] if name not in files]
print("\n".join(files))
