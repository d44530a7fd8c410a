#!/usr/bin/env python3
"""Compare the boundary arcs of two timing views of one block.

usage: compare_views.py OLD.lib NEW.lib [--tolerance-ps PS]
       compare_views.py --lef OLD.lef NEW.lef

Every pin must have the same arcs (related pin, type and sense) in both views, and every delay,
transition and constraint table must agree within the tolerance. The writer of a view picks each
table's slew and load points itself, so both tables are read at the points of either one, inside the
range that both cover. Prints one line per kind of difference and ends with 'compare_views: pass' or
'compare_views: FAIL'. Two abstracts are equal when their macro lines, obstructions and every pin with
its shapes are, in whatever order the pins stand.
"""
import argparse
import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def axis(attribute):
    if not attribute:
        return None
    return [float(n) for n in attribute[0][0].split(",") if n.strip()]


def lookup(table, x, y):
    """Bilinear reading of a table at (x, y), with x on index_1 and y on index_2."""
    (first, second), rows = table
    if first is None:
        return rows[0][0]
    if second is None:
        line = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return between(first, line, x)
    return between(first, [between(second, row, y) for row in rows], x)


def between(points, values, x):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if x <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (x - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])


def sample(old, new):
    """Points inside the range of both tables, on either table's axes."""
    axes = []
    for n in (0, 1):
        a, b = old[0][n], new[0][n]
        if a is None or b is None:
            axes.append([0.0])
            continue
        low, high = max(min(a), min(b)), min(max(a), max(b))
        axes.append(sorted({p for p in a + b if low <= p <= high}) or [low])
    return [(x, y) for x in axes[0] for y in axes[1]]


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group():
        nonlocal position
        node = {"groups": [], "attributes": {}}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"][name] = value
                continue
            if tokens[position] != "(":
                raise ValueError(f"{path}: cannot read near '{name} {tokens[position]}'")
            arguments = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    arguments.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group()
                child["kind"] = name
                child["name"] = ",".join(arguments)
                node["groups"].append(child)
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attributes"].setdefault(name, []).append(arguments)
        return node

    root = group()
    units = 1.0
    library = next((g for g in root["groups"] if g["kind"] == "library"), None)
    if library is None:
        sys.exit(f"compare_views: {path} holds no library")
    unit = library["attributes"].get("time_unit", "1ns")
    units = {"1ns": 1000.0, "1ps": 1.0, "10ps": 10.0, "100ps": 100.0}.get(unit)
    if units is None:
        sys.exit(f"compare_views: {path}: unknown time unit {unit}")
    arcs = {}
    pins = set()
    templates = {}
    for template in (g for g in library["groups"] if g["kind"] == "lu_table_template"):
        templates[template["name"]] = [axis(template["attributes"].get(f"index_{n}")) for n in (1, 2)]

    def walk(node, cell):
        for child in node["groups"]:
            if child["kind"] == "cell":
                walk(child, child["name"])
            elif child["kind"] in ("pin", "bus", "bundle"):
                if child["kind"] == "pin":
                    pins.add((cell, child["name"]))
                for timing in (g for g in child["groups"] if g["kind"] == "timing"):
                    key = (cell, child["name"], timing["attributes"].get("related_pin", ""),
                           timing["attributes"].get("timing_type", "combinational"),
                           timing["attributes"].get("timing_sense", ""))
                    values = {}
                    for table in (g for g in timing["groups"] if g["kind"] in TABLES):
                        rows = []
                        for row in table["attributes"].get("values", []):
                            for item in row:
                                rows.append([float(n) * units for n in item.split(",") if n.strip()])
                        indices = templates.get(table["name"], [None, None])
                        indices = [axis(table["attributes"].get(f"index_{n}")) or indices[n - 1] for n in (1, 2)]
                        values[table["kind"]] = (indices, rows)
                    # a pin can hold several groups of one arc, such as the rising and falling ones
                    while key in arcs:
                        key = key[:5] + (len(key) - 4,)
                    arcs[key] = values
                walk(child, cell)
    walk(library, "")
    return pins, arcs


def lef_parts(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", text, re.S | re.M):
        pins[match.group(1)] = match.group(2)
    rest = re.sub(r"^\s*PIN (\S+)\n.*?^\s*END \1\s*$\n?", "", text, flags=re.S | re.M)
    rest = "\n".join(line.strip() for line in rest.splitlines() if line.strip())
    if not pins:
        raise ValueError(f"{path} holds no pin")
    return pins, rest


def compare_lef(old, new):
    try:
        old_pins, old_rest = lef_parts(old)
        new_pins, new_rest = lef_parts(new)
    except (OSError, ValueError) as error:
        print(f"compare_views: FAIL, cannot read the abstracts ({error})")
        return 1
    failed = False
    if set(old_pins) != set(new_pins):
        print(f"lef_pins FAIL: {len(set(old_pins) - set(new_pins))} only in {old}, {len(set(new_pins) - set(old_pins))} only in {new}")
        failed = True
    differ = sorted(name for name in set(old_pins) & set(new_pins) if old_pins[name] != new_pins[name])
    if differ:
        print(f"lef_shapes FAIL: {len(differ)} pins differ, such as {differ[:3]}")
        failed = True
    elif not failed:
        print(f"lef_pins pass: {len(old_pins)} pins with equal shapes")
    if old_rest != new_rest:
        print("lef_macro FAIL: the macro lines or obstructions differ")
        failed = True
    else:
        print("lef_macro pass: macro lines and obstructions equal")
    print(f"compare_views: {'FAIL' if failed else 'pass'}")
    return 1 if failed else 0


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--lef":
        sys.exit(compare_lef(sys.argv[2], sys.argv[3]))
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--tolerance-ps", type=float, default=1.0)
    args = parser.parse_args()
    try:
        old_pins, old_arcs = parse(args.old)
        new_pins, new_arcs = parse(args.new)
    except (ValueError, IndexError, KeyError) as error:
        print(f"compare_views: FAIL, cannot read the views ({error})")
        sys.exit(1)
    if not old_arcs:
        sys.exit(f"compare_views: {args.old} holds no timing arc")
    failed = False
    if old_pins != new_pins:
        print(f"pins FAIL: {len(old_pins - new_pins)} only in {args.old}, {len(new_pins - old_pins)} only in {args.new}")
        failed = True
    else:
        print(f"pins pass: {len(old_pins)} in both")
    missing = sorted(set(old_arcs) - set(new_arcs))
    extra = sorted(set(new_arcs) - set(old_arcs))
    if missing or extra:
        print(f"arcs FAIL: {len(missing)} only in {args.old} (such as {missing[:1]}), {len(extra)} only in {args.new} (such as {extra[:1]})")
        failed = True
    else:
        print(f"arcs pass: {len(old_arcs)} in both")
    worst = (0.0, None)
    changed = 0
    for key in sorted(set(old_arcs) & set(new_arcs)):
        for table in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            old = old_arcs[key].get(table)
            new = new_arcs[key].get(table)
            if old is None or new is None or [a is None for a in old[0]] != [a is None for a in new[0]]:
                print(f"tables FAIL: {table} of {key[1]} from {key[2]} ({key[3]}) is not in both views alike")
                failed = True
                continue
            difference = max(abs(lookup(old, x, y) - lookup(new, x, y)) for x, y in sample(old, new))
            if difference > 0:
                changed += 1
            if difference > worst[0]:
                worst = (difference, f"{table} of {key[1]} from {key[2] or '-'} ({key[3]})")
    verdict = "pass" if worst[0] <= args.tolerance_ps else "FAIL"
    failed |= verdict == "FAIL"
    print(f"values {verdict}: {changed} tables differ, the most by {worst[0]:.2f} ps"
          + (f" ({worst[1]})" if worst[1] else "") + f", tolerance {args.tolerance_ps:g} ps")
    print(f"compare_views: {'FAIL' if failed else 'pass'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
