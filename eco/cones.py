#!/usr/bin/env python3
# Fan-in cones of a functional ECO
#
# usage: cones.py [--tag TAG] [--hold REGEX=0|1]... [--substitute REGEX]... [--whole REGEX]... OLD.v NEW.v LAYOUT.v PATCH.tcl LIB_OR_LEF...
#
# Compares the synthesized netlists of the frozen and the patched RTL endpoint by endpoint and writes the
# gates that the layout needs as Tcl lists for the ECO stage. An endpoint is an input pin of a flop, latch, clock gate,
# macro or block, or an output port. Every net is simulated as a function of the flops, macros, blocks,
# input ports and constants behind it, over 16,384 random patterns that both netlists share, and an
# endpoint whose function differs is changed. Its new cone is copied from the patched netlist back to the
# first nets whose function the frozen layout's netlist also has, and the layout's net of that function is
# used there. Functions are taken from the layout's own netlist, because the repairs of the layout
# restructure gates that keep their names (an inverter may come to drive the complement).
#
# Simulation only proposes the patch. Equal signatures on random patterns do not prove two functions
# equal, so the patched layout must pass the equivalence check against the patched RTL.

import gzip
import json
import random
import re
import sys

BOUNDARY = re.compile(r'^(DFF|SDF|DHL|DLL|ICG|ASYNC)')
BUFFERS = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4'}


# Take the options from the command line. A change that only acts in a rare state, such as a credit
# rule that differs when a pool holds one credit on a link in RUN, reads as unchanged on the patterns
# above: --hold adds three blocks, mostly 0, mostly 1 and uniform, that hold the named leaves (ports as
# port:NAME, register outputs as leaf:INSTANCE/PIN) at a value. The uniform block keeps the other
# leaves unbiased, so that a multi-bit compare does not read as one of its bits. A later ECO on an ECO's layout names its cells and
# nets with --tag (eco_cell_2_0), so that they differ from the earlier ECO's. For an endpoint
# (INSTANCE/PIN) that matches a --substitute pattern, every layout net of its frozen function, or of its
# complement, takes the new function for all of its loads, so that the cones that read it keep their
# gates and timing. The endpoints that this mends need no cone of their own. The function is found by
# stepping from the endpoint through like gates to the one input that changed, and its cone is copied
# whole from the patched netlist, as is the cone of an endpoint that matches a --whole pattern.
def read_options(arguments):
    holds = []
    rest = []
    tag = ''
    substitutes = []
    wholes = []
    words = iter(arguments)
    for word in words:
        if word == '--hold':
            pattern, value = next(words).rsplit('=', 1)
            holds.append((re.compile(pattern), int(value)))
        elif word == '--tag':
            tag = next(words)
        elif word == '--substitute':
            substitutes.append(re.compile(next(words)))
        elif word == '--whole':
            wholes.append(re.compile(next(words)))
        else:
            rest.append(word)
    return holds, tag, substitutes, wholes, rest


HOLDS, TAG, SUBSTITUTES, WHOLES, ARGUMENTS = read_options(sys.argv[1:])
HELD = set()
BLOCK_WIDTH = 2048
BLOCKS = 11 if HOLDS else 8
WIDTH = BLOCK_WIDTH * BLOCKS
MASK = (1 << WIDTH) - 1
RARE = WIDTH // 256


# Trust a match of two gate outputs only for a function that is neither almost always 0 nor almost
# always 1 on the patterns. Two different rare functions, such as two decodes of a wide compare, can
# share the few patterns on which they are 1.
def trusted(key):
    ones = bin(key).count('1')
    return RARE <= ones <= WIDTH - RARE


# Read the output functions of the Liberty cells
def read_liberty(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = None
        pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = compile_function(match.group(1))
    return functions


def compile_function(text):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']", text)
    position = 0

    def peek():
        return words[position] if position < len(words) else None

    def take():
        nonlocal position
        position += 1
        return words[position - 1]

    def either():
        result = exclusive()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {exclusive()})'
        return result

    def exclusive():
        result = both()
        while peek() == '^':
            take()
            result = f'({result} ^ {both()})'
        return result

    def both():
        result = unary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')')):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {unary()})'
        return result

    def unary():
        if peek() == '!':
            take()
            return f'(MASK ^ {unary()})'
        word = take()
        if word == '(':
            result = either()
            take()
        elif word == '0':
            result = '0'
        elif word == '1':
            result = 'MASK'
        else:
            result = word
        while peek() == "'":
            take()
            result = f'(MASK ^ {result})'
        return result

    expression = either()
    names = sorted(set(re.findall(r'[A-Za-z_][A-Za-z0-9_]*', text)))
    return names, compile(expression, text, 'eval')


# Read pin directions and macro classes from the LEFs
def read_lefs(paths):
    directions = {}
    blocks = set()
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == 'MACRO':
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == 'CLASS' and macro and pin is None and words[1] in ('BLOCK', 'RING', 'PAD'):
                    blocks.add(macro)
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'END' and len(words) > 1:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|\S")


def tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith('\\') else name


# Read a flat gate-level netlist: ports, instances and their pin nets, bit by bit
class Netlist:
    def __init__(self, path, directions):
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.cells = {}
        self.pins = {}
        self.aliases = {}
        with open(path) as handle:
            words = tokens(handle.read())
        position = 0
        while position < len(words):
            word = words[position]
            if word in ('input', 'output', 'wire', 'inout'):
                position = self.declaration(words, position)
            elif word == 'assign':
                target, position = self.reference(words, position + 1)
                position += 1
                source, position = self.reference(words, position)
                self.aliases[target[0]] = source
                position += 1
            elif word in ('module', 'endmodule'):
                while position < len(words) and words[position] != ';' and word == 'module':
                    position += 1
                position += 1
            else:
                position = self.instance(words, position, directions)

    def declaration(self, words, position):
        kind = words[position]
        position += 1
        high, low = 0, 0
        ranged = False
        if words[position] == '[':
            high, low = int(words[position + 1]), int(words[position + 3])
            position += 5
            ranged = True
        while words[position] != ';':
            if words[position] != ',':
                name = bare(words[position])
                bits = [f'{name}[{i}]' for i in range(high, low - 1, -1)] if ranged else [name]
                self.widths[name] = bits
                if kind == 'input':
                    self.inputs.extend(bits)
                elif kind == 'output':
                    self.outputs.extend(bits)
            position += 1
        return position + 1

    def reference(self, words, position):
        word = words[position]
        if word == '{':
            bits = []
            position += 1
            while words[position] != '}':
                if words[position] == ',':
                    position += 1
                    continue
                part, position = self.reference(words, position)
                bits.extend(part)
            return bits, position + 1
        if "'" in word:
            size, value = word.split("'")
            number = int(value[1:], {'b': 2, 'h': 16, 'd': 10}[value[0]])
            width = int(size)
            return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)], position + 1
        name = bare(word)
        position += 1
        if position < len(words) and words[position] == '[':
            index = words[position + 1]
            if words[position + 2] == ':':
                high, low = int(index), int(words[position + 3])
                return [f'{name}[{i}]' for i in range(high, low - 1, -1)], position + 5
            return [f'{name}[{index}]'], position + 3
        if name in self.widths and len(self.widths[name]) > 1:
            return list(self.widths[name]), position
        return [name], position

    def instance(self, words, position, directions):
        cell = words[position]
        name = bare(words[position + 1])
        position += 2
        if words[position] != '(':
            raise SystemExit(f'cones: cannot read the netlist at {cell} {name}')
        position += 1
        pins = {}
        while words[position] != ')':
            if words[position] == ',':
                position += 1
                continue
            pin = words[position + 1]
            position += 3
            if words[position] == ')':
                bits = []
            else:
                bits, position = self.reference(words, position)
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f'{pin}[{len(bits) - 1 - offset}]'] = bit
        if cell not in directions:
            raise SystemExit(f'cones: no LEF has the cell {cell} of {name}')
        self.cells[name] = cell
        self.pins[name] = pins
        return position + 2

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net][0]
            seen += 1
        return net


def base(cell):
    match = re.match(r'^([A-Za-z0-9]+?)x(p?\d+)f?_ASAP7', cell)
    return match.group(1) if match else cell


def pin_direction(directions, cell, pin):
    direction = directions[cell].get(pin)
    if direction is None:
        direction = directions[cell].get(pin.split('[')[0])
    return direction


# Simulate every net as a function of the cone's leaves
class Cones:
    def __init__(self, netlist, directions, blocks, functions):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.boundary = {}
        for name, cell in netlist.cells.items():
            self.boundary[name] = cell in blocks or cell not in functions or bool(BOUNDARY.match(cell))
            for pin, net in netlist.pins[name].items():
                if pin_direction(directions, cell, pin) == 'OUTPUT':
                    self.driver[netlist.resolve(net)] = (name, pin)
        self.inputs = set(netlist.inputs)
        self.memo = {}

    # Draw a leaf's patterns from its name, so that both netlists get the same ones. Uniform patterns
    # almost never make two wide fields equal or a long AND true, so functions such as a TxnID match
    # would all read as constant 0 and stand in for each other. The later blocks therefore draw leaves
    # that are mostly 0, mostly 1, or mostly equal to one shared word.
    @staticmethod
    def leaf(name):
        draw = random.Random(name)
        shared = random.Random('shared')
        held = [value for pattern, value in HOLDS if pattern.fullmatch(name)]
        HELD.update(pattern.pattern for pattern, value in HOLDS if pattern.fullmatch(name))
        value = 0
        for block in range(BLOCKS):
            words = [draw.getrandbits(BLOCK_WIDTH) for _ in range(5)]
            common = shared.getrandbits(BLOCK_WIDTH)
            kind = block % 4 if block < 8 else (1, 2, 0)[block - 8]
            if block >= 8 and held:
                part = (1 << BLOCK_WIDTH) - 1 if held[0] else 0
            elif kind == 0:
                part = words[0]
            elif kind == 1:
                part = words[0] & words[1] & words[2] & words[3]
            elif kind == 2:
                part = words[0] | words[1] | words[2] | words[3]
            else:
                part = common ^ (words[0] & words[1] & words[2] & words[3] & words[4])
            value |= part << (block * BLOCK_WIDTH)
        return value

    def key(self, net):
        net = self.netlist.resolve(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current.startswith("1'b"):
                self.memo[current] = MASK if current.endswith('1') else 0
            elif current in self.inputs:
                self.memo[current] = self.leaf('port:' + current)
            elif current not in self.driver:
                raise SystemExit(f'cones: net {current} has no driver')
            else:
                name, pin = self.driver[current]
                cell = self.netlist.cells[name]
                if self.boundary[name]:
                    self.memo[current] = self.leaf(f'leaf:{name}/{pin}')
                else:
                    names, code = self.functions[cell][pin]
                    pins = self.netlist.pins[name]
                    fanin = [self.netlist.resolve(pins[p]) for p in names]
                    waiting = [n for n in fanin if n not in self.memo]
                    if waiting:
                        stack.extend(waiting)
                        continue
                    values = {p: self.memo[n] for p, n in zip(names, fanin)}
                    values['MASK'] = MASK
                    self.memo[current] = eval(code, {}, values)
            stack.pop()
        return self.memo[net]

    def kind(self, net):
        net = self.netlist.resolve(net)
        if net.startswith("1'b"):
            return 'const'
        if net in self.inputs:
            return 'port'
        name, pin = self.driver[net]
        return 'leaf' if self.boundary[name] else 'gate'

    def endpoints(self):
        found = {}
        for name, cell in self.netlist.cells.items():
            if not self.boundary[name]:
                continue
            for pin, net in self.netlist.pins[name].items():
                if pin_direction(self.directions, cell, pin) == 'INPUT':
                    found[(name, pin)] = net
        for port in self.netlist.outputs:
            found[('', port)] = port
        return found


def tcl_source(source):
    if 'net' in source:
        return f"{{net {source['net']}}}"
    if 'inst' in source:
        return f"{{inst {{{source['inst']}}} {source['pin']}}}"
    if 'port' in source:
        return f"{{port {{{source['port']}}}}}"
    return f"{{const {source['const']}}}"


def main():
    if len(ARGUMENTS) < 5:
        raise SystemExit('usage: cones.py [--tag TAG] [--hold REGEX=0|1]... [--substitute REGEX]... [--whole REGEX]... OLD.v NEW.v LAYOUT.v PATCH.tcl LIB_OR_LEF...')
    old_path, new_path, layout_path, out_path = ARGUMENTS[:4]
    views = ARGUMENTS[4:]
    for pattern, value in HOLDS:
        print(f'cones: three more blocks hold {pattern.pattern} at {value}')
    directions, blocks = read_lefs([v for v in views if v.endswith('.lef')])
    functions = read_liberty([v for v in views if not v.endswith('.lef')])
    print(f'cones: {len(functions)} cells with a function, {len(directions)} with pins')

    print(f'cones: reading {old_path}')
    old = Netlist(old_path, directions)
    print(f'cones: reading {new_path}')
    new = Netlist(new_path, directions)
    print(f'cones: reading {layout_path}')
    placed = Netlist(layout_path, directions)
    layout = placed.cells
    print(f'cones: {len(old.cells)} and {len(new.cells)} cells, {len(layout)} in the layout')

    old_cones = Cones(old, directions, blocks, functions)
    new_cones = Cones(new, directions, blocks, functions)
    placed_cones = Cones(placed, directions, blocks, functions)

    # Compare every endpoint
    old_ends = old_cones.endpoints()
    new_ends = new_cones.endpoints()
    # Registers that only the patched netlist has are added with the cones that read them
    added_flops = sorted({name for name, pin in set(new_ends) - set(old_ends)
                          if name and name not in old.cells and name not in layout
                          and new.cells[name].startswith('DFF')})
    missing = sorted(end for end in set(old_ends) ^ set(new_ends) if end[0] not in added_flops)
    if missing:
        for name, pin in missing[:20]:
            print(f'cones: endpoint {name}/{pin} is in one netlist only')
        raise SystemExit('cones: the netlists differ in their macros, ports or other cells; this stage adds only flops')
    for name in added_flops:
        print(f'cones: register to add {name} {new.cells[name]}')
    changed = sorted(end for end in new_ends
                     if end in old_ends and old_cones.key(old_ends[end]) != new_cones.key(new_ends[end]))
    unmatched = [pattern.pattern for pattern, value in HOLDS if pattern.pattern not in HELD]
    if unmatched:
        raise SystemExit(f'cones: held leaves match nothing: {" ".join(unmatched)}')
    print(f'cones: {len(changed)} of {len(new_ends)} endpoints changed')

    # Index the layout's gate outputs by function, the synthesized gates ahead of the repair buffers
    standing = {}
    rare = {}
    for net, (name, pin) in sorted(placed_cones.driver.items(), key=lambda item: base(layout[item[1][0]]) in BUFFERS):
        if placed_cones.boundary[name]:
            continue
        key = placed_cones.key(net)
        standing.setdefault(key, (name, pin))
        if not trusted(key):
            rare.setdefault(key, []).append(net)

    # Step back through buffers to the net that a buffer chain repeats
    def unbuffered(netlist, cones_of, net):
        net = netlist.resolve(net)
        while cones_of.kind(net) == 'gate':
            name, pin = cones_of.driver[net]
            if base(netlist.cells[name]) not in BUFFERS:
                break
            (net,) = [n for p, n in netlist.pins[name].items()
                      if pin_direction(directions, netlist.cells[name], p) == 'INPUT']
            net = netlist.resolve(net)
        return net

    # Match a patched net to a layout net of the same rare function by structure: the same kind of
    # gate on the same pins, down to leaves of the same name or nets of a trusted function
    def same_structure(new_net, placed_net, depth=8):
        new_net = unbuffered(new, new_cones, new_net)
        placed_net = unbuffered(placed, placed_cones, placed_net)
        new_key = new_cones.key(new_net)
        if new_key != placed_cones.key(placed_net):
            return False
        if trusted(new_key):
            return True
        new_kind = new_cones.kind(new_net)
        if new_kind != placed_cones.kind(placed_net):
            return False
        if new_kind == 'port':
            return new_net == placed_net
        if new_kind == 'const':
            return True
        new_name, new_pin = new_cones.driver[new_net]
        placed_name, placed_pin = placed_cones.driver[placed_net]
        if new_kind == 'leaf':
            return (new_name, new_pin) == (placed_name, placed_pin)
        new_cell = new.cells[new_name]
        if depth == 0 or new_pin != placed_pin or base(new_cell) != base(placed.cells[placed_name]):
            return False
        for p, n in new.pins[new_name].items():
            if pin_direction(directions, new_cell, p) != 'INPUT':
                continue
            if not same_structure(n, placed.pins[placed_name][p], depth - 1):
                return False
        return True

    # Copy each changed cone back to standing nets, one gate for each function
    cells = []
    made = {}
    made_keys = {}
    copied = {}

    # Gather the standing nets and leaves of the frozen endpoint's cone, near the endpoint first
    def old_pool(net, depth=16):
        found = {}
        frontier = [old.resolve(net)]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current.startswith("1'b") or current in found:
                    continue
                key = old_cones.key(current)
                if current in old_cones.inputs:
                    found[current] = (key, {'port': current})
                    continue
                name, pin = old_cones.driver[current]
                cell = old.cells[name]
                if old_cones.boundary[name]:
                    found[current] = (key, {'inst': name, 'pin': pin})
                    continue
                if key in standing and trusted(key):
                    found[current] = (key, dict(zip(('inst', 'pin'), standing[key])))
                for p, n in old.pins[name].items():
                    if pin_direction(directions, cell, p) == 'INPUT':
                        following.append(old.resolve(n))
            frontier = following
        return list(found.values())

    # Write a new function as one gate of two standing nets, where it is one, so that the patch adds a
    # gate beside the frozen logic instead of a second copy of its cone
    gates = [('AND2x2_ASAP7_75t_L', lambda a, b: a & b), ('OR2x2_ASAP7_75t_L', lambda a, b: a | b),
             ('NOR2x1_ASAP7_75t_L', lambda a, b: MASK ^ (a | b)), ('NAND2x1_ASAP7_75t_L', lambda a, b: MASK ^ (a & b))]

    def decompose(key, net):
        for first, (first_key, first_source) in enumerate(pool):
            for second_key, second_source in pool[first + 1:]:
                for master, function in gates:
                    if function(first_key, second_key) == key:
                        return master, first_source, second_source
        return None

    # Add a register under its synthesized name, so that equivalence pairs it, on the clock net of a
    # layout register that shares its clock in the patched netlist
    flop_nets = {}

    def clock_source(net):
        net = new.resolve(net)
        for name, cell in new.cells.items():
            if name not in layout or not new_cones.boundary[name]:
                continue
            for p, n in new.pins[name].items():
                if p == 'CLK' and new.resolve(n) == net:
                    return {'inst': name, 'pin': p}
        raise SystemExit(f'cones: no layout register shares the clock net {net}')

    def added_flop(name, pin):
        if name in flop_nets:
            return {'net': flop_nets[name]}
        cell = new.cells[name]
        outputs = [p for p in new.pins[name] if pin_direction(directions, cell, p) == 'OUTPUT']
        if outputs != [pin]:
            raise SystemExit(f'cones: register {name} has outputs {outputs}; this stage adds one-output registers')
        number = len(cells)
        net_name = f'eco_net_{TAG}{number}'
        flop_nets[name] = net_name
        entry = {'name': name, 'master': cell, 'from': 'a new register', 'output': {pin: net_name}, 'inputs': {}}
        cells.append(entry)
        for p, n in sorted(new.pins[name].items()):
            if pin_direction(directions, cell, p) != 'INPUT':
                continue
            entry['inputs'][p] = clock_source(n) if p == 'CLK' else source(n)
        return {'net': net_name}

    # Copy whole cones back to their leaves while this is set
    whole = [False]

    # Take an input port from the buffer that the layout puts behind it, since a port must meet no
    # logic before its buffer
    placed_sinks = {}
    for name, cell in placed.cells.items():
        for p, n in placed.pins[name].items():
            if pin_direction(directions, cell, p) == 'INPUT':
                placed_sinks.setdefault(placed.resolve(n), []).append((name, p))
    port_buffers = {}
    for port in placed.inputs:
        sinks = placed_sinks.get(placed.resolve(port), [])
        if len(sinks) == 1 and base(layout[sinks[0][0]]) in BUFFERS:
            port_buffers[port] = sinks[0][0]

    def source(net):
        net = new.resolve(net)
        kind = new_cones.kind(net)
        if kind == 'const':
            return {'const': int(net[-1])}
        if kind == 'port':
            if net in port_buffers:
                return {'inst': port_buffers[net], 'pin': 'Y'}
            return {'port': net}
        name, pin = new_cones.driver[net]
        if kind == 'leaf':
            if name in added_flops:
                return added_flop(name, pin)
            if name not in layout:
                raise SystemExit(f'cones: {name} is not in the layout')
            return {'inst': name, 'pin': pin}
        if net in copied:
            return {'net': copied[net]}
        key = new_cones.key(net)
        if key in standing and trusted(key) and not whole[0]:
            name, pin = standing[key]
            return {'inst': name, 'pin': pin}
        for placed_net in ([] if whole[0] else rare.get(key, [])):
            if same_structure(net, placed_net):
                return dict(zip(('inst', 'pin'), placed_cones.driver[placed_net]))
        if key in made and trusted(key) and not whole[0]:
            return {'net': made[key]}
        found = decompose(key, net) if trusted(key) and not whole[0] else None
        if found:
            master, first_source, second_source = found
            number = len(cells)
            net_name = f'eco_net_{TAG}{number}'
            made[key] = net_name
            made_keys[net_name] = key
            cells.append({'name': f'eco_cell_{TAG}{number}', 'master': master, 'from': 'two standing nets',
                          'output': {'Y': net_name}, 'inputs': {'A': first_source, 'B': second_source}})
            return {'net': net_name}
        cell = new.cells[name]
        fanin = {p: n for p, n in new.pins[name].items() if pin_direction(directions, cell, p) == 'INPUT'}
        if base(cell) in BUFFERS and len(fanin) == 1:
            return source(next(iter(fanin.values())))
        number = len(cells)
        net_name = f'eco_net_{TAG}{number}'
        made[key] = net_name
        made_keys[net_name] = key
        copied[net] = net_name
        entry = {'name': f'eco_cell_{TAG}{number}', 'master': cell, 'from': name, 'output': {pin: net_name}, 'inputs': {}}
        cells.append(entry)
        for p, n in sorted(fanin.items()):
            entry['inputs'][p] = source(n)
        return {'net': net_name}

    # Count the loads of each net of the frozen netlist and of the layout
    def count_loads(netlist):
        counts = {}
        for name, cell in netlist.cells.items():
            for p, n in netlist.pins[name].items():
                if pin_direction(directions, cell, p) == 'INPUT':
                    counts[netlist.resolve(n)] = counts.get(netlist.resolve(n), 0) + 1
        for port in netlist.outputs:
            counts[netlist.resolve(port)] = counts.get(netlist.resolve(port), 0) + 1
        return counts
    loads = count_loads(old)
    placed_loads = count_loads(placed)

    # Find the one input of a frozen gate that the change reaches, where the gate serves this endpoint
    # alone and the patched netlist has the same kind of gate there. The patch then moves that input
    # and keeps the gate, so that a collar mux stays where it is. The layout's gate of that name must
    # have the same function, the same net function on that input and a single load.
    def changed_input(old_net, new_net):
        old_net = old.resolve(old_net)
        new_net = new.resolve(new_net)
        if old_cones.kind(old_net) != 'gate' or new_cones.kind(new_net) != 'gate' or loads.get(old_net) != 1:
            return None
        old_name, old_pin = old_cones.driver[old_net]
        new_name, new_pin = new_cones.driver[new_net]
        old_cell = old.cells[old_name]
        new_cell = new.cells[new_name]
        if old_pin != new_pin or base(old_cell) != base(new_cell) or base(old_cell) in BUFFERS:
            return None
        if old_name not in layout or base(layout[old_name]) != base(old_cell):
            return None
        placed_net = placed.resolve(placed.pins[old_name][old_pin])
        if placed_cones.key(placed_net) != old_cones.key(old_net) or placed_loads.get(placed_net) != 1:
            return None
        differing = []
        for p, n in old.pins[old_name].items():
            if pin_direction(directions, old_cell, p) != 'INPUT':
                continue
            if old_cones.key(n) != new_cones.key(new.pins[new_name][p]):
                differing.append(p)
        if len(differing) != 1:
            return None
        p = differing[0]
        if placed_cones.key(placed.pins[old_name][p]) != old_cones.key(old.pins[old_name][p]):
            return None
        return changed_input(old.pins[old_name][p], new.pins[new_name][p]) or (old_name, p, new.pins[new_name][p])

    # Gather the leaves of the patched endpoint's cone that the layout has, such as a flop that the
    # frozen cone did not read
    def new_leaves(net, depth=16):
        found = {}
        frontier = [new.resolve(net)]
        for _ in range(depth):
            following = []
            for current in frontier:
                if current.startswith("1'b") or current in found:
                    continue
                if current in new_cones.inputs:
                    found[current] = (new_cones.key(current), {'port': current})
                    continue
                name, pin = new_cones.driver[current]
                cell = new.cells[name]
                if new_cones.boundary[name]:
                    if name in layout:
                        found[current] = (new_cones.key(current), {'inst': name, 'pin': pin})
                    continue
                for p, n in new.pins[name].items():
                    if pin_direction(directions, cell, p) == 'INPUT':
                        following.append(new.resolve(n))
            frontier = following
        return list(found.values())

    # Find a net, or one gate of two, that matches a function where the care mask is set. Nothing that
    # the gate being changed drives may be used, to avoid a loop.
    def fit(target, care, gate):
        usable = [(key, found) for key, found in pool if found.get('inst') != gate]
        for key, found in usable:
            if not (key ^ target) & care:
                return found
        for entry in cells:
            (net_name,) = entry['output'].values()
            if gate in [found.get('inst') for found in entry['inputs'].values()]:
                continue
            key = made_keys.get(net_name)
            if key is not None and trusted(key) and not (key ^ target) & care:
                return {'net': net_name}
        for first, (first_key, first_source) in enumerate(usable):
            for second_key, second_source in usable[first + 1:]:
                for master, function in gates:
                    key = function(first_key, second_key)
                    if (key ^ target) & care:
                        continue
                    number = len(cells)
                    net_name = f'eco_net_{TAG}{number}'
                    made[key] = net_name
                    made_keys[net_name] = key
                    cells.append({'name': f'eco_cell_{TAG}{number}', 'master': master, 'from': 'two standing nets',
                                  'output': {'Y': net_name}, 'inputs': {'A': first_source, 'B': second_source}})
                    return {'net': net_name}
        return None

    # Move one input of the frozen gate at the endpoint to a net that gives the patched function, where
    # the other inputs leave that input free to act (outside that care set the gate must already give the
    # new function). A collar mux then keeps its place and its hold buffers, and only its functional input
    # moves.
    def rectify(old_net, new_net):
        old_net = old.resolve(old_net)
        if old_cones.kind(old_net) != 'gate' or loads.get(old_net) != 1:
            return None
        gate, out_pin = old_cones.driver[old_net]
        cell = old.cells[gate]
        if base(cell) in BUFFERS or gate not in layout or base(layout[gate]) != base(cell):
            return None
        placed_net = placed.resolve(placed.pins[gate][out_pin])
        if placed_cones.key(placed_net) != old_cones.key(old_net) or placed_loads.get(placed_net) != 1:
            return None
        names, code = functions[cell][out_pin]
        values = {p: old_cones.key(old.pins[gate][p]) for p in names}
        want = new_cones.key(new_net)
        for p in names:
            if placed_cones.key(placed.pins[gate][p]) != values[p]:
                continue
            high = eval(code, {}, dict(values, **{p: MASK, 'MASK': MASK}))
            low = eval(code, {}, dict(values, **{p: 0, 'MASK': MASK}))
            sensitive = high ^ low
            if (low ^ want) & (MASK ^ sensitive):
                continue
            found = fit((MASK ^ (want ^ high)) & sensitive, sensitive, gate)
            if found:
                return gate, p, found
        return None

    sys.setrecursionlimit(100000)
    endpoints = []

    all_changed = list(changed)

    # Step into the one differing input of like gates, such as the synchronous reset's AND in front of
    # a register, to the function that changed
    def descend(old_net, new_net):
        while old_cones.kind(old_net) == 'gate' and new_cones.kind(new_net) == 'gate':
            old_name, old_pin = old_cones.driver[old.resolve(old_net)]
            new_name, new_pin = new_cones.driver[new.resolve(new_net)]
            old_cell = old.cells[old_name]
            if base(old_cell) != base(new.cells[new_name]) or old_pin != new_pin:
                break
            differing = [p for p, n in old.pins[old_name].items()
                         if pin_direction(directions, old_cell, p) == 'INPUT'
                         and old_cones.key(n) != new_cones.key(new.pins[new_name][p])]
            if len(differing) != 1:
                break
            old_net, new_net = old.pins[old_name][differing[0]], new.pins[new_name][differing[0]]
        return old_net, new_net

    # Substitute the changed function of each --substitute endpoint at its roots in the layout: the
    # nets of that function or its complement that no buffer or inverter of another such net drives
    overrides = {}
    for end in [end for end in changed if any(pattern.fullmatch(f'{end[0]}/{end[1]}') for pattern in SUBSTITUTES)]:
        old_net, new_net = descend(old_ends[end], new_ends[end])
        old_key = old_cones.key(old_net)
        new_key = new_cones.key(new_net)
        roots = []
        for net, (name, pin) in placed_cones.driver.items():
            if placed_cones.boundary[name] or placed_cones.key(net) not in (old_key, MASK ^ old_key):
                continue
            cell = layout[name]
            fanin = [n for p, n in placed.pins[name].items() if pin_direction(directions, cell, p) == 'INPUT']
            if base(cell) in BUFFERS | {'INV'} and len(fanin) == 1 \
                    and placed_cones.key(fanin[0]) in (old_key, MASK ^ old_key):
                continue
            roots.append(net)
        if not roots:
            raise SystemExit(f'cones: no layout net has the frozen function of {end[0]}/{end[1]}')

        # Build the new function from nets that the substitution leaves as they are: none in the fan-out
        # of a root, whose functions it changes
        fanout = set()
        frontier = list(roots)
        while frontier:
            net = frontier.pop()
            if net in fanout:
                continue
            fanout.add(net)
            for name, p in placed_sinks.get(net, []):
                if placed_cones.boundary[name]:
                    continue
                cell = layout[name]
                frontier.extend(placed.resolve(n) for q, n in placed.pins[name].items()
                                if pin_direction(directions, cell, q) == 'OUTPUT')
        for key, (name, pin) in list(standing.items()):
            if placed.resolve(placed.pins[name][pin]) in fanout:
                del standing[key]
        for key in list(rare):
            rare[key] = [net for net in rare[key] if net not in fanout]
        # Copy the new function's whole cone back to its leaves: a match by patterns alone is too weak a
        # footing for a net that every cone behind the roots reads
        pool = old_pool(old_net) + new_leaves(new_net)
        whole[0] = True
        new_source = source(new_net)
        whole[0] = False
        inverted = None
        for net in sorted(roots):
            if placed_cones.key(net) == old_key:
                found = new_source
                overrides[net] = new_key
            else:
                if inverted is None:
                    number = len(cells)
                    net_name = f'eco_net_{TAG}{number}'
                    cells.append({'name': f'eco_cell_{TAG}{number}', 'master': 'INVx2_ASAP7_75t_L',
                                  'from': 'a complement', 'output': {'Y': net_name}, 'inputs': {'A': new_source}})
                    inverted = {'net': net_name}
                found = inverted
                overrides[net] = MASK ^ new_key
            for name, p in placed_sinks.get(net, []):
                endpoints.append({'inst': name, 'pin': p, 'source': found})
            for port in placed.outputs:
                if placed.resolve(port) == net:
                    endpoints.append({'port': port, 'source': found})
            print(f'cones: substituted {end[0]}/{end[1]} ({old.resolve(old_net)}) at {net}, {len(placed_sinks.get(net, []))} loads '
                  f'<- {json.dumps(found)}')

    # Time the layout with the substitutions, and keep only the endpoints that they leave wrong
    if overrides:
        placed_cones = Cones(placed, directions, blocks, functions)
        placed_cones.memo.update(overrides)
        standing.clear()
        rare.clear()
        for net, (name, pin) in sorted(placed_cones.driver.items(), key=lambda item: base(layout[item[1][0]]) in BUFFERS):
            if placed_cones.boundary[name]:
                continue
            key = placed_cones.key(net)
            standing.setdefault(key, (name, pin))
            if not trusted(key):
                rare.setdefault(key, []).append(net)
        mended = [end for end in changed if end[0] in layout
                  and placed_cones.key(placed.pins[end[0]][end[1]]) == new_cones.key(new_ends[end])]
        print(f'cones: {len(mended)} changed endpoints mended by the substitutions')
        changed = [end for end in changed if end not in mended]

    for name, pin in changed:
        pool = old_pool(old_ends[(name, pin)]) + new_leaves(new_ends[(name, pin)])
        where = f'{name}/{pin}' if name else pin
        whole[0] = any(pattern.fullmatch(where) for pattern in WHOLES)
        inner = None if whole[0] else changed_input(old_ends[(name, pin)], new_ends[(name, pin)])
        rectified = None if inner or whole[0] else rectify(old_ends[(name, pin)], new_ends[(name, pin)])
        if rectified:
            gate, gate_pin, found = rectified
            endpoints.append({'inst': gate, 'pin': gate_pin, 'source': found})
            print(f'cones: changed {where} at {gate}/{gate_pin}, rectified <- {json.dumps(found)}')
        elif inner:
            gate, gate_pin, net = inner
            endpoints.append({'inst': gate, 'pin': gate_pin, 'source': source(net)})
            print(f'cones: changed {where} at {gate}/{gate_pin} <- {json.dumps(endpoints[-1]["source"])}')
        elif name:
            endpoints.append({'inst': name, 'pin': pin, 'source': source(new_ends[(name, pin)])})
            print(f'cones: changed {where} <- {json.dumps(endpoints[-1]["source"])}')
        else:
            endpoints.append({'port': pin, 'source': source(new_ends[(name, pin)])})
            print(f'cones: changed {where} <- {json.dumps(endpoints[-1]["source"])}')

    whole[0] = False
    for pattern in SUBSTITUTES + WHOLES:
        if not any(pattern.fullmatch(f'{name}/{pin}') for name, pin in all_changed):
            raise SystemExit(f'cones: the endpoint pattern {pattern.pattern} matches no changed endpoint')
    for name in added_flops:
        if name not in flop_nets:
            raise SystemExit(f'cones: register {name} drives no changed endpoint')
    print(f'cones: {len(cells)} cells to add')
    for entry in cells:
        inputs = ', '.join(f'{p}={json.dumps(v)}' for p, v in entry['inputs'].items())
        print(f"cones: add {entry['name']} {entry['master']} (as {entry['from']}): {inputs}")
    with open(out_path, 'w') as handle:
        handle.write(f'# ECO patch, written by eco/cones.py from {old_path} and {new_path}\n\n')
        handle.write('set eco_cells {\n')
        for entry in cells:
            (pin, net), = entry['output'].items()
            inputs = ' '.join(f'{p} {tcl_source(v)}' for p, v in entry['inputs'].items())
            handle.write(f"  {{{entry['name']} {entry['master']} {pin} {net} {{{inputs}}}}}\n")
        handle.write('}\n\nset eco_endpoints {\n')
        for entry in endpoints:
            if 'port' in entry:
                handle.write(f"  {{port {{{entry['port']}}} {{}} {tcl_source(entry['source'])}}}\n")
            else:
                handle.write(f"  {{inst {{{entry['inst']}}} {entry['pin']} {tcl_source(entry['source'])}}}\n")
        handle.write('}\n')
    print(f'cones: wrote {out_path}')


if __name__ == '__main__':
    main()
