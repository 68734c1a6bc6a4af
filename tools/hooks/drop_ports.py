#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()

# Take the ports off the module header
header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in header.group(1).split(',')]
kept = [name for name in names if name not in ports]
text = text[:header.start(1)] + ',\n    '.join(kept) + text[header.end(1):]

# Declare them as wires
for port in ports:
    text, count = re.subn(r'\boutput(\s*(\[[^\]]*\])?\s*)' + re.escape(port) + r'\s*;', r'wire\1' + port + ';', text, count=1)
    if count != 1:
        sys.exit(f"drop_ports: no output declaration of {port} in {source}")
open(target, 'w').write(text)
print(f"drop_ports: {len(ports)} ports turned into wires in {target}")
