#!/usr/bin/env python3
"""Plan the gates of the negative-t change in the routed partition netlist of release 1.2.

Net names do not survive synthesis, so both netlists are simulated on the same random register
states, inputs and SRAM outputs (drawn from their names), and nets are found by their values. The
change clears a lane's win register whenever it loads a negative t. For each lane the script finds
the input of the register's own logic where a term of the negative test gives exactly the next state
of the patched netlist, and writes the gates that form it. With --candidates it only lists the nets
that can carry each lane word bit, whose arrival times then choose among them.
"""

import argparse
import gzip
import hashlib
import re
import sys

WIDTH = 256
ALL = (1 << WIDTH) - 1


def drawn(name):
    return int.from_bytes(hashlib.sha256(name.encode()).digest(), "big")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            depth = 0
            end = match.end() - 1
            for end in range(match.end() - 1, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                chunk = body[pin.end():pin.end() + 4000].split("timing")[0]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', chunk)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', chunk)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            sequential = bool(re.search(r'\b(ff|latch|statetable|clock_gating_integrated_cell)\b', body))
            cells[name] = (pins, sequential)
    return cells


def compile_function(text):
    """Liberty boolean function to a Python expression over a dict v of bit vectors."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take()
        if token == "!":
            result = f"(ALL^{factor()})"
        elif token == "(":
            result = expression()
            take()
        elif token == "1":
            result = "ALL"
        elif token == "0":
            result = "0"
        else:
            result = f"v['{token}']"
        while peek() == "'":
            take()
            result = f"(ALL^{result})"
        return result

    def product():
        result = factor()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            result = f"({result}&{factor()})"
        return result

    def exclusive():
        result = product()
        while peek() == "^":
            take()
            result = f"({result}^{product()})"
        return result

    def expression():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result}|{exclusive()})"
        return result

    return compile(expression(), text, "eval")


class Netlist:
    def __init__(self, path, liberty):
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");") + 2:]
        pattern = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s+\((.*?)\);\s*$", re.S | re.M)
        self.instances = []
        for match in pattern.finditer(body):
            cell, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                value = pin.group(2).strip()
                if value.startswith("{"):
                    pins[pin.group(1)] = [n.strip().lstrip("\\") for n in value[1:-1].split(",")]
                else:
                    pins[pin.group(1)] = value.lstrip("\\")
            self.instances.append((cell, name.lstrip("\\"), pins))
        self.cells = liberty(set(cell for cell, _, _ in self.instances))
        self.pins_of = {name: pins for _, name, pins in self.instances}
        self.value = {}
        self.driver = {}
        self.loads = {}
        self.state = {}
        self.gate = {}
        pending = []
        for cell, name, pins in self.instances:
            if cell not in self.cells:
                # srams and other macros: every output bit is drawn from its pin's name
                for pin, net in pins.items():
                    nets = net if isinstance(net, list) else [net]
                    for index, bit in enumerate(reversed(nets)):
                        if pin.startswith(("rd_out", "Q")):
                            self.value[bit] = drawn(f"{name}/{pin}/{index}")
                            self.driver[bit] = (name, pin)
                        else:
                            self.loads.setdefault(bit, []).append((name, pin))
                continue
            lib_pins, sequential = self.cells[cell]
            outputs = [p for p, (d, _) in lib_pins.items() if d == "output" and p in pins]
            inputs = [p for p, (d, _) in lib_pins.items() if d == "input" and p in pins]
            for pin in inputs:
                self.loads.setdefault(pins[pin], []).append((name, pin))
            for pin in outputs:
                self.driver[pins[pin]] = (name, pin)
            if sequential:
                self.state[name] = drawn(name.split("$")[0])
                for pin in outputs:
                    self.value[pins[pin]] = self.state[name] ^ ALL if pin.startswith("QN") else self.state[name]
            elif outputs:
                functions = {p: compile_function(lib_pins[p][1]) for p in outputs}
                self.gate[name] = (cell, pins, inputs, outputs, functions)
                pending.append(name)
        self.order = []
        while pending:
            left = []
            for name in pending:
                _, pins, inputs, _, _ = self.gate[name]
                if all(pins[p] in self.value or pins[p] not in self.driver for p in inputs):
                    self.evaluate(name, self.value)
                    self.order.append(name)
                else:
                    left.append(name)
            if len(left) == len(pending):
                sys.exit(f"nets: {len(left)} gates of {path} form a loop")
            pending = left
        self.by_base = {}
        for name in self.state:
            self.by_base.setdefault(name.split("$")[0], []).append(name)
        self.by_value = {}
        for net, bits in self.value.items():
            self.by_value.setdefault(bits, []).append(net)

    def evaluate(self, name, values, forced=None):
        _, pins, inputs, outputs, functions = self.gate[name]
        v = {}
        for pin in inputs:
            if forced and (name, pin) in forced:
                v[pin] = forced[(name, pin)]
            else:
                net = pins[pin]
                if net not in values:
                    values[net] = self.value.get(net, drawn(net))
                v[pin] = values[net]
        for pin in outputs:
            values[pins[pin]] = eval(functions[pin], {"ALL": ALL}, {"v": v}) & ALL

    def register(self, base):
        found = self.by_base.get(base, [])
        if len(found) != 1:
            sys.exit(f"nets: {base} matches {len(found)} registers")
        return found[0]

    def bits(self, base):
        return self.state[self.register(base)]

    def cone(self, net):
        seen = set()
        stack = [net]
        while stack:
            n = stack.pop()
            name = self.driver.get(n, ("", ""))[0]
            if name not in self.gate or name in seen:
                continue
            seen.add(name)
            _, pins, inputs, _, _ = self.gate[name]
            stack.extend(pins[p] for p in inputs)
        return seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of release 1.2")
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--candidates", help="write the nets that can carry each lane word bit, and stop")
    parser.add_argument("--arrivals", help="latest arrival of each candidate net, in ps")
    parser.add_argument("--out")
    args = parser.parse_args()

    liberty_cache = {}

    def liberty(wanted):
        missing = wanted - set(liberty_cache)
        if missing:
            liberty_cache.update(read_liberty(args.liberty, missing))
        return {c: liberty_cache[c] for c in wanted if c in liberty_cache}

    routed = Netlist(args.netlist, liberty)
    slot = [routed.bits(f"u_stack_issue.current_slot[{k}]") for k in range(3)]

    def selected(s):
        term = ALL
        for k in range(3):
            term &= slot[k] if (s >> k) & 1 else slot[k] ^ ALL
        return term

    def word_bit(lane, bit):
        return [routed.register(f"u_step_in.g_slot[{s}].slot_beat[{32 + 32 * lane + bit}]") for s in range(8)]

    # every lane word bit: nets that carry it, or a partial selection and terms for the slots left out
    literals = {}
    for lane in range(8):
        for bit in range(32):
            registers = word_bit(lane, bit)
            words = [routed.state[r] for r in registers]
            expected = 0
            for s in range(8):
                expected |= selected(s) & words[s]
            options = [(n, 0) for n in routed.by_value.get(expected, [])]
            options += [(n, 1) for n in routed.by_value.get(expected ^ ALL, [])]
            partial = None
            if not options:
                if bit == 31:
                    sys.exit(f"nets: lane {lane} has no net for its sign")
                for subset in range(1, 255):
                    signature = 0
                    for s in range(8):
                        if subset >> s & 1:
                            signature |= selected(s) & words[s]
                    for polarity, value in ((0, signature), (1, signature ^ ALL)):
                        nets = routed.by_value.get(value, [])
                        if nets and (partial is None or bin(subset).count("1") > bin(partial[0]).count("1")):
                            partial = (subset, polarity, nets[0])
                if partial is None:
                    sys.exit(f"nets: lane {lane} bit {bit} has no net and no partial selection")
            literals[(lane, bit)] = (expected, options, partial, registers)

    if args.candidates:
        with open(args.candidates, "w") as handle:
            for (lane, bit), (_, options, _, _) in sorted(literals.items()):
                for net, _ in options:
                    handle.write(f"{net}\n")
            for s in range(8):
                for net in routed.by_value.get(selected(s) ^ ALL, []):
                    handle.write(f"{net}\n")
        print(f"nets: {sum(len(o) for _, o, _, _ in literals.values())} candidate nets for 256 lane word bits")
        return

    arrival = {}
    slack = {}
    if args.arrivals:
        with open(args.arrivals) as handle:
            for line in handle:
                net, late, worst = line.split()
                arrival[net] = float(late)
                slack[net] = float(worst)

    reference = Netlist(args.reference, liberty)
    state_bits = [routed.bits(f"u_commit.state[{k}]") for k in range(2)]
    data_valid = routed.bits("u_arbiter.hit_return_commit")

    cells_out = []
    rewires = []
    count = {}

    def gate(group, master, inputs):
        number = count.setdefault(group, 0)
        count[group] += 1
        name = f"eco1_{group}_{number}"
        net = f"eco1_{group}_net{number}"
        cells_out.append((name, master, inputs + [("Y", net)], group))
        return net

    # A tap slows the net that it joins, so the copy of a bit with the most slack is taken, and of
    # those the earliest.
    def earliest(options):
        return min(options, key=lambda option: (-slack.get(option[0], 0.0), arrival.get(option[0], 0.0), option[1], option[0]))

    def simulate_new(netlist_values, plan_cells):
        values = dict(netlist_values)
        for name, master, connections, _ in plan_cells:
            lib_pins, _ = liberty_cache[master]
            v = {pin: values.get(net, 0) for pin, net in connections if lib_pins[pin][0] == "input"}
            out = [net for pin, net in connections if lib_pins[pin][0] == "output"][0]
            function = compile_function([f for p, (d, f) in lib_pins.items() if d == "output"][0])
            values[out] = eval(function, {"ALL": ALL}, {"v": v}) & ALL
        return values

    liberty({"OR5x1_ASAP7_75t_R", "OR4x1_ASAP7_75t_R", "OR3x1_ASAP7_75t_R", "OR2x2_ASAP7_75t_R",
             "NAND2x1_ASAP7_75t_R", "NAND3x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "NOR3x1_ASAP7_75t_R",
             "INVx1_ASAP7_75t_R", "AND2x2_ASAP7_75t_R", "OAI21x1_ASAP7_75t_R", "OA21x2_ASAP7_75t_R",
             "AND2x2_ASAP7_75t_SL", "OR2x2_ASAP7_75t_SL"})

    # the load condition of the win registers, state WAIT with the committed t returning, in the encoding
    # that the patched netlist confirms below
    enables = []
    for wait in (1, 2):
        term = data_valid
        for k in range(2):
            term &= state_bits[k] if (wait >> k) & 1 else state_bits[k] ^ ALL
        enables.append((wait, term))

    enable_net = None
    for lane in range(8):
        register = routed.register(f"u_commit.win_mask[{lane}]")
        d_net = routed.pins_of[register]["D"]
        expected_d = reference.value[reference.pins_of[reference.register(f"u_commit.win_mask[{lane}]")]["D"]]

        sign = literals[(lane, 31)][0]
        magnitude = 0
        for bit in range(31):
            magnitude |= literals[(lane, bit)][0]
        negative = sign & magnitude

        # the register's own logic: gates whose every load lies in it
        lane_cone = routed.cone(d_net)
        own = set()
        changed = True
        while changed:
            changed = False
            for member in lane_cone - own:
                _, pins, _, outputs, _ = routed.gate[member]
                if all((load == (register, "D")) or load[0] in own for load in routed.loads.get(pins[outputs[0]], [])):
                    own.add(member)
                    changed = True
        own_order = [g for g in routed.order if g in own]
        levels = {}
        for member in reversed(own_order):
            _, pins, _, outputs, _ = routed.gate[member]
            out = pins[outputs[0]]
            levels[member] = 1 + max([0] + [levels[l[0]] for l in routed.loads.get(out, []) if l[0] in levels])

        # the entry pins, and for each net the terms that give the patched next state when put on it
        entries = {}
        for member in own_order:
            _, pins, inputs, _, _ = routed.gate[member]
            for pin in inputs:
                net = pins[pin]
                if routed.driver.get(net, ("", ""))[0] not in own:
                    entries.setdefault(net, []).append((member, pin))
        entries[d_net] = [(register, "D")]
        levels[register] = 0
        found = []
        for net, pins in entries.items():
            value = routed.value.get(net, drawn(net))
            for kind, wait, term in [("and_not", None, negative), ("or", None, negative)] + \
                    [(k, w, e & negative) for w, e in enables for k in ("and_not", "or")]:
                forced_value = value & (term ^ ALL) if kind == "and_not" else value | term
                forced = {pin: forced_value for pin in pins}
                values = {d_net: forced_value}
                if net != d_net:
                    for member in own_order:
                        routed.evaluate(member, values, forced)
                if values[d_net] == expected_d:
                    depth = max(levels[m] for m, _ in pins)
                    found.append((depth, wait is not None, net, pins, kind, wait))
        if not found:
            sys.exit(f"nets: no input of win_mask[{lane}]'s logic takes the change")
        depth, uses_enable, net, pins, kind, wait = min(found, key=lambda f: (f[0], f[1], len(f[3])))

        # or of the magnitude bits, from the earliest nets
        positives = []
        negatives = []
        for bit in range(31):
            expected, options, partial, registers = literals[(lane, bit)]
            if options:
                chosen, polarity = earliest(options)
                (negatives if polarity else positives).append(chosen)
                continue
            subset, polarity, partial_net = partial
            (negatives if polarity else positives).append(partial_net)
            for s in range(8):
                if subset >> s & 1:
                    continue
                deselect = routed.by_value.get(selected(s) ^ ALL, [])
                if not deselect:
                    sys.exit(f"nets: no net for current_slot != {s}")
                term_net = gate(f"lane{lane}", "NOR2x1_ASAP7_75t_R",
                                [("A", earliest([(n, 0) for n in deselect])[0]),
                                 ("B", routed.pins_of[registers[s]]["QN"])])
                positives.append(term_net)
        while negatives:
            group, negatives = negatives[:3], negatives[3:]
            if len(group) == 1:
                positives.append(gate(f"lane{lane}", "INVx1_ASAP7_75t_R", [("A", group[0])]))
            else:
                master = "NAND3x1_ASAP7_75t_R" if len(group) == 3 else "NAND2x1_ASAP7_75t_R"
                positives.append(gate(f"lane{lane}", master, list(zip("ABC", group))))
        widths = {5: "OR5x1_ASAP7_75t_R", 4: "OR4x1_ASAP7_75t_R", 3: "OR3x1_ASAP7_75t_R", 2: "OR2x2_ASAP7_75t_R"}
        positives.sort(key=lambda n: arrival.get(n, 0.0))
        while len(positives) > 2:
            level = []
            while positives:
                take = min(5, len(positives))
                if len(positives) - take == 1:
                    take -= 1
                group, positives = positives[:take], positives[take:]
                level.append(group[0] if len(group) == 1 else gate(f"lane{lane}", widths[len(group)], list(zip("ABCDE", group))))
            positives = level
        if len(positives) == 1:
            positives.append(positives[0])
        sign_net, sign_polarity = earliest(literals[(lane, 31)][1])
        if sign_polarity:
            sign_net = gate(f"lane{lane}", "INVx1_ASAP7_75t_R", [("A", sign_net)])

        # the load condition, made once from the state and return registers
        if uses_enable:
            if enable_net is None:
                literals_off = [routed.pins_of[routed.register("u_arbiter.hit_return_commit")]["QN"]]
                for k in range(2):
                    state_pins = routed.pins_of[routed.register(f"u_commit.state[{k}]")]
                    if (wait >> k) & 1:
                        literals_off.append(state_pins["QN"])
                    else:
                        true = routed.by_value.get(state_bits[k], [])
                        literals_off.append(true[0] if true else gate("enable", "INVx1_ASAP7_75t_R", [("A", state_pins["QN"])]))
                enable_net = gate("enable", "NOR3x1_ASAP7_75t_R", list(zip("ABC", literals_off)))
                enable_wait = wait
            elif wait != enable_wait:
                sys.exit("nets: the lanes disagree on the state encoding")
            sign_net = gate(f"lane{lane}", "AND2x2_ASAP7_75t_R", [("A", sign_net), ("B", enable_net)])
        if kind == "and_not":
            keep = gate(f"lane{lane}", "OAI21x1_ASAP7_75t_R", [("A1", positives[0]), ("A2", positives[1]), ("B", sign_net)])
            new_net = gate(f"lane{lane}", "AND2x2_ASAP7_75t_SL", [("A", net), ("B", keep)])
        else:
            term = gate(f"lane{lane}", "OA21x2_ASAP7_75t_R", [("A1", positives[0]), ("A2", positives[1]), ("B", sign_net)])
            new_net = gate(f"lane{lane}", "OR2x2_ASAP7_75t_SL", [("A", net), ("B", term)])
        for member, pin in pins:
            rewires.append((member, pin, new_net, f"lane{lane}"))

        # the planned gates, simulated, must give the patched netlist's next state
        values = simulate_new(routed.value, cells_out)
        forced = {pin: values[new_net] for pin in pins}
        check = {d_net: values[new_net]}
        if net != d_net:
            for member in own_order:
                routed.evaluate(member, check, forced)
        if check[d_net] != expected_d:
            sys.exit(f"nets: the gates planned for lane {lane} do not give the patched next state")
        print(f"nets: lane {lane}: {count[f'lane{lane}']} cells, {kind.replace('_', ' ')} "
              f"{'the negative test under the load condition' if uses_enable else 'the negative test'} "
              f"on {len(pins)} pins {depth} levels ahead of {register}/D")

    with open(args.out, "w") as handle:
        handle.write("# written by flow/eco1/nets.py from the routed partition netlist\n")
        handle.write("set eco_cells {\n")
        for name, master, connections, group in cells_out:
            pins = " ".join(f"{pin} {{{net}}}" for pin, net in connections)
            handle.write(f"  {{{name} {master} {group} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for member, pin, net, group in rewires:
            handle.write(f"  {{{{{member}}} {pin} {net} {group}}}\n")
        handle.write("}\n")
    print(f"nets: {len(cells_out)} cells, {len(rewires)} pins moved onto new nets")


if __name__ == "__main__":
    main()
