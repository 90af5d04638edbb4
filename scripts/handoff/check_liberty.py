"""Boundary arcs of the hand-off Liberty against the port budgets of the hand-off SDC"""

import os
import re
import sys
import tomllib

if len(sys.argv) not in (3, 4):
    sys.exit("usage: check_liberty.py LIBERTY SDC [SIGNOFF.toml]")
lib_path, sdc_path = sys.argv[1:3]
allowances = sys.argv[3] if len(sys.argv) == 4 else None


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?\d+)?", text)]


# Read the Liberty: templates, and the arcs of each pin
templates = {}
pins = {}
clock_tree = {}
with open(lib_path) as lib:
    text = lib.read().replace("\\\n", " ")
stack = []
pin = None
timing = None
table = None
for line in text.splitlines():
    line = line.strip()
    opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", line)
    if opened:
        kind, name = opened.groups()
        stack.append(kind)
        if kind == "lu_table_template":
            table = templates.setdefault(name, {})
        elif kind == "pin" and "cell" in stack:
            pin = pins.setdefault(name, {"direction": None, "arcs": []})
        elif kind == "timing" and pin is not None:
            timing = {"related_pin": None, "type": None, "tables": []}
            pin["arcs"].append(timing)
        elif timing is not None and kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            table = {"kind": kind, "template": name}
            timing["tables"].append(table)
        continue
    if line.startswith("}"):
        kind = stack.pop() if stack else None
        if kind == "pin":
            pin = None
        elif kind == "timing":
            timing = None
        elif kind in ("lu_table_template", "rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
            table = None
        continue
    attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
    if attribute:
        key, value = attribute.groups()
        if timing is not None and key in ("related_pin", "timing_type"):
            timing["related_pin" if key == "related_pin" else "type"] = value
        elif pin is not None and timing is None and key == "direction":
            pin["direction"] = value
        continue
    complex_attribute = re.match(r"(index_1|index_2|values)\s*\((.*)\)\s*;", line)
    if complex_attribute and table is not None:
        key, body = complex_attribute.groups()
        if key == "values":
            table["values"] = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", body)]
        else:
            table[key] = numbers(body)
print(f"liberty: {lib_path}: {len(pins)} pins, {len(templates)} templates")


def table_index(table, key):
    return table.get(key) or templates.get(table["template"], {}).get(key)


def interpolate(points, values, at):
    if len(points) < 2:
        return values[0]
    below = max([index for index, value in enumerate(points[:-1]) if value <= at] or [0])
    share = (at - points[below]) / (points[below + 1] - points[below])
    return values[below] + share * (values[below + 1] - values[below])


def lookup(table, first, second=None):
    """A table's value, interpolated in each of its indexes"""
    rows = table["values"]
    index_1 = table_index(table, "index_1") or [0.0]
    index_2 = table_index(table, "index_2") or [0.0]
    if len(rows) == 1:
        return interpolate(index_1, rows[0], first)
    return interpolate(index_1, [interpolate(index_2, row, second) for row in rows], first)


# Read the budgets, clocks and loads of the SDC
periods = {}
clock_ports = {}
uncertainty = {}
budgets = {}
held = set()
bounded = set()
load = 0.0


def pattern_regex(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def ports_of(line):
    queries = ["".join(groups) for groups in re.findall(r"\[get_ports (?:\{([^}]*)\}|([^\]\s]+))\]", line)]
    found = set()
    for query in queries[-1:]:
        for pattern in query.split():
            regex = pattern_regex(pattern)
            found |= {name for name in pins if regex.match(name)}
    return found


with open(sdc_path) as sdc:
    for line in sdc:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            name = re.search(r"-name (\S+)", line).group(1)
            periods[name] = float(re.search(r"-period (\S+)", line).group(1))
            clock_ports[name] = sorted(ports_of(line))
        elif command == "set_clock_uncertainty" and "-setup" in words:
            value = float(words[words.index("-setup") + 1])
            for name in re.findall(r"\[get_clocks \{?([^\]\}]*)\}?\]", line)[0].split() if "get_clocks" in line \
                    else periods:
                uncertainty[name] = value
            if "[all_clocks]" in line:
                uncertainty.update({name: value for name in periods})
        elif command == "set_case_analysis":
            held |= ports_of(line)
        elif command == "set_max_delay" and "-from [get_ports" in line:
            bounded |= ports_of(line)
        elif command == "set_load":
            load = float(words[1])
        elif command in ("set_input_delay", "set_output_delay") and "-max" in words:
            clock = re.search(r"-clock \[?(?:get_clocks \{?)?(\w+)", line).group(1)
            value = float(words[words.index("-max") + 1])
            for name in ports_of(line):
                budgets[name] = (command, clock, value)
print(f"liberty: {sdc_path}: clocks {', '.join(f'{name} {period:g} ps' for name, period in periods.items())}, "
      f"{len(budgets)} port budgets, {len(held)} ports held constant, {len(bounded)} bounded, load {load:g} fF")

# Insertion delay of each clock at its pin
# The budgets are against the mean clock arrival at the registers and the arcs against the
# clock pin, so the mean is taken as the midpoint of the earliest and latest clock tree path.
# Every arc is read at TRANSITION on the clock and data pins, and outputs at the SDC's load.
TRANSITION = 20.0
for name, ports in clock_ports.items():
    if len(ports) != 1 or ports[0] not in pins:
        print(f"liberty: FAIL, clock {name} has no pin in the Liberty")
        sys.exit(1)
    arcs = pins[ports[0]]["arcs"]
    paths = {kind: [lookup(table, TRANSITION) for arc in arcs if arc["type"] == kind
                    for table in arc["tables"] if table["kind"] == "cell_rise"]
             for kind in ("min_clock_tree_path", "max_clock_tree_path")}
    if not all(paths.values()):
        print(f"liberty: FAIL, clock {name} has no clock tree path in the Liberty")
        sys.exit(1)
    early, late = min(paths["min_clock_tree_path"]), max(paths["max_clock_tree_path"])
    clock_tree[name] = (early + late) / 2
    print(f"liberty: {name} insertion {early:.1f} to {late:.1f} ps at its pin, "
          f"mean taken as {clock_tree[name]:.1f} ps")

# Ports that the design leaves without an arc: unread inputs and constant outputs
# The sign-off configuration and the files that it includes, whose paths count from the project's root
def allow_entries(path, seen=()):
    if path in seen:
        sys.exit(f"liberty: FAIL, {path} includes itself")
    if not os.path.isfile(path):
        sys.exit(f"liberty: FAIL, no sign-off configuration {path}")
    with open(path, "rb") as config:
        data = tomllib.load(config)
    included = data.get("include", [])
    entries = list(data.get("allow", []))
    for child in [included] if isinstance(included, str) else included:
        entries += allow_entries(child, seen + (path,))
    return entries


unarced = set()
if allowances:
    for allow in allow_entries(allowances):
        if allow.get("what") in ("unread_input", "constant_output"):
            for pattern in allow["names"]:
                unarced |= {name for name in pins if name == pattern or re.fullmatch(
                    re.escape(pattern) + r"\[\d+\]", name)}
    print(f"liberty: {allowances} and its includes: {len(unarced)} ports that need no arc")

# Each port: setup or clock-to-output plus budget within the period less the uncertainty
failures = []
checked = 0
worst = {}
for name, pin in sorted(pins.items()):
    if any(name in ports for ports in clock_ports.values()):
        continue
    direction = pin["direction"]
    budget = budgets.get(name)
    if budget is None:
        if name in held or name in bounded:
            continue
        if any(arc["type"] in ("setup_rising", "rising_edge") for arc in pin["arcs"]):
            failures.append(f"{name}: arcs in the Liberty but no budget in the SDC")
        continue
    command, clock, value = budget
    period = periods[clock]
    margin = uncertainty.get(clock, 0.0)
    insertion = clock_tree[clock]
    related = clock_ports[clock][0]
    kinds = ("setup_rising",) if direction == "input" else ("rising_edge",)
    tables = [table for arc in pin["arcs"] if arc["type"] in kinds and arc["related_pin"] == related
              for table in arc["tables"]]
    if not tables:
        if name not in held and name not in unarced:
            failures.append(f"{name}: budget {value:g} ps on {clock} but no "
                            f"{'setup' if direction == 'input' else 'clock-to-output'} arc")
        continue
    if direction == "input":
        arc = max(lookup(table, TRANSITION, TRANSITION) for table in tables)
        used = value + arc + insertion + margin
        text = f"setup {arc:.1f} + budget {value:g} + insertion {insertion:.1f} + uncertainty {margin:g}"
    else:
        arc = max(lookup(table, TRANSITION, load) for table in tables)
        used = arc + value + margin - insertion
        text = f"clock-to-output {arc:.1f} + budget {value:g} + uncertainty {margin:g} - insertion {insertion:.1f}"
    checked += 1
    group = re.sub(r"\[\d+\]$", "", name)
    if group not in worst or period - used < worst[group][0]:
        worst[group] = (period - used, f"{name}: {text} = {used:.1f} ps of {period:g}")
    if used > period:
        failures.append(f"{name}: {text} = {used:.1f} ps, over the period of {period:g}")

# Ports with a budget that the Liberty lacks
for name in sorted(set(budgets) - set(pins)):
    failures.append(f"{name}: budget in the SDC, no pin in the Liberty")

print("liberty: least spare time of each port group")
for group, (spare, text) in sorted(worst.items(), key=lambda item: item[1][0])[:12]:
    print(f"    {spare:7.1f} ps  {text}")
print(f"liberty: {checked} ports checked")
for text in failures[:20]:
    print(f"liberty: {text}")
if failures:
    print(f"liberty: {len(failures)} faults")
    print("handoff-check-liberty: FAIL")
    sys.exit(1)
print("handoff-check-liberty: PASS")
