#!/usr/bin/env python3
"""DEF edits for routing the nets of a change while every other wire stays where it is.

usage: held_def.py hold PLACED.def ROUTE_NETS SHUT_CELLS MARKERS OUT.def OUT_NETS TECH.lef CELL.lef...
       held_def.py splice PLACED.def ROUTED.def ROUTE_NETS OUT.def

hold: every routed net that is not named in ROUTE_NETS moves to SPECIALNETS with its wires written
as special wires (each segment at its layer's width, with the same extensions, patches as rectangles),
so that the router takes them as fixed shapes and routes only the named nets. Special wiring keeps only
the default spacing, so a held clock wire gets no more than that from a new one. A net whose wire on the
two lowest layers crosses a cell named in SHUT_CELLS, whose pins the router found shut in on an
earlier try, is released too, and so is one whose wire lies within 0.1 um of a marker that an
earlier try left (the router's report MARKERS). Clock nets and the nets of the block's pins are never
released. OUT_NETS lists every net to route.
splice: the named nets' entries of ROUTED.def replace theirs in PLACED.def.
"""
import re
import sys


def sections(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start) + len("\nEND NETS")
    return start, end


def entries(block):
    """Net entries of a NETS section, as (name, text) in order."""
    body = block[block.index(";") + 1:block.rindex("\nEND NETS")]
    out = []
    for chunk in re.split(r"\n    - ", body)[1:]:
        name = chunk.split(None, 1)[0]
        out.append((name, "    - " + chunk.rstrip()))
    return out


def layer_rules(lef):
    """Default width and spacing of each routing layer, in um."""
    widths = {}
    spacings = {}
    layer = None
    for line in open(lef):
        fields = line.split()
        if fields[:1] == ["LAYER"] and len(fields) > 1:
            layer = fields[1]
        elif fields[:1] == ["WIDTH"] and layer and layer not in widths:
            widths[layer] = float(fields[1].rstrip(";"))
        elif fields[:1] == ["SPACING"] and layer and layer not in spacings:
            spacings[layer] = float(fields[1].rstrip(";"))
        elif fields[:1] == ["END"] and len(fields) > 1 and fields[1] == layer:
            layer = None
    return widths, spacings


def held_widths(text, widths, spacings, units):
    """Width of a held wire on each layer, in database units: the default rule's, or a non-default rule's."""
    rules = {None: {layer: int(round(width * units)) for layer, width in widths.items()}}
    if "\nNONDEFAULTRULES " in text:
        block = text[text.index("\nNONDEFAULTRULES "):text.index("\nEND NONDEFAULTRULES")]
        for rule in re.split(r"\n    - ", block)[1:]:
            name = rule.split()[0]
            rules[name] = dict(rules[None])
            for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", rule):
                if layer in spacings:
                    rules[name][layer] = int(width)
    return rules


POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(\d+))?\s*\)")


def special_wiring(text, rules, units):
    """Regular ROUTED wiring of one net as special wiring statements."""
    rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
    widths = rules[rule.group(1) if rule else None]
    routing = text[text.index("+ ROUTED") + len("+ ROUTED"):]
    routing = re.split(r"\n\s*\+ (?!ROUTED)", routing)[0]
    statements = re.split(r"\bNEW\b", routing)
    out = []
    for statement in statements:
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = statement.split(None, 1)[1] if len(tokens) > 1 else ""
        width = rules[None][layer] if "TAPER" in rest else widths[layer]
        rest = re.sub(r"\b(TAPER|TAPERRULE \S+|MASK \d+|VIRTUAL)\b", "", rest)
        half = width // 2
        points = []
        x = y = None
        patches = []
        via = None
        for match in re.finditer(r"\(\s*[^)]*\)\s*RECT\s*\(([^)]*)\)|\([^)]*\)|[A-Za-z_][\w\[\]]*", rest):
            token = match.group(0)
            if match.group(1) is not None:
                head = POINT.match(token)
                x = int(head.group(1)) if head.group(1) != "*" else x
                y = int(head.group(2)) if head.group(2) != "*" else y
                dx1, dy1, dx2, dy2 = (int(v) for v in match.group(1).split())
                patches.append(f"+ RECT {layer} ( {x + dx1} {y + dy1} ) ( {x + dx2} {y + dy2} )")
                continue
            point = POINT.match(token)
            if point:
                x = int(point.group(1)) if point.group(1) != "*" else x
                y = int(point.group(2)) if point.group(2) != "*" else y
                extension = point.group(3) if point.group(3) is not None else str(half)
                points.append(f"( {x} {y} {extension} )")
            else:
                via = token
        if len(points) >= 2:
            out.append(f"{layer} {width} {' '.join(points)}")
        if via is not None:
            out.append(f"{layer} 0 ( {x} {y} ) {via}")
        out.extend(patches)
    wires = [w for w in out if not w.startswith("+ RECT")]
    rects = [w for w in out if w.startswith("+ RECT")]
    wiring = ""
    if wires:
        wiring = "\n      + ROUTED " + "\n      NEW ".join(wires)
    if rects:
        wiring += "\n      " + "\n      ".join(rects)
    return wiring


def cell_sizes(lefs):
    sizes = {}
    for lef in lefs:
        macro = None
        for line in open(lef):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))
    return sizes


def cell_boxes(text, names, sizes, units, margin):
    boxes = []
    block = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", block):
        if match.group(1) not in names:
            continue
        width, height = sizes[match.group(2)]
        x, y = int(match.group(3)), int(match.group(4))
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x - margin, y - margin, x + int(width * units) + margin, y + int(height * units) + margin))
    return boxes


def shapes(entry, rules, units, layers):
    """Rectangles of a net's wires, vias and patches on the given layers (a via by its lower layer)."""
    found = []
    for line in special_wiring(entry, rules, units).splitlines():
        rect = re.search(r"\+ RECT (M\d+) \(\s*(-?\d+) (-?\d+)\s*\) \(\s*(-?\d+) (-?\d+)\s*\)", line)
        if rect:
            if rect.group(1) in layers:
                x1, y1, x2, y2 = (int(v) for v in rect.groups()[1:])
                found.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            continue
        wire = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+(.*)", line)
        if not wire or wire.group(1) not in layers:
            continue
        points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", wire.group(3))]
        half = int(wire.group(2)) // 2 or units // 20
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        found.append((min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half))
    return found


def violation_boxes(report, units, margin):
    boxes = []
    for match in re.finditer(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", open(report).read()):
        x1, y1, x2, y2 = (int(float(v) * units) for v in match.groups())
        boxes.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    return boxes


def crosses(rectangles, boxes):
    return any(x1 < bx2 and bx1 < x2 and y1 < by2 and by1 < y2
               for x1, y1, x2, y2 in rectangles for bx1, by1, bx2, by2 in boxes)


def hold(placed, route_names, shut_names, report, out, out_names, lef, *cell_lefs):
    text = open(placed).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rules = held_widths(text, *layer_rules(lef), units)
    route = set(open(route_names).read().split())
    shut = set(open(shut_names).read().split())
    cell_box = cell_boxes(text, shut, cell_sizes(cell_lefs), units, margin=units // 20)
    marker_box = violation_boxes(report, units, margin=units // 10)
    start, end = sections(text)
    regular = []
    special = []
    released = 0
    for name, entry in entries(text[start:end]):
        # clock nets and nets of the block's pins are never released, since they set its views
        fixed = "+ USE CLOCK" in entry or "( PIN " in entry.split("+")[0]
        if (cell_box or marker_box) and name not in route and "+ ROUTED" in entry and not fixed:
            if crosses(shapes(entry, rules, units, ("M1", "M2")), cell_box) or \
                    crosses(shapes(entry, rules, units, tuple(rules[None])), marker_box):
                route.add(name)
                released += 1
                entry = entry.split("+ ROUTED")[0].rstrip() + " ;"
        if name in route or "+ ROUTED" not in entry:
            regular.append(entry)
            continue
        head = entry.split("+ ROUTED")[0].rstrip()
        head = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", head)
        special.append(head + special_wiring(entry, rules, units) + " ;")
    nets = f"\nNETS {len(regular)} ;\n" + "\n".join(regular) + "\nEND NETS"
    text = text[:start] + nets + text[end:]
    match = re.search(r"\nSPECIALNETS (\d+) ;", text)
    count = int(match.group(1)) + len(special)
    close = text.index("\nEND SPECIALNETS", match.end())
    text = text[:match.start()] + f"\nSPECIALNETS {count} ;" + text[match.end():close] + "\n" + \
        "\n".join(special) + text[close:]
    open(out, "w").write(text)
    with open(out_names, "w") as handle:
        handle.write("\n".join(sorted(route)) + "\n")
    print(f"held_def: {len(special)} nets held as special wiring, {len(regular)} left to route, {released} of "
          f"them released, whose wire crosses one of {len(shut)} shut-in cells or {len(marker_box)} markers")


def splice(placed, routed, route_names, out):
    text = open(placed).read()
    route = set(open(route_names).read().split())
    routed_text = open(routed).read()
    start, end = sections(routed_text)
    new = {name: entry for name, entry in entries(routed_text[start:end]) if name in route}
    missing = route - set(new)
    if missing:
        sys.exit(f"held_def: {len(missing)} nets to route are missing from {routed}, such as {sorted(missing)[:3]}")
    start, end = sections(text)
    kept = []
    for name, entry in entries(text[start:end]):
        kept.append(new[name] if name in route else entry)
    body = "\n".join(kept)
    text = text[:start] + f"\nNETS {len(kept)} ;\n" + body + "\nEND NETS" + text[end:]
    open(out, "w").write(text)
    print(f"held_def: {len(new)} routed nets spliced into {out}")


if __name__ == "__main__":
    if len(sys.argv) >= 9 and sys.argv[1] == "hold":
        hold(*sys.argv[2:])
    elif len(sys.argv) == 6 and sys.argv[1] == "splice":
        splice(*sys.argv[2:])
    else:
        sys.exit(__doc__)
