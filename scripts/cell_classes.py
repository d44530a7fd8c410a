#!/usr/bin/env python3
# usage: cell_classes.py --top MODULE --synth SYNTH.v --lef LEF... [--partition MASTER] [--liberty LIB...]
#   [--power INSTANCES.tsv] --netlist [LABEL=]NETLIST... with the routed netlist last
# --power takes the power of each instance of the routed netlist (the sign-off power run's instances.tsv:
# instance, cell, internal, switching, leakage and total in W) and sums it by class
import argparse
import collections
import re
import sys
import time

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/"
                   r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|.)", re.S)
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
NUMBER = re.compile(r"\d+$")
CONSTANT = re.compile(r"(\d*)'[sS]?[bBoOdDhH]")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "tri", "supply0", "supply1"}

# buffers and delay cells, which a chain of hold buffers is traced through
DELAY_CELL = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDF")
DFF = re.compile(r"^DFF")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")
SRAM_PINS = [("addr_in", "address"), ("wd_in", "write data"), ("we_in", "write enable"), ("ce_in", "chip enable")]

# names that the flow scripts and the repair commands give the cells they add
ADDED = [
    ("clock_tree", re.compile(r"clkbuf_")),
    ("clock_sram", re.compile(r"(sram|bank)_clock_(buffer|feed)_\d+$")),
    ("clock_balance", re.compile(r"clock_balance_")),
    ("clock_trunk", re.compile(r"clock_(trunk|trunk_middle|tap_\w+|pin_\w+|delay_\d+)$")),
    ("hold", re.compile(r"hold\d+$")),
    ("repair_rebuffer", re.compile(r"rebuffer\d+$")),
    ("repair_load_slew", re.compile(r"load_slew\d+$")),
    ("repair_wire", re.compile(r"wire\d+$")),
    ("repair_remap", re.compile(r"remap\d+$")),
    ("port_buffer", re.compile(r"port_buffer\d+$")),
    ("lockup", re.compile(r"scan_lockup_(top_)?\d+$")),
]
LOCKUP = dict(ADDED)["lockup"]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def net_name(token):
    # \abc and abc are one identifier
    if token.startswith("\\") and IDENTIFIER.match(token[1:]):
        return token[1:]
    return token


def read_lefs(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        master = None
        pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                master = {"class": None, "pins": {}}
                masters[words[1]] = master
                pin = None
            elif master is None:
                continue
            elif words[0] == "PIN" and len(words) > 1:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "CLASS" and pin is None and master["class"] is None:
                master["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    if not masters:
        fail("no cell found in the LEF files")
    return masters


class Netlist:
    def __init__(self, path, top, label):
        self.path = path
        self.label = label
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = []
        self.read(top)

    def read(self, top):
        try:
            text = open(self.path).read()
        except OSError as error:
            fail(f"cannot read {self.path}: {error.strerror}")
        self.text = text
        self.tokens = [token for token in TOKEN.findall(text) if token]
        self.position = 0
        found = False
        while self.position < len(self.tokens):
            if self.take() != "module":
                self.position -= 1
                self.unparsed("a module")
            name = net_name(self.take())
            if name == top:
                self.module()
                found = True
            else:
                while self.take() != "endmodule":
                    pass
        if not found:
            fail(f"{self.path}: no module {top}")
        del self.tokens, self.text

    def take(self):
        if self.position >= len(self.tokens):
            fail(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.take()
        if token != wanted:
            self.position -= 1
            self.unparsed(f"'{wanted}'")

    def unparsed(self, wanted):
        # the line is found again only here, to keep the common path fast
        count = 0
        line = 1
        for match in TOKEN.finditer(self.text):
            if match.group(1):
                if count == self.position:
                    line = self.text.count("\n", 0, match.start()) + 1
                    break
                count += 1
        text = self.text.splitlines()[line - 1].strip() if self.text else ""
        fail(f"{self.path}:{line}: unparsed line, {wanted} expected: {text[:100]}")

    def name(self):
        token = self.take()
        if not (token.startswith("\\") or IDENTIFIER.match(token)) or token in KEYWORDS:
            self.position -= 1
            self.unparsed("a name")
        return token

    def number(self):
        token = self.take()
        if not NUMBER.match(token):
            self.position -= 1
            self.unparsed("a number")
        return int(token)

    def range(self):
        if self.tokens[self.position] != "[":
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def module(self):
        self.expect("(")
        header = []
        if self.tokens[self.position] != ")":
            header.append(net_name(self.name()))
            while self.take() == ",":
                header.append(net_name(self.name()))
            self.position -= 1
        self.expect(")")
        self.expect(";")
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(token)
            elif token == "assign":
                left = self.reference()
                self.expect("=")
                right = self.reference()
                self.expect(";")
                if len(left) != len(right):
                    self.position -= 1
                    self.unparsed("an assignment of equal widths")
                self.aliases.extend(zip(left, right))
            elif token.startswith("\\") or (IDENTIFIER.match(token) and token not in KEYWORDS):
                self.instance(token)
            else:
                self.position -= 1
                self.unparsed("a declaration or an instance")
        for port in header:
            if port not in self.ports:
                fail(f"{self.path}: port {port} has no direction")

    def declaration(self, kind):
        if self.tokens[self.position] in ("wire", "reg"):
            self.take()
        bounds = self.range()
        while True:
            name = net_name(self.name())
            if bounds:
                self.widths[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            if self.take() != ",":
                break
        self.position -= 1
        self.expect(";")

    def bits(self, name, bounds):
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def reference(self):
        token = self.take()
        if token == "{":
            bits = self.reference()
            while self.take() == ",":
                bits += self.reference()
            self.position -= 1
            self.expect("}")
            return bits
        constant = CONSTANT.match(token)
        if constant:
            return [f"'{token}"] * int(constant.group(1) or 1)
        self.position -= 1
        name = net_name(self.name())
        if self.tokens[self.position] == "[":
            self.take()
            msb = self.number()
            if self.tokens[self.position] == ":":
                self.take()
                lsb = self.number()
                self.expect("]")
                return self.bits(name, (msb, lsb))
            self.expect("]")
            return [f"{name}[{msb}]"]
        if name in self.widths:
            return self.bits(name, self.widths[name])
        return [name]

    def instance(self, master):
        name = plain(self.name())
        self.expect("(")
        pins = {}
        if self.tokens[self.position] != ")":
            while True:
                self.expect(".")
                pin = self.name()
                self.expect("(")
                if self.tokens[self.position] == ")":
                    bits = []
                else:
                    bits = self.reference()
                self.expect(")")
                pins[plain(pin)] = bits
                if self.take() != ",":
                    break
            self.position -= 1
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            fail(f"{self.path}: instance {name} is declared twice")
        self.instances[name] = (master, pins)


# drivers and loads of every net of one netlist
class Level:
    def __init__(self, netlist, lefs, partitions):
        self.netlist = netlist
        self.lefs = lefs
        self.partitions = partitions
        parent = {}

        def root(bit):
            while parent.get(bit, bit) != bit:
                bit = parent[bit]
            return bit

        for left, right in netlist.aliases:
            parent[root(left)] = root(right)
        self.root = root if parent else (lambda bit: bit)

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for port, direction in netlist.ports.items():
            bits = netlist.bits(port, netlist.widths[port]) if port in netlist.widths else [port]
            for bit in bits:
                if direction == "input":
                    self.drive(self.root(bit), (None, bit))
                else:
                    self.loads[self.root(bit)].append((None, bit))
        self.inputs = {}
        self.outputs = {}
        for name, (master, pins) in netlist.instances.items():
            inputs = []
            outputs = []
            for pin, bits in pins.items():
                direction = self.direction(master, pin)
                for index, bit in enumerate(bits):
                    if bit.startswith("'"):
                        continue
                    bit = self.root(bit)
                    label = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                    if direction == "OUTPUT":
                        self.drive(bit, (name, label))
                        outputs.append(bit)
                    else:
                        self.loads[bit].append((name, label))
                        inputs.append(bit)
            self.inputs[name] = inputs
            self.outputs[name] = outputs

    def drive(self, bit, source):
        if bit in self.driver:
            fail(f"{self.netlist.path}: net {bit} is driven by {self.show(self.driver[bit])} and {self.show(source)}")
        self.driver[bit] = source

    def direction(self, master, pin):
        cell = self.lefs.get(master)
        if cell is None:
            fail(f"{self.netlist.path}: master {master} is in no LEF file")
        direction = cell["pins"].get(pin)
        if direction is None:
            fail(f"{self.netlist.path}: pin {pin} of {master} has no direction in the LEF files")
        return direction

    def show(self, end):
        name, pin = end
        return f"port {pin}" if name is None else f"{name}/{pin}"

    def delay_cell(self, name):
        return bool(DELAY_CELL.match(self.netlist.instances[name][0]))

    def partition_pin(self, end):
        return end[0] is not None and self.netlist.instances[end[0]][0] in self.partitions

    # driver of a chain, backward through buffers and delay cells
    def start(self, name):
        seen = set()
        while name not in seen:
            seen.add(name)
            if len(self.inputs[name]) != 1:
                return None
            source = self.driver.get(self.inputs[name][0])
            if source is None or source[0] is None or not self.delay_cell(source[0]):
                return source
            name = source[0]
        return None

    # load pins and ports at the ends of a chain, forward through buffers and delay cells
    def ends(self, name):
        found = []
        queue = list(self.outputs[name])
        seen = set(queue)
        while queue:
            for load in self.loads.get(queue.pop(), ()):
                if load[0] is not None and self.delay_cell(load[0]):
                    for bit in self.outputs[load[0]]:
                        if bit not in seen:
                            seen.add(bit)
                            queue.append(bit)
                else:
                    found.append(load)
        return found

    def scan_end(self, end):
        name, pin = end
        if name is None:
            return pin.startswith("scan_out[")
        if self.partition_pin(end):
            return pin.startswith("scan_in[")
        return pin == "SI" or (pin == "D" and bool(LOCKUP.match(name)))

    def hold_class(self, name):
        start = self.start(name)
        ends = self.ends(name)
        if start is None:
            return None, "is a hold buffer on an undriven net"
        if not ends:
            return None, "is a hold buffer that drives nothing"
        touched = [start] + ends
        at_port = any(end[0] is None for end in touched)
        at_partition = any(self.partition_pin(end) for end in touched)
        if all(self.scan_end(end) for end in ends):
            return ("hold_scan_boundary" if at_port or at_partition else "hold_scan"), None
        if at_port and at_partition:
            return "hold_partition_port", None
        if at_partition:
            return "hold_partition", None
        if at_port:
            return "hold_port", None
        return "hold_inside", None

    def sequential(self, name):
        master = self.netlist.instances[name][0]
        if master in self.partitions or not standard(self.lefs, master, self.netlist.path):
            return True
        return any(pattern.match(master) for pattern in (SCAN_FLOP, DFF, LATCH, CLOCK_GATE))

    # timing endpoints past a chain end, forward through combinational cells
    def endpoints(self, end):
        found = set()
        queue = [end]
        seen = set()
        while queue:
            end = queue.pop()
            if end[0] is None or self.sequential(end[0]):
                found.add(end)
                continue
            for bit in self.outputs[end[0]]:
                if bit not in seen:
                    seen.add(bit)
                    queue.extend(self.loads.get(bit, ()))
        return found

    def endpoint_kind(self, end):
        name, pin = end
        if self.scan_end(end) or (name is not None and pin == "SE") or (self.partition_pin(end) and pin == "scan_en"):
            return "scan"
        if name is None:
            return "output_port"
        master = self.netlist.instances[name][0]
        group = re.sub(r"\[\d+\]$", "", pin)
        if master in self.partitions:
            return "partition_input" if group != "clk" else None
        if not standard(self.lefs, master, self.netlist.path):
            return ("sram", master, group) if group in dict(SRAM_PINS) else None
        if CLOCK_GATE.match(master) and pin == "ENA":
            return "clock_gate"
        if (SCAN_FLOP.match(master) or DFF.match(master)) and pin == "D":
            return "register"
        return None

    # driver of a scan chain, backward through buffers and inverters
    def launch(self, source):
        seen = set()
        while source is not None and source[0] is not None and source[0] not in seen:
            seen.add(source[0])
            if self.sequential(source[0]) or len(self.inputs[source[0]]) != 1:
                return source
            source = self.driver.get(self.inputs[source[0]][0])
        return source

    # A chain whose endpoints are all scan pins is a scan chain. Any other chain takes the first class in
    # the order of endpoint_rows that its endpoints or its start give.
    def endpoint_class(self, name):
        start = self.start(name)
        ends = set()
        for end in self.ends(name):
            ends |= self.endpoints(end)
        kinds = {}
        for end in sorted(ends, key=lambda end: (end[0] or "", end[1])):
            kind = self.endpoint_kind(end)
            if kind is None:
                return None, None, f"reaches {self.show(end)}, which is no endpoint of a class"
            pins = kinds.setdefault(kind, set())
            if end[0] is not None:
                pins.add((self.netlist.instances[end[0]][0], re.sub(r"\[\d+\]$", "", end[1])))
        if not kinds:
            return None, None, "reaches no endpoint"
        if set(kinds) == {"scan"}:
            launch = self.launch(start)
            if any(end is not None and (end[0] is None or self.partition_pin(end)) for end in [launch] + list(ends)):
                return "scan_boundary", kinds, None
            master = self.netlist.instances[launch[0]][0] if launch else ""
            if any(pattern.match(master) for pattern in (SCAN_FLOP, DFF, LATCH)):
                return "scan", kinds, None
            return None, None, f"is a scan chain that {self.show(start)} launches, which is no register"
        srams = sorted((kind for kind in kinds if isinstance(kind, tuple)), key=sram_order)
        if srams:
            return srams[0], kinds, None
        for kind in ("partition_input", "output_port"):
            if kind in kinds:
                return kind, kinds, None
        if self.partition_pin(start):
            return "partition_output", kinds, None
        if start[0] is None:
            return "input_port", kinds, None
        return ("clock_gate" if "clock_gate" in kinds else "register"), kinds, None


def sram_order(kind):
    return kind[1], [pin for pin, label in SRAM_PINS].index(kind[2])


# hold buffers by endpoint class, and the pins with a library hold check that each class reaches
class Endpoints:
    def __init__(self):
        self.counts = collections.Counter()
        self.misfits = []
        self.pins = collections.defaultdict(set)
        self.mixed = collections.Counter()
        self.macros = set()

    def add(self, level, name, master):
        key, kinds, reason = level.endpoint_class(name)
        if key is None:
            self.misfits.append(f"{name} ({master}) {reason}")
            return
        self.counts[key] += 1
        for kind, pins in kinds.items():
            if kind == key or key not in kinds:
                self.pins[key] |= {pin for pin in pins if pin[0] not in level.partitions}
        if len(kinds) > 1:
            self.mixed[frozenset(kinds)] += 1


def standard(lefs, master, path):
    cell = lefs.get(master)
    if cell is None:
        fail(f"{path}: master {master} is in no LEF file")
    return (cell["class"] or "").split()[0:1] == ["CORE"]


def classify(netlist, synth, lefs, partitions):
    level = Level(netlist, lefs, partitions)
    counts = collections.Counter()
    misfits = []
    added = set()
    assigned = {}
    endpoints = Endpoints()
    for name, (master, pins) in netlist.instances.items():
        if not standard(lefs, master, netlist.path):
            if synth.get(name) != master:
                misfits.append(f"{name} ({master}) is a macro that synthesis did not place")
            if master not in partitions:
                endpoints.macros.add(master)
            counts["macros"] += 1
            assigned[name] = "partitions" if master in partitions else "macros"
            continue
        kind = lefs[master]["class"]
        if kind == "CORE SPACER":
            counts["fillers"] += 1
            assigned[name] = "physical"
            continue
        if name in synth:
            if synth[name] == master:
                key = "synth_kept"
            elif DFF.match(synth[name]) and SCAN_FLOP.match(master):
                key = "synth_scan"
            else:
                key = "synth_resized"
            counts[key] += 1
            assigned[name] = key
            continue
        if kind == "CORE WELLTAP":
            key = "tap"
        elif kind in ("CORE TIEHIGH", "CORE TIELOW"):
            key = "tie"
        else:
            key = next((key for key, pattern in ADDED if pattern.match(name)), None)
        if key == "hold":
            key, reason = level.hold_class(name) if DELAY_CELL.match(master) else (None, "is named as a hold buffer")
            if key is None:
                misfits.append(f"{name} ({master}) {reason}")
                continue
            endpoints.add(level, name, master)
        if key is None:
            misfits.append(f"{name} ({master}) fits no class")
            continue
        counts[key] += 1
        added.add(name)
        assigned[name] = key

    # synthesized cells that the flow took out
    for name, master in synth.items():
        if name in netlist.instances:
            continue
        if not standard(lefs, master, "synthesis"):
            misfits.append(f"{name} ({master}) is a macro that is missing")
        elif lefs[master]["class"] in ("CORE TIEHIGH", "CORE TIELOW"):
            counts["removed_tie"] += 1
        elif re.match(r"^(BUF|INV|HB)", master):
            counts["removed_buffer"] += 1
        else:
            counts["removed_logic"] += 1
    return counts, misfits, added, endpoints, assigned


POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


# power of each instance in mW, from the sign-off power run's table
def read_power(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != POWER_HEADER:
        fail(f"{path}: the first line is not the header " + " ".join(POWER_HEADER))
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(POWER_HEADER):
                raise ValueError
            values = [float(field) * 1e3 for field in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        if fields[0] in power:
            fail(f"{path}:{number}: {fields[0]} is listed twice")
        power[fields[0]] = (fields[1], values)
    if not power:
        fail(f"{path}: no instance")
    return power


# the routed netlist's power by the classes of its cells; cells that only the layout holds (fillers,
# decaps, taps) may stand in the power table without the netlist
def power_lines(path, assigned, lefs, netlist, rows):
    power = read_power(path)
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    faults = []
    for name, key in assigned.items():
        if name not in power:
            faults.append(f"{name} has no row in {path}")
            continue
        master, values = power.pop(name)
        if master != netlist.instances[name][0]:
            faults.append(f"{name} is {master} in {path} and {netlist.instances[name][0]} in the netlist")
        line = sums[key]
        line[0] += 1
        for index, value in enumerate(values, 1):
            line[index] += value
    for name, (master, values) in power.items():
        cell = lefs.get(master)
        if cell is None or cell["class"] not in ("CORE SPACER", "CORE WELLTAP"):
            faults.append(f"{name} ({master}) of {path} is not in the routed netlist")
            continue
        line = sums["physical"]
        line[0] += 1
        for index, value in enumerate(values, 1):
            line[index] += value
    for fault in faults[:20]:
        print(f"cell_classes: {fault}", file=sys.stderr)
    if faults:
        fail(f"{len(faults)} instances of the power table and the routed netlist do not match")
    labels = [("partitions", "partitions"), ("macros", "macros")] + [(key, label) for key, label in rows] + \
        [("physical", "cells of the layout only (fillers, decaps, taps)")]
    labels = [(key, label) for key, label in labels if key in sums and key != "tap"] + \
        ([("tap", "tap cells")] if "tap" in sums else [])
    labels.sort(key=lambda item: item[0] == "physical")
    unknown = set(sums) - {key for key, label in labels}
    if unknown:
        fail("power of classes without a row: " + ", ".join(sorted(unknown)))
    lines = [["power by class, mW", "cells", "internal", "switching", "leakage", "total"]]
    for key, label in labels:
        count, *values = sums[key]
        lines.append([label, count] + [f"{value:.3f}" for value in values])
    totals = [sum(sums[key][index] for key in sums) for index in range(5)]
    lines.append(["all instances", int(totals[0])] + [f"{value:.3f}" for value in totals[1:]])
    return lines


def rows_for(partitions, top):
    boundary = "at ports or partition pins" if partitions else "at ports"
    rows = [
        ("synth_kept", "synthesized, unchanged"),
        ("synth_resized", "synthesized, resized"),
        ("synth_scan", "synthesized, swapped for scan flip-flops"),
        ("clock_tree", "clock tree buffers"),
        ("clock_sram", "sram clock buffers"),
        ("clock_balance", "clock balance buffers"),
        ("clock_trunk", "clock trunk, taps and delay cells"),
        ("hold_scan", "hold buffers, scan shift hops"),
        ("hold_scan_boundary", f"hold buffers, scan shift {boundary}"),
        ("hold_inside", f"hold buffers, functional inside {top}"),
        ("hold_port", "hold buffers, functional at ports"),
    ]
    if partitions:
        rows += [
            ("hold_partition", "hold buffers, functional at partition pins"),
            ("hold_partition_port", "hold buffers, functional at partition pins and ports"),
        ]
    rows += [
        ("repair_rebuffer", "repair buffers, rebuffer"),
        ("repair_load_slew", "repair buffers, load_slew"),
        ("repair_wire", "repair buffers, wire"),
        ("repair_remap", "logic remapped by repair, remap"),
        ("port_buffer", "port buffers"),
        ("lockup", "lockup latches"),
        ("tie", "tie cells"),
        ("tap", "tap cells"),
    ]
    return rows


def endpoint_rows(partitions, macros):
    boundary = "at ports or partition pins" if partitions else "at ports"
    rows = []
    for master in sorted(macros):
        for pin, label in SRAM_PINS:
            rows.append((("sram", master, pin), f"{master} {label} ({pin})", "macro hold, typical view only"))
    if partitions:
        rows.append(("partition_input", "partition inputs", "clock skew to the partitions at FF"))
    rows.append(("output_port", "output ports", "minimum output delay"))
    if partitions:
        rows.append(("partition_output", "partition outputs", "clock skew from the partitions at FF"))
    rows += [
        ("input_port", "input ports", "minimum input delay"),
        ("clock_gate", "clock gate enables", "clock gate hold at FF"),
        ("register", "register data inputs", "flip-flop hold at FF"),
        ("scan", "scan shift hops", "clock skew between leaves at FF"),
        ("scan_boundary", f"scan shift {boundary}", "minimum delays in shift mode"),
    ]
    return rows


# range of the hold checks of the wanted (cell, pin) pairs, in ps
def read_holds(paths, wanted):
    element = re.compile(r"/\*.*?\*/|(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*\"?([^;\"]*?)\"?\s*;"
                         r"|values\s*\(([^()]*)\)", re.S)
    found = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        scale = None
        groups = []
        hold = False
        for match in element.finditer(text):
            group, name, attribute, value, values = match.groups()
            if group:
                groups.append((group, name.strip().strip('"')))
            elif match.group(0) == "}":
                if groups and groups.pop()[0] == "timing":
                    hold = False
            elif attribute == "time_unit":
                unit = re.fullmatch(r"(\d+)(ps|ns)", value.strip())
                if not unit:
                    fail(f"{path}: time unit {value} not understood")
                scale = int(unit.group(1)) * (1000 if unit.group(2) == "ns" else 1)
            elif attribute == "timing_type":
                hold = value.strip().startswith("hold_")
            elif values is not None and hold:
                names = dict(groups)
                pin = names.get("pin") or names.get("bus")
                if (names.get("cell"), pin) not in wanted:
                    continue
                if scale is None:
                    fail(f"{path}: no time unit ahead of the cell {names['cell']}")
                numbers = [float(number) * scale for number in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", values)]
                low, high = found.get((names["cell"], pin), (min(numbers), max(numbers)))
                found[(names["cell"], pin)] = (min(low, *numbers), max(high, *numbers))
    missing = sorted(wanted - set(found))
    if missing:
        fail("no hold check in the Liberty files for " + ", ".join(f"{master}/{pin}" for master, pin in missing[:5]))
    return found


# columns from text on are left aligned
def table(lines, columns, text=None):
    widths = [max(len(str(line[i])) for line in lines if line) for i in range(columns)]
    output = []
    for line in lines:
        if not line:
            output.append("")
            continue
        cells = [str(cell).ljust(width) if index == 0 or index >= (text or columns) else str(cell).rjust(width)
                 for index, (cell, width) in enumerate(zip(line, widths))]
        output.append("  ".join(cells).rstrip())
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--lef", nargs="+", action="extend", required=True)
    parser.add_argument("--partition", action="append", default=[])
    parser.add_argument("--liberty", nargs="+", action="extend", default=[])
    parser.add_argument("--power")
    parser.add_argument("--netlist", nargs="+", action="extend", required=True)
    options = parser.parse_args()
    began = time.monotonic()

    lefs = read_lefs(options.lef)
    synthesized = Netlist(options.synth, options.top, "synthesis")
    synth = {name: master for name, (master, pins) in synthesized.instances.items()}
    synth_cells = sum(1 for master in synth.values() if standard(lefs, master, options.synth))
    if not synth_cells:
        fail(f"{options.synth}: no standard cell")

    stages = []
    flow_cells = []
    endpoints = []
    for argument in options.netlist:
        label, _, path = argument.rpartition("=")
        netlist = Netlist(path, options.top, label or path.rsplit("/", 1)[-1].removesuffix(".v"))
        counts, misfits, added, found, assigned = classify(netlist, synth, lefs, set(options.partition))
        for partition in options.partition:
            if not any(master == partition for master, pins in netlist.instances.values()):
                fail(f"{path}: no instance of partition {partition}")
        stages.append((netlist, counts, misfits))
        flow_cells.append(added)
        endpoints.append(found)
        last = set(netlist.instances)
        if options.power and argument == options.netlist[-1]:
            routed_power = power_lines(options.power, assigned, lefs, netlist, rows_for(options.partition, options.top))
        netlist.instances = None

    # flow cells of each stage that are gone from the routed netlist
    for (netlist, counts, misfits), added in zip(stages[:-1], flow_cells):
        counts["gone"] = len(added - last)

    rows = rows_for(options.partition, options.top)
    added_keys = [key for key, label in rows if not key.startswith("synth_")]
    header = ["class"] + [netlist.label for netlist, counts, misfits in stages]
    lines = [header]
    for key, label in rows:
        lines.append([label] + [counts[key] for netlist, counts, misfits in stages])
    lines.append(["fits no class"] + [len(misfits) for netlist, counts, misfits in stages])
    totals = []
    for netlist, counts, misfits in stages:
        totals.append(sum(counts[key] for key, label in rows) + len(misfits))
    lines.append(["standard cells"] + totals)
    lines.append(["standard cells less taps"] + [total - counts["tap"] for (netlist, counts, misfits), total
                                                 in zip(stages, totals)])
    lines.append([])

    # the account from synthesis to each netlist
    lines.append(["synthesized standard cells"] + [synth_cells] * len(stages))
    for key, label in (("removed_buffer", "removed, buffers and inverters"), ("removed_tie", "removed, tie cells"),
                       ("removed_logic", "removed, other logic")):
        lines.append([label] + [-counts[key] if counts[key] else 0 for netlist, counts, misfits in stages])
    added = [sum(counts[key] for key in added_keys) + len(misfits) for netlist, counts, misfits in stages]
    lines.append(["added by the flow"] + [f"+{count}" for count in added])
    lines.append(["standard cells"] + totals)
    lines.append([])
    lines.append(["fillers and decaps, not counted"] + [counts["fillers"] for netlist, counts, misfits in stages])
    lines.append(["macros, not counted"] + [counts["macros"] for netlist, counts, misfits in stages])
    if len(stages) > 1:
        lines.append(["flow cells gone by the last netlist"] + [counts["gone"] for netlist, counts, misfits in stages[:-1]]
                     + ["-"])

    print(f"cell classes of {options.top} against {options.synth}")
    for netlist, counts, misfits in stages:
        print(f"  {netlist.label}: {netlist.path}")
    print()
    print(table(lines, len(header)))

    # hold buffers by the endpoints that their chains reach
    macros = set().union(*(found.macros for found in endpoints))
    endpoint_lines = [["hold buffers by endpoint"] + header[1:] + (["library hold, ps"] if options.liberty else [])
                      + ["set by"]]
    holds = read_holds(options.liberty, set().union(*endpoints[-1].pins.values())) if options.liberty else {}
    for key, label, reason in endpoint_rows(options.partition, macros):
        line = [label] + [found.counts[key] for found in endpoints]
        if options.liberty:
            ranges = [holds[pin] for pin in endpoints[-1].pins[key]]
            low = min((low for low, high in ranges), default=None)
            high = max((high for low, high in ranges), default=None)
            line.append("-" if low is None else f"{low:.1f}" if low == high else f"{low:.1f} to {high:.1f}")
        endpoint_lines.append(line + [reason])
    blank = [""] * (len(endpoint_lines[0]) - len(stages) - 1)
    hold_keys = [key for key, label in rows if key.startswith("hold_")]
    hold_totals = [sum(counts[key] for key in hold_keys) for netlist, counts, misfits in stages]
    endpoint_totals = [sum(found.counts.values()) for found in endpoints]
    endpoint_lines.append(["fits no endpoint class"] + [len(found.misfits) for found in endpoints] + blank)
    endpoint_lines.append(["hold buffers"] + endpoint_totals + blank)
    endpoint_lines.append(["hold buffers in the cell classes"] + hold_totals + blank)
    endpoint_lines.append(["reach more than one class"] + [sum(found.mixed.values()) for found in endpoints] + blank)
    print()
    print(table(endpoint_lines, len(endpoint_lines[0]), text=len(endpoint_lines[0]) - 1))
    labels = {key: label for key, label, reason in endpoint_rows(options.partition, macros)}
    labels["scan"] = "scan pins"
    for kinds, count in sorted(endpoints[-1].mixed.items(), key=lambda item: -item[1]):
        print(f"  {stages[-1][0].label}, {count} reach " + " and ".join(sorted(labels[kind] for kind in kinds)))
    if options.power:
        print()
        print(f"power of {stages[-1][0].label} from {options.power}")
        print(table(routed_power, len(routed_power[0])))

    # the account must close exactly in every column
    faults = []
    for (netlist, counts, misfits), total, count in zip(stages, totals, added):
        removed = counts["removed_buffer"] + counts["removed_tie"] + counts["removed_logic"]
        kept = counts["synth_kept"] + counts["synth_resized"] + counts["synth_scan"]
        if kept + removed != synth_cells or synth_cells - removed + count != total:
            faults.append(f"{netlist.label}: {synth_cells} synthesized - {removed} removed + {count} added "
                          f"is not {total} cells")
        if total == 0:
            faults.append(f"{netlist.label}: no standard cell")
        for misfit in misfits[:20]:
            faults.append(f"{netlist.label}: {misfit}")
        if len(misfits) > 20:
            faults.append(f"{netlist.label}: {len(misfits) - 20} more cells fit no class")
    for (netlist, counts, misfits), found, total, hold_total in zip(stages, endpoints, endpoint_totals, hold_totals):
        for misfit in found.misfits[:20]:
            faults.append(f"{netlist.label}: {misfit}")
        if len(found.misfits) > 20:
            faults.append(f"{netlist.label}: {len(found.misfits) - 20} more hold buffers fit no endpoint class")
        if total != hold_total:
            faults.append(f"{netlist.label}: {total} hold buffers by endpoint against {hold_total} in the cell classes")
    print(f"cell_classes: {len(stages) + 1} netlists read in {time.monotonic() - began:.1f} s", file=sys.stderr)
    misfit_count = sum(len(misfits) for netlist, counts, misfits in stages)
    endpoint_misfits = sum(len(found.misfits) for found in endpoints)
    if faults:
        for fault in faults:
            print(f"cell_classes: {fault}", file=sys.stderr)
        if misfit_count:
            fail(f"{misfit_count} cells fit no class")
        if endpoint_misfits:
            fail(f"{endpoint_misfits} of {sum(hold_totals)} hold buffers fit no endpoint class")
        fail("the account does not close")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        sys.exit(f"cell_classes: FAIL {failure}")
