#!/usr/bin/env python3
# Cells between the SRAM macros and their flops

import argparse
import gzip
import re
import sys
from collections import defaultdict

MACRO_PATTERN = re.compile(r"^fakeregfile_\w+$")
CLOCK_PINS = {"rclk", "wclk"}
MAX_CONE = 2000
MAX_DEPTH = 6


def fail(message):
    print(f"macro-paths: FAIL, {message}")
    sys.exit(1)


def read_liberty(path):
    """Return {cell: {"pins": {pin: direction}, "function": {pin: text}, "sequential": bool}}."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as file:
        text = file.read()
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = chunk[:chunk.index(")")].strip().strip('"')
        cell = {"pins": {}, "function": {}, "sequential": False}
        cell["sequential"] = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(", chunk))
        for piece in re.split(r"\n\s*(?:pin|bus)\s*\(", chunk)[1:]:
            pin = piece[:piece.index(")")].strip().strip('"')
            direction = re.search(r"direction\s*:\s*\"?(\w+)", piece)
            if direction:
                cell["pins"][pin] = direction.group(1)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", piece)
            if function:
                cell["function"][pin] = function.group(1).replace(" ", "")
        cells[name] = cell
    return cells


# Netlist reading
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(statement):
    return [token.rstrip() for token in TOKEN.findall(statement)]


def parse_expression(tokens, position, ranges):
    """Return the list of bit names of one port expression, and the next position."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, ranges)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        width, value = token.split("'")
        digits = value[1:].replace("_", "")
        base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
        number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        if tokens[position + 2] == ":":
            high, low = int(tokens[position + 1]), int(tokens[position + 3])
            position += 5
        else:
            high = low = int(tokens[position + 1])
            position += 3
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    if name in ranges:
        high, low = ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path, top):
    """Return the instances {name: (cell, {pin: [bits]})} and the assigns {left bit: right bit} of the top."""
    with open(path) as file:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", file.read(), flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule", text, re.S)
    if not modules:
        fail(f"no module in {path}")
    bodies = dict(modules)
    if top not in bodies:
        fail(f"no module {top} in {path}")

    instances = {}
    assigns = {}
    ranges = {}
    # Skip the port list, the first statement
    for statement in bodies[top].split(";")[1:]:
        tokens = tokens_of(statement)
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword in ("input", "output", "inout", "wire"):
            if len(tokens) > 5 and tokens[1] == "[":
                high, low = int(tokens[2]), int(tokens[4])
                for token in tokens[6:]:
                    if token != ",":
                        ranges[token.lstrip("\\")] = (high, low)
            continue
        if keyword == "assign":
            equals = tokens.index("=")
            left, _ = parse_expression(tokens, 1, ranges)
            right, _ = parse_expression(tokens, equals + 1, ranges)
            if len(left) != len(right):
                fail(f"{path}: unequal widths in assign {' '.join(tokens)}")
            assigns.update(zip(left, right))
            continue
        if len(tokens) < 3 or tokens[2] != "(":
            fail(f"{path}: cannot read statement {' '.join(tokens[:6])}")
        cell, name = tokens[0], tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == ")":
                bits = []
            else:
                bits, position = parse_expression(tokens, position, ranges)
            pins[pin] = bits
            position += 2 if tokens[position + 1] == "," else 1
        instances[name] = (cell, pins)
    return instances, assigns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--top", default="hacksaw_lsc")
    parser.add_argument("--macros", type=int, default=22)
    parser.add_argument("--report")
    arguments = parser.parse_args()
    name = arguments.name

    # Read the cell library
    library = {}
    for path in arguments.liberty:
        library.update(read_liberty(path))
    print(f"macro-paths: {name}: {len(library)} cells from {len(arguments.liberty)} libraries")

    # Read the netlist and join the nets
    print(f"macro-paths: {name}: reading {arguments.netlist}")
    instances, assigns = read_netlist(arguments.netlist, arguments.top)
    print(f"macro-paths: {name}: {len(instances)} instances, {len(assigns)} assigned bits")

    def canonical(bit):
        seen = set()
        while bit in assigns and bit not in seen:
            seen.add(bit)
            bit = assigns[bit]
        return bit

    drivers = {}
    loads = defaultdict(list)
    for instance, (cell, pins) in instances.items():
        if cell not in library:
            fail(f"{instance} is a {cell}, which no library holds")
        directions = library[cell]["pins"]
        for pin, bits in pins.items():
            direction = directions.get(pin)
            if direction is None:
                fail(f"{instance} ({cell}) has pin {pin}, which its library does not")
            bus = len(bits) > 1
            for index, bit in enumerate(bits):
                pin_bit = f"{pin}[{len(bits) - 1 - index}]" if bus else pin
                net = canonical(bit)
                if direction == "output":
                    drivers[net] = (instance, pin_bit)
                else:
                    loads[net].append((instance, pin_bit))

    def kind(instance):
        cell = instances[instance][0]
        entry = library[cell]
        if MACRO_PATTERN.match(cell):
            return "macro"
        if entry["sequential"]:
            return "flop"
        if not entry["function"]:
            return "block"
        inputs = [pin for pin, direction in entry["pins"].items() if direction == "input"]
        outputs = [pin for pin, direction in entry["pins"].items() if direction == "output"]
        if not inputs:
            return "tie"
        if len(inputs) == 1 and len(outputs) == 1:
            function = entry["function"].get(outputs[0], "").strip("()")
            if function == inputs[0]:
                return "buffer"
            if function in (f"!{inputs[0]}", f"!({inputs[0]})"):
                return "inverter"
        return "logic"

    def output_nets(instance):
        cell, pins = instances[instance]
        return [canonical(bits[0]) for pin, bits in pins.items() if library[cell]["pins"][pin] == "output" and bits]

    def output_net(instance):
        nets = output_nets(instance)
        return nets[0] if nets else None

    def input_nets(instance):
        cell, pins = instances[instance]
        return [(pin, canonical(bits[0])) for pin, bits in pins.items()
                if library[cell]["pins"][pin] == "input" and bits]

    def described(repeaters):
        return " ".join(f"{instance}({instances[instance][0].split('_ASAP7')[0]})" for instance in repeaters)

    def trace_back(net):
        """Follow repeaters back from a net; return the repeaters and the first other driver."""
        repeaters = []
        while True:
            if re.fullmatch(r"1'b[01]", net):
                return repeaters, ("constant", net)
            if net not in drivers:
                return repeaters, ("port", net)
            instance, _ = drivers[net]
            if kind(instance) in ("buffer", "inverter"):
                repeaters.append(instance)
                net = input_nets(instance)[0][1]
                continue
            return repeaters, (kind(instance), instance)

    def mode_depth(net, mode_flop):
        """Fewest logic cells between a net and the mode flop, counted back from the net."""
        level, frontier, seen = 0, {net}, set()
        while frontier and level <= MAX_DEPTH:
            following = set()
            for current in frontier:
                repeaters, (category, source) = trace_back(current)
                if source == mode_flop:
                    return level
                if category == "logic" and source not in seen:
                    seen.add(source)
                    following.update(input_net for _, input_net in input_nets(source))
            frontier = following
            level += 1
        return None

    def reaches_only(net, owner):
        """True when every flop in the forward cone of a net belongs to the collar named owner."""
        stack, seen = [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if len(seen) > MAX_CONE:
                return False
            for instance, _ in loads.get(current, []):
                category = kind(instance)
                if category in ("flop", "macro"):
                    if not instance.startswith(owner + "."):
                        return False
                elif category == "block":
                    return False
                else:
                    stack.extend(output_nets(instance))
        return True

    # Find the macros
    macros = sorted(instance for instance, (cell, _) in instances.items() if MACRO_PATTERN.match(cell))
    print(f"macro-paths: {name}: {len(macros)} macros")
    if len(macros) != arguments.macros:
        fail(f"{name}: {len(macros)} macros, expected {arguments.macros}")

    lines = []
    violations = []
    totals = defaultdict(int)
    for macro in macros:
        cell, pins = instances[macro]
        collar = re.sub(r"\.g_ram\d+\.u_ram\.u_macro$", "", macro)
        if collar == macro:
            fail(f"{macro} is not inside a collar's wrapper")
        mode_flops = [instance for instance in instances
                      if instance.startswith(collar + ".mode") and kind(instance) == "flop"]
        if len(mode_flops) != 1:
            fail(f"{collar}: {len(mode_flops)} mode flops, expected one")
        mode_nets = {output_net(mode_flops[0])}
        counts = defaultdict(int)
        for pin, bits in pins.items():
            direction = library[cell]["pins"][pin]
            for index, bit in enumerate(bits):
                pin_bit = f"{pin}[{len(bits) - 1 - index}]" if len(bits) > 1 else pin
                net = canonical(bit)
                where = f"{macro}/{pin_bit}"

                # Clock pins: listed by their driver only
                if pin in CLOCK_PINS:
                    repeaters, (category, source) = trace_back(net)
                    lines.append(f"{where}  clock  {category} {source}  repeaters {len(repeaters)}")
                    counts["clock"] += 1
                    continue

                # Read data: repeaters down to the functional flop, other loads to the collar alone
                if direction == "output":
                    flops, compare, others, repeaters = [], [], [], []
                    stack = [net]
                    while stack:
                        current = stack.pop()
                        for load, load_pin in loads.get(current, []):
                            category = kind(load)
                            if category in ("buffer", "inverter"):
                                repeaters.append(load)
                                stack.append(output_net(load))
                            elif category == "flop" and load.startswith(collar + "."):
                                compare.append(load)
                            elif category == "flop":
                                flops.append(f"{load}/{load_pin}")
                            elif category == "logic" and reaches_only(output_net(load), collar):
                                compare.append(load)
                            else:
                                others.append(f"{load} ({instances[load][0]})")
                    text = f"{where}  read  flops {len(flops)}  repeaters {len(repeaters)}"
                    text += f"  collar loads {len(compare)}  other {len(others)}"
                    if flops:
                        text += f"  -> {' '.join(flops)}"
                    if repeaters:
                        text += f"  via {described(repeaters)}"
                    lines.append(text)
                    totals["read repeaters"] += len(repeaters)
                    totals["read inverters"] += sum(kind(instance) == "inverter" for instance in repeaters)
                    if others:
                        violations.append(f"{where}: logic on the read path: {' '.join(others)}")
                        counts["read violations"] += 1
                    elif flops:
                        counts["read to flop"] += 1
                    else:
                        counts["read unused"] += 1
                    continue

                # Inputs: repeaters back to exactly one collar mux, whose select is the mode flop
                repeaters, (category, source) = trace_back(net)
                totals["input repeaters"] += len(repeaters)
                totals["input inverters"] += sum(kind(instance) == "inverter" for instance in repeaters)
                text = f"{where}  input  repeaters {len(repeaters)}"
                if repeaters:
                    text += f" ({described(repeaters)})"
                if category in ("constant", "tie"):
                    lines.append(f"{text}  tied {source}")
                    counts["tied"] += 1
                    continue
                if category != "logic":
                    lines.append(f"{text}  {category} {source}")
                    violations.append(f"{where}: driven by {category} {source}, not by the collar mux")
                    counts["input violations"] += 1
                    continue
                selects = [input_pin for input_pin, input_net in input_nets(source)
                           if trace_back(input_net)[1][1] in mode_flops]
                mux = f"{source} ({instances[source][0]})"
                if selects:
                    lines.append(f"{text}  collar mux {mux} select {','.join(selects)}")
                    counts["input through mux"] += 1
                else:
                    depth = mode_depth(net, mode_flops[0])
                    entry = f"mode flop {depth} cells back" if depth else f"no mode flop within {MAX_DEPTH} cells"
                    lines.append(f"{text}  logic {mux}, {entry}")
                    violations.append(f"{where}: {mux} drives the pin, {entry}")
                    counts["input violations"] += 1

        summary = "  ".join(f"{key} {value}" for key, value in sorted(counts.items()))
        print(f"macro-paths: {name}: {macro}: {summary}")
        for key, value in counts.items():
            totals[key] += value

    # Write the full list and judge
    if arguments.report:
        with open(arguments.report, "w") as file:
            file.write("\n".join(lines) + "\n")
        print(f"macro-paths: {name}: every pin listed in {arguments.report}")
    summary = "  ".join(f"{key} {value}" for key, value in sorted(totals.items()))
    print(f"macro-paths: {name}: all macros: {summary}")
    shown = defaultdict(int)
    for violation in violations:
        macro = violation.split("/")[0]
        shown[macro] += 1
        if shown[macro] <= 3:
            print(f"macro-paths: {name}: {violation}")
        elif shown[macro] == 4:
            print(f"macro-paths: {name}: {macro}: more pins in the report")
    if violations:
        print(f"checks-macro-paths: {name}: FAIL, {len(violations)} pins with an added gate")
        sys.exit(1)
    print(f"checks-macro-paths: {name}: PASS, read data straight to the flops, one collar mux on every input")


if __name__ == "__main__":
    main()
