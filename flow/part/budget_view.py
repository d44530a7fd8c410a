#!/usr/bin/env python3
import re
import sys

# The top's flow closes its side of each partition port against the port budget. This writes the
# partition's slow view with each input's setup check and each output's clock to output moved by one
# offset a table, so that the table gives what the budget leaves in the environment of the partition's
# constraints. An input must reach its pin the budget after the mean clock arrival at the partition's
# registers, and an output leaves its pin the period less the uncertainty and its budget after that
# arrival. Hold checks, the clock tree arcs and the scan ports stay as the view gives them.

view, sdc, target = sys.argv[1:4]

with open(sdc) as stream:
    text = stream.read()
period = float(re.search(r'^create_clock .*-period (\d+(?:\.\d+)?)', text, re.M).group(1))
uncertainty = float(re.search(r'^set_clock_uncertainty -setup (\d+(?:\.\d+)?)', text, re.M).group(1))
ports_query = r'\[get_ports (?:\{([^}]+)\}|(\S+))\]'
groups = {name: (braced or bare).split() for name, braced, bare in
          re.findall(r'^set (\w+) ' + ports_query + r'\s*$', text, re.M)}
budgets = []
for direction, budget, ports in re.findall(r'^set_(input|output)_delay \S+ -max (\d+) (.+)$', text, re.M):
    variable = re.fullmatch(r'\$(\w+)', ports)
    if variable:
        patterns = groups[variable.group(1)]
    else:
        query = re.fullmatch(ports_query, ports)
        if not query:
            sys.exit(f"budget_view: cannot read the ports of '{ports}' in {sdc}")
        patterns = (query.group(1) or query.group(2)).split()
    for pattern in patterns:
        budgets.append((direction, pattern, float(budget)))
if not budgets:
    sys.exit(f"budget_view: no port budget in {sdc}")


def budget_of(direction, pin):
    found = [budget for kind, pattern, budget in budgets
             if kind == direction and re.fullmatch(re.escape(pattern).replace(r'\[\*\]', r'\[\d+\]'), pin)]
    if len(found) != 1:
        sys.exit(f"budget_view: {len(found)} {direction} budgets match {pin}")
    return found[0]


with open(view) as stream:
    lines = stream.read().split("\n")

latency = []
for kind in ("min_clock_tree_path", "max_clock_tree_path"):
    for index, line in enumerate(lines):
        if re.search(rf'timing_type : {kind};', line):
            value = re.search(r'values\("([-0-9.eE]+)', "\n".join(lines[index:index + 4]))
            latency.append(float(value.group(1)))
            break
if len(latency) != 2:
    sys.exit(f"budget_view: {view} has no clock tree arcs")
insertion = sum(latency) / 2

# first pass: the tables to move, as (start line, end line, target value)
tables = []
pin = direction = timing_type = None
table_start = None
for index, line in enumerate(lines):
    match = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
    if match:
        pin, direction, timing_type = match.group(1), None, None
    match = re.match(r'\s*direction : (input|output);', line)
    if match and pin:
        direction = match.group(1)
    match = re.match(r'\s*timing_type : (\w+);', line)
    if match:
        timing_type = match.group(1)
    if pin is None or pin == "clk" or pin.startswith("scan_"):
        continue
    match = re.match(r'\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(', line)
    if match:
        table = match.group(1)
        if direction == "input" and timing_type == "setup_rising" and table.endswith("constraint"):
            goal = period - uncertainty - insertion - budget_of("input", pin)
        elif direction == "output" and timing_type == "rising_edge" and table.startswith("cell"):
            goal = insertion + period - uncertainty - budget_of("output", pin)
        else:
            continue
        table_start = index
        end = index
        while not lines[end].rstrip().endswith(");"):
            end += 1
        tables.append((table_start, end, goal))

if not tables:
    sys.exit(f"budget_view: no port table moved in {view}")

number = re.compile(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?')

# table templates: the variables of each and their indices
templates = {}
for match in re.finditer(r'lu_table_template\((\w+)\)\s*\{(.*?)\}', "\n".join(lines), re.S):
    body = match.group(2)
    variables = re.findall(r'variable_\d+ : (\w+);', body)
    indices = [[float(value) for value in number.findall(index)] for index in re.findall(r'index_\d+\("([^"]*)"\)', body)]
    templates[match.group(1)] = list(zip(variables, indices))

# The moved tables meet the budget where the partition's constraints set the environment: a 5 fF load, and
# 50 ps edges at the pins and the clock pin, about what the top's repeaters and tree give.
anchor = {"total_output_net_capacitance": 5.0, "input_net_transition": 50.0,
          "related_pin_transition": 50.0, "constrained_pin_transition": 50.0}


def interpolate(grid, indices, point):
    if not indices:
        return grid
    index = indices[0]
    where = min(max(point[0], index[0]), index[-1])
    upper = next((i for i, value in enumerate(index) if value >= where), len(index) - 1)
    lower = max(upper - 1, 0)
    rows = [interpolate(grid[i], indices[1:], point[1:]) for i in (lower, upper)]
    if upper == lower or index[upper] == index[lower]:
        return rows[0]
    share = (where - index[lower]) / (index[upper] - index[lower])
    return rows[0] + share * (rows[1] - rows[0])


for start, end, goal in tables:
    template = re.search(r'\((\w+)\)', lines[start]).group(1)
    if template not in templates:
        sys.exit(f"budget_view: no template {template} for line {start + 1}")
    axes = templates[template]
    if any(variable not in anchor for variable, index in axes):
        sys.exit(f"budget_view: template {template} has a variable without an anchor")
    body = "\n".join(lines[start:end + 1])
    rows = [[float(value) for value in number.findall(row)] for row in re.findall(r'"([^"]*)"', body)]
    grid = rows[0] if len(axes) == 1 else rows
    offset = goal - interpolate(grid, [index for variable, index in axes], [anchor[variable] for variable, index in axes])
    for index in range(start, end + 1):
        if "values" in lines[index] or lines[index].lstrip().startswith('"'):
            head, quote, rest = lines[index].partition('"')
            rest = number.sub(lambda value: f"{float(value.group(0)) + offset:.2f}", rest)
            lines[index] = head + quote + rest

with open(target, "w") as stream:
    stream.write("\n".join(lines))
print(f"budget_view: {len(tables)} port tables moved to their budgets, insertion delay {insertion:.1f} ps, in {target}")
