#!/usr/bin/env python3
"""usage: view_faults.py VIEW.lib ABSTRACT.lef WORK_DIR

Plants one fault at a time in copies of a timing view and of an abstract, and each copy must be
refused by scripts/compare_views.py with its message: a delay 5 ps late, an arc left out, a pin
renamed and a garbled table in the view, a pin shape moved and a pin left out in the abstract.
"""
import os
import re
import subprocess
import sys

view, abstract, work = sys.argv[1:4]
os.makedirs(work, exist_ok=True)
text = open(view).read()
scale = 1000.0 if re.search(r'time_unit\s*:\s*"?1ns', text) else 1.0


def late(text):
    match = re.search(r'(cell_rise\s*\([^)]*\)\s*\{.*?values\s*\(\s*")([-0-9.eE]+)', text, re.S)
    value = float(match.group(2)) + 5.0 / scale
    return text[:match.start(2)] + f"{value:.6f}" + text[match.end(2):]


def no_arc(text):
    start = re.search(r"timing\s*\(\s*\)", text).start()
    depth = 0
    for end in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
    return text[:start] + text[end + 1:]


def renamed(text):
    match = re.search(r'\bpin\s*\(\s*"?([A-Za-z_][\w\[\]]*)"?\s*\)', text)
    return text[:match.start(1)] + match.group(1) + "_renamed" + text[match.end(1):]


def garbled(text):
    match = re.search(r'values\s*\(', text)
    return text[:match.end()] + "}" + text[match.end():]


cases = {"late": (late, "values FAIL"), "no_arc": (no_arc, "arcs FAIL"), "renamed": (renamed, "pins FAIL"),
         "garbled": (garbled, "cannot read")}
lef_text = open(abstract).read()


def moved_shape(text):
    match = re.search(r"RECT\s+(-?[\d.]+)", text[text.index("  PIN "):])
    start = text.index("  PIN ") + match.start(1)
    value = float(match.group(1)) + 0.036
    return text[:start] + f"{value:.4f}" + text[start + len(match.group(1)):]


def no_pin(text):
    match = re.search(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*$\n", text, re.S | re.M)
    return text[:match.start()] + text[match.end():]


lef_cases = {"moved_shape": (moved_shape, "lef_shapes FAIL"), "no_pin": (no_pin, "lef_pins FAIL")}
refused = 0
for name, (plant, expected) in list(cases.items()) + list(lef_cases.items()):
    is_lef = name in lef_cases
    faulty = os.path.join(work, f"{name}.{'lef' if is_lef else 'lib'}")
    with open(faulty, "w") as handle:
        handle.write(plant(lef_text if is_lef else text))
    command = ["--lef", abstract, faulty] if is_lef else [view, faulty]
    result = subprocess.run([sys.executable, "scripts/compare_views.py", *command], capture_output=True, text=True)
    output = result.stdout + result.stderr
    if result.returncode == 0:
        print(f"view_faults: {name} passed a planted fault")
    elif expected not in output:
        print(f"view_faults: {name} failed without '{expected}': {output.strip().splitlines()[-1:]}")
    else:
        print(f"view_faults: {name} refused: {[l for l in output.splitlines() if expected in l][0]}")
        refused += 1
total = len(cases) + len(lef_cases)
print(f"view_faults: {refused} of {total} planted faults refused")
sys.exit(0 if refused == total else 1)
