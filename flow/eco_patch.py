import argparse
import gzip
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from netlist import Netlist, read_pin_directions

STATE_PREFIXES = ('DFF', 'SDF', 'ICG', 'DHL', 'DLL', 'fakeram', 'fakeregfile')
WIDTH = 16384
MASK = (1 << WIDTH) - 1
BLOCKS = 64
SEEDS = 3
# densities of ones as powers of one half, reached by and-ing or or-ing random words
DENSITY_STEPS = {0.5: 0, 0.25: 1, 0.125: 2, 0.0625: 3, 0.03125: 4}
DENSITIES = [0.5, 0.5, 0.25, 0.75, 0.125, 0.875, 0.0625, 0.9375, 0.03125, 0.96875]
# a net that takes one value in almost every pattern says too little to be matched by simulation
DEGENERATE = 64


def is_state(master):
    return master.startswith(STATE_PREFIXES)


def is_constant(net):
    return "'" in net


def state_key(name):
    return name.split('$')[0]


def read_functions(liberty_paths):
    functions = {}
    for path in liberty_paths:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    python = text.replace('!', '~').replace('*', '&').replace('+', '|')
                    python = re.sub(r'\b0\b', '0', python)
                    python = re.sub(r'\b1\b', 'MASK', python)
                    functions[(cell, pin)] = compile(python, f'{cell}/{pin}', 'eval')
    return functions


def pattern_value(key, seed):
    """Random bits for a start point. In the even blocks of patterns every start point has the block's density of
    ones, so that wide decodes such as a register address meet all-zero and all-one values. In the odd blocks each
    start point draws a density of its own, so that they meet mixed values."""
    shared = random.Random(f'{seed}:densities')
    generator = random.Random(f'{seed}:{key}')
    value = 0
    block_width = WIDTH // BLOCKS
    for block in range(BLOCKS):
        density = shared.choice(DENSITIES)
        own = generator.choice(DENSITIES)
        if block % 2:
            density = own
        bits = generator.getrandbits(block_width)
        if density < 0.5:
            for _ in range(DENSITY_STEPS[density]):
                bits &= generator.getrandbits(block_width)
        elif density > 0.5:
            for _ in range(DENSITY_STEPS[1.0 - density]):
                bits |= generator.getrandbits(block_width)
        value |= bits << (block * block_width)
    return value


class Simulation:
    """Bit-parallel values of every net for random values at the start points, which are named alike in both
    netlists: ports, registers and macro outputs."""

    def __init__(self, netlist, directions, functions, seed):
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.driver = {}
        self.value = {}
        for name in netlist.inputs:
            self.driver[name] = ('port', name)
            self.value[name] = pattern_value('port:' + name, seed)
        for name, (master, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin) and not is_constant(net):
                    if net in self.driver:
                        raise ValueError(f'net {net} has two drivers')
                    self.driver[net] = ('cell', name, pin)
                    if is_state(master):
                        self.value[net] = self.state_value(name, master, pin, seed)
        order = self.topological_order()
        self.order = order
        for name in order:
            master, pins = netlist.cells[name]
            inputs = {pin: self.net_value(net) for pin, net in pins.items() if not self.is_output(master, pin)}
            for pin, net in pins.items():
                if self.is_output(master, pin) and not is_constant(net):
                    function = functions.get((master, pin))
                    if function is None:
                        raise KeyError(f'no function for {master}/{pin}')
                    self.value[net] = eval(function, {'MASK': MASK}, inputs) & MASK

    def is_output(self, master, pin):
        table = self.directions.get(master)
        if table is None:
            raise KeyError(f'no LEF for {master}')
        return table.get(pin, table.get(pin.split('[')[0] + '[0]', 'INPUT')) == 'OUTPUT' or \
            table.get(pin.split('[')[0]) == 'OUTPUT'

    def state_value(self, name, master, pin, seed):
        if master.startswith(('DFF', 'SDF')) and pin == 'QN':
            return ~pattern_value('state:' + state_key(name), seed) & MASK
        if master.startswith(('DFF', 'SDF')) and pin == 'Q':
            return pattern_value('state:' + state_key(name), seed)
        return pattern_value(f'pin:{state_key(name)}/{pin}', seed)

    def net_value(self, net):
        if is_constant(net):
            return MASK if net.endswith('1') else 0
        if net not in self.value:
            raise ValueError(f'net {net} has no driver')
        return self.value[net]

    def topological_order(self):
        pending = {}
        users = {}
        for name, (master, pins) in self.netlist.cells.items():
            if is_state(master):
                continue
            count = 0
            for pin, net in pins.items():
                if self.is_output(master, pin) or is_constant(net):
                    continue
                source = self.driver.get(net)
                if source and source[0] == 'cell' and not is_state(self.netlist.cells[source[1]][0]):
                    count += 1
                    users.setdefault(source[1], []).append(name)
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users.get(name, []):
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise ValueError('the netlist has a combinational loop')
        return order

    def depends_on(self, start_nets):
        """Nets whose input cone reaches one of the given start nets."""
        reached = set(start_nets)
        for name in self.order:
            master, pins = self.netlist.cells[name]
            if any(net in reached for pin, net in pins.items() if not self.is_output(master, pin)):
                for pin, net in pins.items():
                    if self.is_output(master, pin):
                        reached.add(net)
        return reached

    def endpoints(self):
        result = {}
        for name, (master, pins) in self.netlist.cells.items():
            if is_state(master):
                for pin, net in pins.items():
                    if not self.is_output(master, pin):
                        result[(state_key(name), pin)] = net
        for port in self.netlist.outputs:
            result[('port', port)] = port
        return result


def tcl_value(value):
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl_value(key)} {tcl_value(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    text = str(value)
    if any(character in text for character in '{}\\'):
        raise ValueError(f'name {text} cannot be written as a Tcl word')
    return '{' + text + '}'


def plain_names(value):
    if isinstance(value, dict):
        return {plain_names(key): plain_names(item) for key, item in value.items()}
    if isinstance(value, list):
        return [plain_names(item) for item in value]
    if isinstance(value, str) and value.startswith('\\'):
        return value[1:]
    return value


def degenerate(value):
    ones = bin(value).count('1')
    return min(ones, WIDTH - ones) < DEGENERATE


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lef', action='append', default=[])
    parser.add_argument('--liberty', action='append', default=[])
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--ignore-port', action='append', default=[], help='an output that layout adds, such as scan_out')
    parser.add_argument('--output', required=True)
    args = parser.parse_args()

    directions = read_pin_directions(args.lef)
    functions = read_functions(args.liberty)
    # Three independent sets of patterns: two nets count as equal only where all of them agree.
    old_netlist = Netlist(args.old)
    new_netlist = Netlist(args.new)
    olds = [Simulation(old_netlist, directions, functions, args.seed + n) for n in range(SEEDS)]
    news = [Simulation(new_netlist, directions, functions, args.seed + n) for n in range(SEEDS)]
    old = olds[0]
    new = news[0]

    def old_values(net):
        return tuple(simulation.net_value(net) for simulation in olds)

    def new_values(net):
        return tuple(simulation.net_value(net) for simulation in news)

    # The old netlist is the start layout's own, so that every net reused is one that the layout has, with the
    # function that it has there after repair.
    old_by_value = {}
    for net, value in old.value.items():
        if not degenerate(value):
            old_by_value.setdefault(old_values(net), net)
    old_states = {state_key(name): name for name, (master, _) in old.netlist.cells.items() if is_state(master)}

    # Registers that only the new netlist has, and the nets that they reach. Such a net is new even where random
    # patterns do not tell it from an old one, since a new register decides it in some state.
    new_registers = sorted(n for n, (m, _) in new.netlist.cells.items() if is_state(m) and state_key(n) not in old_states)
    new_starts = [net for name in new_registers for pin, net in new.netlist.cells[name][1].items()
                  if new.is_output(new.netlist.cells[name][0], pin)]
    new_starts += [net for net in new.netlist.inputs if net not in old.netlist.inputs]
    reached = new.depends_on(new_starts)

    # endpoints whose function differs or that a new register reaches
    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    changed = []
    for key, net in sorted(new_endpoints.items()):
        if key[0] == 'port' and key[1].split('[')[0] in args.ignore_port:
            continue
        if key in old_endpoints and net not in reached and old_values(old_endpoints[key]) == new_values(net):
            continue
        changed.append(key)
    new_keys = {state_key(n) for n, (m, _) in new.netlist.cells.items() if is_state(m)}
    removed_registers = sorted(n for k, n in old_states.items() if k not in new_keys)

    # the cones of those endpoints, down to old nets of equal function, registers and ports
    cells = {}
    resolved = {}

    def resolve(net):
        if is_constant(net):
            return {'constant': 1 if net.endswith('1') else 0}
        if net in resolved:
            return resolved[net]
        source = new.driver[net]
        if source[0] == 'port':
            resolved[net] = {'old': net}
            return resolved[net]
        _, name, pin = source
        master = new.netlist.cells[name][0]
        if is_state(master):
            if state_key(name) in old_states:
                old_name = old_states[state_key(name)]
                old_net = old.netlist.cells[old_name][1].get(pin)
                if old_net is None:
                    raise ValueError(f'{old_name} has no net on {pin}')
                resolved[net] = {'old': old_net}
            else:
                resolved[net] = {'new': net}
            return resolved[net]
        if net not in reached and not degenerate(new.value[net]) and new_values(net) in old_by_value:
            resolved[net] = {'old': old_by_value[new_values(net)]}
            return resolved[net]
        resolved[net] = {'new': net}
        if name not in cells:
            cells[name] = {'master': master, 'outputs': {}, 'inputs': {}}
            for input_pin, input_net in sorted(new.netlist.cells[name][1].items()):
                if not new.is_output(master, input_pin):
                    cells[name]['inputs'][input_pin] = resolve(input_net)
        cells[name]['outputs'][pin] = net
        return resolved[net]

    sys.setrecursionlimit(200000)
    reconnect = []
    for key in changed:
        if key[0] == 'port':
            reconnect.append({'port': key[1], 'net': resolve(key[1])})
        elif state_key(key[0]) in old_states:
            reconnect.append({'instance': old_states[key[0]], 'pin': key[1], 'net': resolve(new_endpoints[key])})

    # registers by the root of their clock: the port or clock gate behind the tree's buffers and inverters
    def clock_root(net):
        while True:
            source = old.driver.get(net)
            if source is None or source[0] == 'port':
                return net
            master, pins = old.netlist.cells[source[1]]
            inputs = [n for p, n in pins.items() if not old.is_output(master, p)]
            if is_state(master) or len(inputs) != 1:
                return net
            net = inputs[0]

    clock_of = {}
    for name, (master, pins) in old.netlist.cells.items():
        if master.startswith(('DFF', 'SDF')) and 'CLK' in pins:
            clock_of.setdefault(clock_root(pins['CLK']), []).append(name)
    registers = []
    for name in new_registers:
        master, pins = new.netlist.cells[name]
        clock = resolve(pins['CLK'])
        if 'old' not in clock:
            raise ValueError(f'the clock of {name} is not a net of the start layout')
        peers = sorted(clock_of.get(clock_root(clock['old']), []))
        if not peers:
            raise ValueError(f'no register of the start layout shares the clock of {name}')
        registers.append({'name': name, 'master': master, 'clock_peers': peers,
                          'inputs': {p: resolve(n) for p, n in sorted(pins.items()) if not new.is_output(master, p)},
                          'outputs': {p: n for p, n in sorted(pins.items()) if new.is_output(master, p)}})

    patch = {'new_registers': registers, 'removed_registers': removed_registers, 'cells': cells,
             'reconnect': reconnect}
    patch = plain_names(patch)
    Path(args.output).write_text(json.dumps(patch, indent=1, sort_keys=True) + '\n')
    Path(args.output).with_suffix('.tcl').write_text(f'set patch {tcl_value(patch)}\n')
    print(f'eco patch: {len(reconnect)} endpoints of existing registers, macros and ports changed, '
          f'{len(new_registers)} new registers, {len(removed_registers)} removed, {len(cells)} new gates')
    for entry in reconnect:
        print(f"  changed: {entry.get('instance', 'port')}/{entry.get('pin', entry.get('port'))}")
    for name in new_registers:
        print(f'  new register: {name}')
    for name in removed_registers:
        print(f'  removed register: {name}')


if __name__ == '__main__':
    main()
