#!/usr/bin/env python3
# usage: flat_report.py FLAT_DIR, where FLAT_DIR holds one folder per mode and corner from scripts/flat_timing.tcl
import csv
import math
import os
import sys

SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
CONTEXTS = ["u_part0", "u_part1", "u_part2", "u_part3"]
LEVELS = CONTEXTS + ["top"]
# setup is judged at the slow corner, hold at both
JUDGED = {"setup": ["func_slow", "shift_slow"], "hold": SESSIONS}
BUDGET_STEP = 5


def fail(message):
    sys.exit(f"flat_report: {message}")


def table(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{path} has no rows")
    return rows


def number(text, where):
    if text == "-":
        return None
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is no number")
    if math.isnan(value):
        fail(f"{where}: not a number")
    return value


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def lowest(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def layout(rows, header):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if i else str(cell).ljust(width)
                       for i, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    return "\n".join(lines)


def round_budget(value):
    return max(0, BUDGET_STEP * round(value / BUDGET_STEP))


def main():
    if len(sys.argv) != 2:
        fail("usage: flat_report.py FLAT_DIR")
    root = sys.argv[1]
    runs = {}
    for session in SESSIONS:
        folder = os.path.join(root, session)
        runs[session] = {name: table(folder, name + ".tsv")
                         for name in ("summary", "levels", "clocks", "ports", "worst_paths")}

    out = []
    verdicts = []

    # whole block
    rows = []
    for session in SESSIONS:
        summary = runs[session]["summary"][0]
        rows.append([session, summary["setup_wns_ps"], summary["setup_tns_ps"], summary["setup_failing"],
                     summary["hold_wns_ps"], summary["hold_tns_ps"], summary["hold_failing"],
                     summary["unconstrained"], summary["seconds"]])
    out += ["Whole block (ps; setup counts at the slow corner only)", "",
            layout(rows, ["session", "setup_wns", "setup_tns", "failing", "hold_wns", "hold_tns", "failing",
                          "unconstrained", "seconds"]), ""]

    # each level, with the verdicts
    rows = []
    for level in LEVELS:
        row = [level]
        for check, side in (("setup", "setup_ps"), ("hold", "hold_ps")):
            for session in JUDGED[check]:
                found = [r for r in runs[session]["levels"] if r["level"] == level]
                if len(found) != 1:
                    fail(f"{session}/levels.tsv has no single row for {level}")
                slack = number(found[0][side], f"{session} {level}")
                row.append(ps(slack))
                verdicts.append((f"{check} {session} {level}", slack))
        rows.append(row)
    header = ["level"] + [f"setup_{s}" for s in JUDGED["setup"]] + [f"hold_{s}" for s in JUDGED["hold"]]
    out += ["Worst slack at the endpoints of each level (ps)", "", layout(rows, header), ""]

    # ports of every context, merged
    ports = {}
    for session in ("func_slow", "func_fast"):
        for row in runs[session]["ports"]:
            key = row["port"]
            entry = ports.setdefault(key, {"interface": row["interface"], "direction": row["direction"],
                                           "budget": number(row["budget_ps"], key), "setup": {}, "hold": {},
                                           "sides": {}})
            where = f"{session} {row['context']} {key}"
            hold = number(row["hold_ps"], where)
            previous = entry["hold"].get(row["context"])
            entry["hold"][row["context"]] = lowest([hold, previous]) if previous is not None else hold
            if session == "func_slow":
                entry["setup"][row["context"]] = number(row["setup_ps"], where)
                entry["sides"][row["context"]] = (number(row["partition_side_ps"], where),
                                                  number(row["top_side_ps"], where))
    for key, entry in ports.items():
        if set(entry["setup"]) != set(CONTEXTS):
            fail(f"port {key} lacks a context")

    # interfaces by context
    groups = {}
    for key, entry in ports.items():
        groups.setdefault((entry["interface"], entry["direction"], entry["budget"]), []).append(key)
    rows = []
    for (interface, direction, budget), names in sorted(groups.items()):
        row = [interface, direction, len(names), f"{budget:.0f}"]
        for context in CONTEXTS:
            row.append(ps(lowest(ports[name]["setup"][context] for name in names)))
        for context in CONTEXTS:
            row.append(ps(lowest(ports[name]["hold"][context] for name in names)))
        rows.append(row)
    header = ["interface", "dir", "pins", "budget"] + [f"setup_{c[-5:]}" for c in CONTEXTS] + \
        [f"hold_{c[-5:]}" for c in CONTEXTS]
    out += ["Partition pins by interface, func mode: worst setup at the slow corner and worst hold of both "
            "corners, through the pin (ps)", "", layout(rows, header), ""]

    untimed = sorted(f"{row['context']}/{row['port']}" for row in runs["func_slow"]["ports"]
                     if row["setup_ps"] == "-" and row["hold_ps"] == "-")
    out += [f"Partition pins without a timed path in func mode: {len(untimed)}",
            "  " + (" ".join(untimed) if untimed else "none"), ""]

    # clocks
    for session in ("func_slow", "func_fast"):
        rows = [[r["level"], r["flops"], r["entry_ps"], r["min_ps"], r["mean_ps"], r["max_ps"], r["skew_ps"]]
                for r in runs[session]["clocks"]]
        out += [f"Clock arrival at the flip-flops, {session} (ps; entry is the partition's clock pin)", "",
                layout(rows, ["level", "flops", "entry", "min", "mean", "max", "skew"]), ""]

    # worst paths
    for session, check in (("func_slow", "setup"), ("func_slow", "hold"), ("func_fast", "hold"),
                           ("shift_slow", "setup")):
        rows = [[r["slack_ps"], r["levels"], r["startpoint"], r["endpoint"]]
                for r in runs[session]["worst_paths"] if r["check"] == check][:5]
        out += [f"Worst {check} paths, {session}", "", layout(rows, ["slack", "levels", "startpoint", "endpoint"]), ""]

    # second budget set. Each group of pins keeps one budget, moved by half the difference between its worst
    # partition side and its worst top side over the four contexts, so that both sides keep the same margin.
    proposal = []
    for (interface, direction, budget), names in sorted(groups.items()):
        sides = [(ports[name]["sides"][context], f"{context}/{name}") for name in names for context in CONTEXTS]
        sides = [(side, pin) for side, pin in sides if side[0] is not None]
        if not sides:
            proposal.append([interface, direction, len(names), f"{budget:.0f}", "-", "-", "-", "-", "-",
                             f"{budget:.0f}", "-"])
            continue
        partition_side, partition_pin = min((side[0], pin) for side, pin in sides)
        top_side, top_pin = min((side[1], pin) for side, pin in sides)
        shift = (partition_side - top_side) / 2
        proposed = round_budget(budget + shift)
        margin = min(partition_side - (proposed - budget), top_side + (proposed - budget))
        proposal.append([interface, direction, len(names), f"{budget:.0f}", ps(partition_side), partition_pin,
                         ps(top_side), top_pin, ps(shift), f"{proposed:.0f}", ps(margin)])
    header = ["interface", "direction", "pins", "budget_ps", "partition_side_ps", "at", "top_side_ps", "at",
              "shift_ps", "proposed_ps", "margin_ps"]
    with open(os.path.join(root, "budget_proposal.tsv"), "w") as stream:
        stream.write("# generated by scripts/flat_report.py from the flat run in func mode at the slow corner\n")
        stream.write("\t".join(header) + "\n")
        for row in proposal:
            stream.write("\t".join(str(cell) for cell in row) + "\n")
    out += ["Proposed second budget set (func, slow corner; a group's budget moves by half of its worst partition "
            "side less its worst top side)", "", layout(proposal, header), ""]

    with open(os.path.join(root, "ports.tsv"), "w") as stream:
        stream.write("# generated by scripts/flat_report.py from the flat runs in func mode\n")
        stream.write("\t".join(["port", "interface", "direction", "budget_ps"] + [f"setup_{c}_ps" for c in CONTEXTS]
                               + [f"hold_{c}_ps" for c in CONTEXTS]
                               + ["worst_context", "partition_side_ps", "top_side_ps"]) + "\n")
        for key in sorted(ports):
            entry = ports[key]
            timed = [c for c in CONTEXTS if entry["setup"][c] is not None]
            worst = min(timed, key=lambda c: entry["setup"][c]) if timed else None
            sides = entry["sides"][worst] if worst else (None, None)
            stream.write("\t".join([key, entry["interface"], entry["direction"], f"{entry['budget']:.0f}"]
                                   + [ps(entry["setup"][c]) for c in CONTEXTS] + [ps(entry["hold"][c]) for c in CONTEXTS]
                                   + [worst or "-", ps(sides[0]), ps(sides[1])]) + "\n")

    # verdicts
    lines = []
    for name, slack in verdicts:
        state = "FAIL" if slack is None or slack < 0 else "pass"
        lines.append(f"flat: {name:28s} {ps(slack):>8s} ps  {state}")
    out = lines + [""] + out
    with open(os.path.join(root, "report.txt"), "w") as stream:
        stream.write("\n".join(out))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
