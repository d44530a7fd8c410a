#!/usr/bin/env python3
# usage: block_targets.py, with PART_LAYOUT and TOP_LAYOUT (outputs of check_layout.tcl), PART_REPORT and
# TOP_REPORT (sign-off report.json of each level) and PART_DEF and TOP_DEF (the routed DEFs) set
import hashlib
import json
import os
import re
import sys

SLVT_LIMIT = 28.0
PARTITIONS = 4
RAILS = ("VDD", "VSS")
IR_LIMITS = {"tsb_part": 1.0, "tsb_top": 2.0}
IR_TOTAL = 3.0

missed = 0


def judge(name, ok, text):
    global missed
    print(f"{name:<14} {'pass' if ok else 'FAIL'} {text}")
    if not ok:
        missed += 1


def layout_figures(path, level):
    try:
        with open(path) as layout:
            text = layout.read()
    except OSError as error:
        return None, f"{path} unreadable ({error.strerror})"
    found = re.findall(rf"^figures {level} cells (\d+) slvt (\d+)$", text, re.M)
    if len(found) != 1:
        return None, f"no cell figures of {level} in {path}"
    if not re.search(rf"^check_layout: {level},", text, re.M):
        return None, f"the check of {level} in {path} did not finish"
    cells, slvt = (int(value) for value in found[0])
    return (cells, slvt), None


def read_report(path, level):
    try:
        with open(path) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        return None, f"{path} unreadable ({error})"
    if report.get("top") != level:
        return None, f"{path} is a report of {report.get('top')}, not {level}"
    return report, None


# static drop per rail, in percent, from the items of the ir check
def drops(report, path):
    ir = report.get("checks", {}).get("ir")
    if not isinstance(ir, dict) or ir.get("status") not in ("pass", "fail"):
        return None, f"{path} has no ir result"
    figures = {}
    for item in ir.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        match = re.match(r"([0-9.]+) % ", item.get("text", ""))
        if rail in RAILS and match:
            figures[rail] = float(match.group(1))
    lacking = [rail for rail in RAILS if rail not in figures]
    if lacking:
        return None, f"{path} gives no drop on {', '.join(lacking)}"
    return figures, None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as layout:
        for chunk in iter(lambda: layout.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# SLVT share of the whole block, each partition counted once per instance
counts = {}
faults = []
for level, variable in (("tsb_part", "PART_LAYOUT"), ("tsb_top", "TOP_LAYOUT")):
    figures, fault = layout_figures(os.environ[variable], level)
    if fault:
        faults.append(fault)
    else:
        counts[level] = figures
if faults:
    judge("slvt_block", False, "; ".join(faults))
else:
    cells = PARTITIONS * counts["tsb_part"][0] + counts["tsb_top"][0]
    slvt = PARTITIONS * counts["tsb_part"][1] + counts["tsb_top"][1]
    share = 100.0 * slvt / cells if cells else 100.0
    judge("slvt_block", cells > 0 and share <= SLVT_LIMIT,
          f"{slvt} of {cells} cells SLVT ({share:.1f}%), {PARTITIONS} x {counts['tsb_part'][0]} partition "
          f"and {counts['tsb_top'][0]} top cells, limit {SLVT_LIMIT:.0f}%")

# static IR drop of each level against its share, and of both levels together
levels = {}
reports = {}
for level, variable in (("tsb_part", "PART_REPORT"), ("tsb_top", "TOP_REPORT")):
    path = os.environ[variable]
    report, fault = read_report(path, level)
    if not fault:
        reports[level] = report
        figures, fault = drops(report, path)
    name = "ir_part" if level == "tsb_part" else "ir_top"
    if fault:
        judge(name, False, fault)
        continue
    levels[level] = figures
    limit = IR_LIMITS[level]
    judge(name, all(figures[rail] <= limit for rail in RAILS),
          ", ".join(f"{rail} {figures[rail]:.2f}%" for rail in RAILS) + f", limit {limit:.0f}%")

if len(levels) == 2:
    totals = {rail: levels["tsb_part"][rail] + levels["tsb_top"][rail] for rail in RAILS}
    judge("ir_sum", all(total <= IR_TOTAL for total in totals.values()),
          ", ".join(f"{rail} {totals[rail]:.2f}%" for rail in RAILS)
          + f" (worst drop in the partition plus worst at the top), limit {IR_TOTAL:.0f}%")
else:
    judge("ir_sum", False, "the drop of a level is missing")

# the drop must come from a sign-off run on the routed DEF checked here
stale = []
for level, variable in (("tsb_part", "PART_DEF"), ("tsb_top", "TOP_DEF")):
    if level not in reports:
        stale.append(f"no {level} report")
        continue
    recorded = [digest for path, digest in reports[level].get("inputs", {}).items() if path.endswith(f"{level}.def")]
    try:
        current = sha256(os.environ[variable])
    except OSError as error:
        stale.append(f"{os.environ[variable]} unreadable ({error.strerror})")
        continue
    # a change configuration's report also holds the start of its frozen table
    if current not in recorded:
        stale.append(f"the {level} report judged another {level}.def than {os.environ[variable]}")
judge("ir_layout", not stale, "; ".join(stale) if stale else "both reports judged the routed DEFs checked here")

if missed:
    print(f"block_targets: {missed} targets missed")
    sys.exit(1)
print("block_targets: all targets met")
