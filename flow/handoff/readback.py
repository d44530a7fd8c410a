#!/usr/bin/env python3
# usage: readback.py --handoff DIR --figures signoff.csv [--record-name LEVEL=NAME].. [--plant DIR] TIMING.tsv..
import argparse
import csv
import hashlib
import os
import shutil
import sys

LEVELS = ["tsb_part", "tsb_top"]
VIEWS = [f"{corner}_{mode}" for corner in ["ss", "tt", "ff"] for mode in ["func", "shift"]]
TOLERANCE = 0.01


def expected_files():
    files = []
    for level in LEVELS:
        files += [f"{level}/{level}{extension}" for extension in [".gds", ".lef", ".v", ".spef"]]
        files += [f"{level}/{level}_{view}{extension}" for view in VIEWS for extension in [".lib", ".sdc"]]
    return files


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_files(handoff, manifest):
    if not os.path.isfile(manifest):
        return [f"{manifest} is missing"]
    with open(manifest) as file:
        rows = list(csv.DictReader(file, delimiter="\t"))
    problems = []
    listed = {row["file"]: row["sha256"] for row in rows}
    for name in expected_files():
        if name not in listed:
            problems.append(f"{name} is not in the manifest")
    for folder, _, names in os.walk(handoff):
        for name in names:
            relative = os.path.relpath(os.path.join(folder, name), handoff)
            if relative != "MANIFEST.tsv" and relative not in listed:
                problems.append(f"{relative} is not in the manifest")
    for name, digest in listed.items():
        path = os.path.join(handoff, name)
        if not os.path.isfile(path):
            problems.append(f"{name} is missing")
        elif checksum(path) != digest:
            problems.append(f"{name} differs from the manifest")
    return problems


def read_figures(path):
    figures = {}
    with open(path) as file:
        for row in csv.DictReader(file):
            figures[(row["name"], row["figure"])] = float(row["value"])
    return figures


def read_sessions(paths):
    sessions = {}
    problems = []
    for path in paths:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            problems.append(f"{path} is missing or empty")
            continue
        with open(path) as file:
            for line in file:
                level, mode, corner, setup, hold = line.rstrip("\n").split("\t")
                sessions[(level, mode, corner)] = (float(setup), float(hold))
    return sessions, problems


def missing_sessions(sessions):
    problems = []
    for level in LEVELS:
        for view in VIEWS:
            corner, mode = view.split("_")
            if (level, mode, corner) not in sessions:
                problems.append(f"no timing of {level} in {mode} mode at {corner}")
    return problems


def compare(sessions, figures):
    lines = []
    problems = []
    for level in LEVELS:
        name = RECORD_NAMES.get(level, level)
        try:
            period = figures[(name, "period_ns")] * 1000
            signed = {side: figures[(name, f"{side}_slack_ns")] * 1000 for side in ["setup", "hold"]}
        except KeyError as missing:
            problems.append(f"sign-off figure {missing} is missing")
            continue
        limit = TOLERANCE * period
        for index, side in enumerate(["setup", "hold"]):
            mine = [(value[index], mode, corner) for (name, mode, corner), value in sessions.items() if name == level]
            if not mine:
                continue
            worst, mode, corner = min(mine)
            difference = worst - signed[side]
            verdict = "pass" if abs(difference) <= limit else "FAIL"
            lines.append(f"{level:9} {side:6} {worst:9.1f} {signed[side]:9.1f} {difference:+8.1f} {limit:6.2f}  "
                         f"{mode} {corner}  {verdict}")
            if verdict != "pass":
                problems.append(f"{level} {side} slack {worst:.1f} ps differs from sign-off's {signed[side]:.1f} ps "
                                f"by more than {limit:.2f} ps")
    return lines, problems


def judge(handoff, manifest, figures, sessions, unread):
    problems = check_files(handoff, manifest) + unread + missing_sessions(sessions)
    lines, compared = compare(sessions, figures)
    return lines, problems + compared


parser = argparse.ArgumentParser()
parser.add_argument("--handoff", required=True)
parser.add_argument("--figures", required=True)
parser.add_argument("--plant")
parser.add_argument("--record-name", action="append", default=[])
parser.add_argument("timing", nargs="+")
args = parser.parse_args()

# a changed design is judged against the record rows of its own sign-off configuration
RECORD_NAMES = {}
for pair in args.record_name:
    level, _, name = pair.partition("=")
    if level not in LEVELS or not name:
        sys.exit(f"readback: --record-name {pair} is not LEVEL=NAME with a level of {LEVELS}")
    RECORD_NAMES[level] = name
manifest = os.path.join(args.handoff, "MANIFEST.tsv")
figures = read_figures(args.figures)
sessions, unread = read_sessions(args.timing)

if args.plant:
    baseline = judge(args.handoff, manifest, figures, sessions, unread)[1]
    if baseline:
        sys.exit(f"readback_faults: the read-back must pass before faults are planted: {baseline[0]}")
    # a folder without one of its files, sign-off figures moved by twice the tolerance and one session left
    # out must each fail
    os.makedirs(args.plant, exist_ok=True)
    planted = os.path.join(args.plant, "handoff")
    shutil.rmtree(planted, ignore_errors=True)
    for name in expected_files()[1:]:
        os.makedirs(os.path.join(planted, os.path.dirname(name)), exist_ok=True)
        os.symlink(os.path.abspath(os.path.join(args.handoff, name)), os.path.join(planted, name))
    shutil.copy(manifest, planted)
    moved = dict(figures)
    for level in LEVELS:
        name = RECORD_NAMES.get(level, level)
        moved[(name, "setup_slack_ns")] += 2 * TOLERANCE * moved[(name, "period_ns")]
    with open(os.path.join(args.plant, "signoff.csv"), "w") as file:
        file.write("name,figure,value\n")
        for (name, figure), value in sorted(moved.items()):
            file.write(f"{name},{figure},{value}\n")
    dropped = dict(sessions)
    dropped.pop(("tsb_top", "func", "ss"))
    cases = {
        "missing file": judge(planted, os.path.join(planted, "MANIFEST.tsv"), figures, sessions, unread),
        "moved figures": judge(args.handoff, manifest, moved, sessions, unread),
        "missing session": judge(args.handoff, manifest, figures, dropped, unread),
    }
    missed = 0
    for case, (_, problems) in cases.items():
        if problems:
            print(f"readback_faults: {case} caught: {problems[0]}")
        else:
            print(f"readback_faults: {case} NOT caught")
            missed += 1
    sys.exit(1 if missed else 0)

lines, problems = judge(args.handoff, manifest, figures, sessions, unread)
print("sessions (ps)")
print(f"{'level':9} {'mode':6} {'corner':6} {'setup':>9} {'hold':>9}")
for (level, mode, corner), (setup, hold) in sorted(sessions.items()):
    print(f"{level:9} {mode:6} {corner:6} {setup:9.1f} {hold:9.1f}")
print()
print(f"worst against {args.figures} (ps)")
for level, name in RECORD_NAMES.items():
    print(f"{level} is judged against the record rows of {name}")
print(f"{'level':9} {'slack':6} {'readback':>9} {'signoff':>9} {'diff':>8} {'limit':>6}  where")
for line in lines:
    print(line)
print()
for problem in problems:
    print(f"readback: {problem}")
print(f"readback: {'PASS' if not problems else 'FAIL'}, {len(expected_files())} files and {len(sessions)} timing sessions")
sys.exit(1 if problems else 0)
