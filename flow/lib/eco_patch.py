#!/usr/bin/env python3
# =============================================================================
# eco_patch.py : logic patch of the merge grant ECO
# =============================================================================

import argparse
import random
import re
import sys

TOKEN = re.compile(r'\\\S+|[^\s,{}]+')
STATEMENT = re.compile(r'^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$', re.S)
CONNECTION = re.compile(r'\.(\w+)\(([^()]*)\)')
REGISTER = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC)')
WIDTH = 1024
MASK = (1 << WIDTH) - 1

# Registers of the change, by the names that synthesis gives them
S1_VALID = 'u_arbiter.s1_valid$_DFF_P_'
FORCED = 'u_arbiter.merge_forced$_DFF_P_'
IN_READY = 'in_ready$_DFF_P_'


# -----------------------------------------------------------------------------
# Liberty and netlists
# -----------------------------------------------------------------------------

def read_liberty(paths):
    functions, directions = {}, {}
    for path in paths:
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                if match := re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line):
                    cell, pin = match[1], None
                    functions.setdefault(cell, {})
                    directions.setdefault(cell, {})
                elif match := re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line):
                    pin = match[1]
                elif cell and pin and (match := re.match(r'\s*direction\s*:\s*"?(\w+)', line)):
                    directions[cell].setdefault(pin, match[1])
                elif cell and pin and (match := re.match(r'\s*function\s*:\s*"([^"]*)"', line)):
                    functions[cell].setdefault(pin, match[1])
    return functions, directions


class Netlist:
    def __init__(self, path, directions):
        self.cells, self.drivers, self.loads = {}, {}, {}
        with open(path) as handle:
            text = handle.read()
        for statement in text.split(';'):
            match = STATEMENT.match(statement.strip())
            if not match or match[1] in ('module', 'wire', 'input', 'output'):
                continue
            master, name, body = match[1], match[2].lstrip('\\'), match[3]
            pins = {}
            for pin, value in CONNECTION.findall(body):
                value = value.strip()
                if value.startswith('{'):
                    bits = TOKEN.findall(value)
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{len(bits) - 1 - index}]'] = bit.lstrip('\\')
                elif value:
                    pins[pin] = value.lstrip('\\')
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if self.direction(directions, master, pin) == 'output':
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    @staticmethod
    def direction(directions, master, pin):
        if master in directions:
            return directions[master].get(pin)
        return 'output' if re.match(r'rdata', pin) else 'input'

    def is_state(self, name):
        master = self.cells[name][0]
        return bool(REGISTER.match(master)) or master.startswith('fake')

    def sinks(self, directions):
        found = {}
        for name, (master, pins) in self.cells.items():
            if not self.is_state(name):
                continue
            for pin, net in pins.items():
                if self.direction(directions, master, pin) == 'input' and pin not in ('CLK', 'rclk', 'wclk'):
                    found[(name, pin)] = net
        return found


# -----------------------------------------------------------------------------
# Random simulation
# -----------------------------------------------------------------------------

class Simulator:
    """Bit-parallel values of every net, over random values of the ports and register outputs."""

    def __init__(self, netlist, functions, directions, leaves):
        self.netlist, self.functions, self.directions, self.leaves = netlist, functions, directions, leaves
        self.compiled = {}

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.compiled:
            text = self.functions[master][pin].replace('!', '~').replace('*', '&').replace('+', '|')
            text = re.sub(r'\b([A-Za-z_]\w*)\b', lambda match: f'v["{match[1]}"]', text)
            self.compiled[key] = eval(f'lambda v: ({text}) & MASK', {'MASK': MASK})
        return self.compiled[key]

    def run(self, substitutions=None):
        substitutions = substitutions or {}
        netlist, values = self.netlist, {"1'b0": 0, "1'b1": MASK}

        def value(net):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current not in netlist.drivers:
                    values[current] = self.leaves(('port', current))
                    stack.pop()
                    continue
                name, pin = netlist.drivers[current]
                master, pins = netlist.cells[name]
                if netlist.is_state(name):
                    values[current] = self.leaves(('state', name, pin))
                elif master.startswith('TIE'):
                    values[current] = MASK if master.startswith('TIEHI') else 0
                else:
                    inputs = {p: n for p, n in pins.items() if self.directions[master].get(p) == 'input'}
                    pending = [n for n in inputs.values() if n not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    given = {}
                    for p, n in inputs.items():
                        given[p] = values[n]
                        if (name, p) in substitutions:
                            given[p] = substitutions[(name, p)](values[n])
                    values[current] = self.function(master, pin)(given)
                stack.pop()
            return values[net]

        return value, values


def popcount(value):
    return bin(value).count('1')


# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

def family(netlist, net, depth=4):
    """Load pins of a net behind buffers and inverters, each with its polarity (1: inverted)."""
    found = []

    def walk(current, inverted, left):
        for name, pin in netlist.loads.get(current, []):
            master, pins = netlist.cells[name]
            if left and master.startswith(('INV', 'BUF')) and 'Y' in pins:
                walk(pins['Y'], inverted ^ master.startswith('INV'), left - 1)
            else:
                found.append((name, pin, inverted))

    walk(net, 0, depth)
    return found


def root(netlist, net):
    """The net behind any buffers that drive it."""
    while net in netlist.drivers:
        name, _ = netlist.drivers[net]
        master, pins = netlist.cells[name]
        if not master.startswith('BUF'):
            break
        net = pins['A']
    return net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--eco', required=True)
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    functions, directions = read_liberty(args.liberty)
    base = Netlist(args.base, directions)
    eco = Netlist(args.eco, directions)
    added = [name for name in eco.cells if name not in base.cells and eco.is_state(name)]
    for name in (S1_VALID, FORCED, IN_READY):
        if name not in eco.cells:
            raise SystemExit(f'the patched netlist has no register {name}')

    generator = random.Random(1)
    leaf_values = {}

    def leaves(key):
        if key not in leaf_values:
            leaf_values[key] = generator.getrandbits(WIDTH)
        return leaf_values[key]

    base_sim = Simulator(base, functions, directions, leaves)
    eco_sim = Simulator(eco, functions, directions, leaves)
    base_value, base_values = base_sim.run()
    eco_value, eco_values = eco_sim.run()
    for net in base.drivers:
        base_value(net)
    for net in eco.drivers:
        eco_value(net)

    # The forced cycle changes the grants and S1's free state only while a
    # merge is forced. The arbiter's S1 valid flop and the drain request
    # reach them through a few gates, where the patch gives the grants
    # S1 valid without the forced cycle and S1's free state the drain
    # request or the forced cycle.
    valid = ~leaves(('state', S1_VALID, 'QN')) & MASK
    forced = ~leaves(('state', FORCED, 'QN')) & MASK
    eco_signatures = set(eco_values.values())
    base_signatures = set(base_values.values())
    valid_pins = family(base, base.cells[S1_VALID][1]['QN'])
    drain = None
    for name, pin, inverted in valid_pins:
        master, pins = base.cells[name]
        for other_pin, net in pins.items():
            if other_pin == pin or directions[master].get(other_pin) != 'input':
                continue
            grant = valid & ~base_values.get(net, 0) & MASK
            if grant in base_signatures and (grant & ~forced & MASK) in eco_signatures:
                drain = root(base, net)
                break
        if drain:
            break
    if drain is None:
        raise SystemExit('no base net combines with S1 valid into the update grant')
    drain_value = base_values[drain]

    def either(inverted, make):
        return (lambda x: ~make(~x & MASK) & MASK) if inverted else make

    candidates = []
    for name, pin, inverted in valid_pins:
        inverted ^= 1
        candidates.append(((name, pin), ('valid', inverted), either(inverted, lambda x: x & ~forced & MASK)))
    for name, pin, inverted in family(base, drain):
        candidates.append(((name, pin), ('drain', inverted), either(inverted, lambda x: x | forced)))

    base_sinks = base.sinks(directions)
    eco_sinks = eco.sinks(directions)
    compared = [key for key in eco_sinks if key in base_sinks and key[0] != IN_READY]
    wanted = {key: eco_value(eco_sinks[key]) for key in compared}

    def mismatch(substitutions):
        value, _ = base_sim.run(substitutions)
        return sum(popcount(value(base_sinks[key]) ^ wanted[key]) for key in compared)

    # Each load pin takes a substitution when that brings the sinks closer
    # to the patched netlist's, until no pin does.
    chosen = {}
    kinds = {}
    left = mismatch(chosen)
    print(f'sinks compared: {len(compared)}, differing bits: {left}')
    improved = True
    while improved and left:
        improved = False
        for key, kind, substitute in candidates:
            if key in chosen:
                continue
            chosen[key] = substitute
            trial = mismatch(chosen)
            if trial < left:
                left, improved = trial, True
                kinds[key] = kind
                print(f'substitution at {key[0]}/{key[1]}: {kind[0]}, differing bits {left}')
            else:
                del chosen[key]
    if left:
        raise SystemExit(f'{left} bits still differ after every substitution')

    # The new registers and the changed input of the ready register are
    # copied from the patched netlist, back to nets whose value a base net
    # already carries. Rare values are not matched, since random vectors
    # can't tell them apart.
    base_by_value = {}
    for net, value in base_values.items():
        if net in base.drivers and 24 < popcount(value) < WIDTH - 24:
            base_by_value.setdefault(value, []).append(net)
    eco_by_value = {}
    for net, value in eco_values.items():
        eco_by_value.setdefault(value, net)
    copied = {}

    def source(net):
        if net in eco.drivers:
            name, pin = eco.drivers[net]
            if name in added:
                return f'new {net}'
            if eco.is_state(name):
                return f'base {{{name}/{pin}}}'
        value = eco_values[net]
        if value in base_by_value:
            return 'base {' + ' '.join('/'.join(base.drivers[n]) for n in base_by_value[value]) + '}'
        if net not in eco.drivers:
            raise SystemExit(f'patched net {net} has no driver and no base twin')
        name, _ = eco.drivers[net]
        if name not in copied:
            master, pins = eco.cells[name]
            copied[name] = None
            copied[name] = (master, {p: (source(n) if directions[master].get(p) == 'input' else f'new {n}')
                                     for p, n in pins.items()})
        return f'new {net}'

    registers = {}
    for name in added:
        master, pins = eco.cells[name]
        registers[name] = (master, {p: ('port core_clk' if p == 'CLK' else f'new {n}' if p == 'QN' else source(n))
                                    for p, n in pins.items()})
    ready = source(eco.cells[IN_READY][1]['D'])

    # The substituted values, from the patched netlist where it has them
    targets = {
        ('valid', 0): valid & ~forced & MASK,
        ('valid', 1): ~(valid & ~forced) & MASK,
        ('drain', 0): (drain_value | forced) & MASK,
        ('drain', 1): ~(drain_value | forced) & MASK,
    }
    drain_pin = 'base {' + '/'.join(base.drivers[drain]) + '}'
    forced_net = eco_by_value.get(forced)

    def substitute_source(kind):
        if targets[kind] in eco_by_value:
            return source(eco_by_value[targets[kind]])
        if forced_net is None:
            raise SystemExit('the patched netlist has no net of the forced cycle')
        name = 'drain_or_forced' if kind[1] == 0 else 'drain_nor_forced'
        master = 'OR2x2_ASAP7_75t_L' if kind[1] == 0 else 'NOR2x1_ASAP7_75t_L'
        copied.setdefault(name, (master, {'A': drain_pin, 'B': source(forced_net), 'Y': f'new {name}'}))
        return f'new {name}'

    rewires = [(IN_READY, 'D', ready)] + [(name, pin, substitute_source(kind)) for (name, pin), kind in kinds.items()]

    def connections(pins):
        return ' '.join(f'{pin} {{{value}}}' for pin, value in sorted(pins.items()))

    with open(args.output, 'w') as handle:
        for name, (master, pins) in registers.items():
            handle.write(f'flop {{{name}}} {master} {{{connections(pins)}}}\n')
        for name, (master, pins) in copied.items():
            handle.write(f'gate {{{name}}} {master} {{{connections(pins)}}}\n')
        for name, pin, value in rewires:
            handle.write(f'rewire {{{name}}} {pin} {{{value}}}\n')
    print(f'patch: {len(registers)} registers, {len(copied)} gates, {len(rewires)} pins rewired')


if __name__ == '__main__':
    sys.exit(main())
