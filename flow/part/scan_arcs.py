#!/usr/bin/env python3
import re
import sys

# The model of a partition written in shift mode times scan_in against the clock whatever scan_en is,
# because the flip-flop's scan data check has a default arc with no condition. Each such check is given the
# condition scan_en here, so that functional mode, which holds scan_en at 0, drops it and shift mode keeps it.

source, target = sys.argv[1], sys.argv[2]
with open(source) as stream:
    lines = stream.read().split("\n")

output = []
pin = None
depth = 0
conditioned = 0
pins = set()
for line in lines:
    match = re.match(r'\s*pin\("?(scan_in\[\d+\])"?\)\s*\{', line)
    if match:
        pin = match.group(1)
        pins.add(pin)
        depth = 0
    if pin is not None:
        depth += line.count("{") - line.count("}")
        if re.match(r'\s*when\s*:', line):
            sys.exit(f"scan_arcs: {pin} already has a condition")
    output.append(line)
    if pin is not None and re.match(r'\s*timing_type\s*:\s*(setup|hold)_rising\s*;', line):
        indent = re.match(r'(\s*)', line).group(1)
        output.append(f'{indent}when : "scan_en";')
        conditioned += 1
    if pin is not None and depth <= 0:
        pin = None

if not pins:
    sys.exit(f"scan_arcs: {source} has no scan_in pin")
if conditioned != 2 * len(pins):
    sys.exit(f"scan_arcs: {conditioned} setup and hold checks conditioned on {len(pins)} scan_in pins, expected two each")
if not any(re.match(r'\s*pin\("?scan_en"?\)', line) for line in lines):
    sys.exit(f"scan_arcs: {source} has no scan_en pin")

with open(target, "w") as stream:
    stream.write("\n".join(output))
print(f"scan_arcs: {conditioned} checks on {len(pins)} scan_in pins conditioned on scan_en in {target}")
