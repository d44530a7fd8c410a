#!/usr/bin/env python3
"""Show that a netlist's scan inputs reach registers only through scan data pins enabled by scan_en.

usage: scan_link_proof.py NETLIST MODULE
"""
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
INVERTING = re.compile(r"^INV")
SCAN_FLOP = re.compile(r"^SDFH[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
INPUT_PINS = {"A"}
OUTPUT_PINS = {"Y"}


def fail(text):
    print(f"scan_link_proof: FAIL {text}")
    sys.exit(1)


def read_module(path, module):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    found = re.search(r"\bmodule\s+" + re.escape(module) + r"\b(.*?)\bendmodule\b", text, flags=re.S)
    if not found:
        fail(f"module {module} not in {path}")
    body = found.group(1)
    header, _, statements = body.partition(";")
    instances = []
    aliases = []
    for statement in statements.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if re.match(r"^(input|output|inout|wire|tri)\b", statement):
            continue
        assign = re.match(r"^assign (\S+) = (\S+)$", statement)
        if assign:
            aliases.append((assign.group(1), assign.group(2)))
            continue
        instance = re.match(r"^(\S+) (\\?\S+) \((.*)\)$", statement)
        if not instance:
            fail(f"unparsed statement: {statement[:120]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", instance.group(3)):
            pins[pin] = net
        instances.append((instance.group(1), instance.group(2), pins))
    return instances, aliases


def main():
    if len(sys.argv) != 3:
        fail("usage: scan_link_proof.py NETLIST MODULE")
    instances, aliases = read_module(sys.argv[1], sys.argv[2])

    # nets joined by assign statements are one net
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for left, right in aliases:
        parent[root(left)] = root(right)

    loads = {}
    driver = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if not net:
                continue
            net = root(net)
            if pin in OUTPUT_PINS or pin in ("QN", "Q", "GCLK"):
                driver[net] = (cell, name, pin, pins)
            else:
                loads.setdefault(net, []).append((cell, name, pin, pins))

    scan_ins = sorted({root(n) for _, _, p in instances for n in p.values() if re.fullmatch(r"scan_in\[\d+\]", n)})
    if not scan_ins:
        fail("no scan_in port bit drives any cell")
    enable = root("scan_en")

    def traces_to_enable(net):
        inversions = 0
        for _ in range(64):
            if net == enable:
                return inversions % 2 == 0
            source = driver.get(net)
            if not source or not PASS_THROUGH.match(source[0]):
                return False
            if INVERTING.match(source[0]):
                inversions += 1
            net = root(source[3]["A"])
        return False

    faults = []
    counts = {}
    for port in scan_ins:
        reached = 0
        frontier = [port]
        seen = set()
        while frontier:
            net = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, name, pin, pins in loads.get(net, []):
                if PASS_THROUGH.match(cell) and pin in INPUT_PINS:
                    frontier.append(root(pins["Y"]))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    reached += 1
                    if not traces_to_enable(root(pins.get("SE", ""))):
                        faults.append(f"{name} takes {port} on SI but its SE is not scan_en")
                else:
                    faults.append(f"{port} reaches {cell} {name}/{pin}")
        if reached == 0:
            faults.append(f"{port} reaches no scan data pin")
        counts[port] = reached

    for fault in faults:
        print(f"scan_link_proof: {fault}")
    if faults:
        fail(f"{len(faults)} loads of the scan inputs are not scan data pins enabled by scan_en")
    summary = ", ".join(f"{port} {count}" for port, count in counts.items())
    print(f"scan_link_proof: pass, every load of the scan inputs is a scan data pin enabled by scan_en ({summary})")


main()
