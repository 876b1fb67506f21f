#!/usr/bin/env python3
# netlist difference of a functional ECO

import argparse
import collections
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from cell_models import attribute, blocks, expression  # noqa: E402

# clock and test inputs that the comparison holds, as sign-off's [[inserted]] does
HELD_PORTS = {'scan_en': 0, 'scan_mode': 0}


def fail(message):
    print(f'eco_diff: FAIL, {message}')
    sys.exit(1)


def plain(name):
    # one spelling for a DEF name and a Verilog name
    return re.sub(r'\\(.)', r'\1', name.lstrip('\\')).strip()


# cell library

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # output pin -> Python expression over the inputs, or a state role
        self.state = False
        self.data_pins = []    # inputs whose value the next state takes
        self.next_state = None
        self.buffer = False


def python_expression(text):
    text = expression(text).strip()
    if text in ('1', "1'b1"):
        return 'MASK'
    if text in ('0', "1'b0"):
        return '0'
    return text


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = (gzip.open if path.endswith('.gz') else open)(path, 'rt').read()
        for name, body in blocks(text, 'cell'):
            if name in cells:
                continue
            cell = Cell(name)
            pins = dict(blocks(body, 'pin'))
            buses = dict(blocks(body, 'bus'))
            for pin, pin_body in list(pins.items()) + list(buses.items()):
                direction = attribute(pin_body, 'direction')
                if direction == 'input':
                    cell.inputs.append(pin)
                elif direction == 'output':
                    cell.outputs[pin] = None if pin in buses else attribute(pin_body, 'function')
            flop = re.search(r'\b(ff|latch)\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', body)
            gate = attribute(body, 'clock_gating_integrated_cell')
            if flop or gate or re.search(r'\bstatetable\b', body) or any(f is None for f in cell.outputs.values()):
                cell.state = True
                if flop:
                    kind, state, inverted, settings = flop.groups()
                    data = attribute(settings, 'next_state' if kind == 'ff' else 'data_in')
                    cell.next_state = python_expression(data)
                    cell.data_pins = [pin for pin in cell.inputs if re.search(rf'\b{pin}\b', data)]
                    for pin, function in cell.outputs.items():
                        function = (function or '').strip()
                        if function == state:
                            cell.outputs[pin] = 'STATE'
                        elif function in (inverted, f'!{state}', f"{state}'"):
                            cell.outputs[pin] = 'NOT_STATE'
                        else:
                            cell.outputs[pin] = 'FREE'
                elif gate:
                    cell.data_pins = [pin for pin in pins if attribute(pins[pin], 'clock_gate_enable_pin') == 'true']
                    cell.outputs = {pin: 'FREE' for pin in cell.outputs}
                else:
                    # a macro: every input but the clock is compared, every output is free
                    cell.data_pins = [pin for pin in cell.inputs if not re.fullmatch(r'clk\w*|CLK\w*', pin)]
                    cell.outputs = {pin: 'FREE' for pin in cell.outputs}
            else:
                for pin, function in cell.outputs.items():
                    cell.outputs[pin] = python_expression(function)
                if len(cell.outputs) == 1 and len(cell.inputs) == 1:
                    only = next(iter(cell.outputs.values()))
                    cell.buffer = only.strip('() ') == cell.inputs[0]
            cells[name] = cell
    return cells


def base(pin):
    return re.sub(r'\[\d+\]$', '', pin)


# netlists

class Netlist:
    def __init__(self):
        self.instances = {}    # name -> (cell, {pin: net})
        self.ports = {}        # name -> direction
        self.location = {}     # name -> (x, y)
        self.raw = {}          # plain name -> name as the database spells it


def read_verilog(path):
    netlist = Netlist()
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    for direction, body in re.findall(r'^\s*(input|output|inout)\s+([^;]*);', text, re.M):
        width = re.match(r'\s*\[(\d+):(\d+)\]\s*(.*)', body, re.S)
        names = (width.group(3) if width else body).replace('\n', ' ').split(',')
        for name in names:
            name = plain(name)
            if width:
                high, low = int(width.group(1)), int(width.group(2))
                for bit in range(min(high, low), max(high, low) + 1):
                    netlist.ports[f'{name}[{bit}]'] = direction
            else:
                netlist.ports[name] = direction
    if re.search(r'^\s*assign\b', text, re.M):
        fail(f'{path} has assign statements, which this reader does not take')
    pattern = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', re.M | re.S)
    for cell, name, body in pattern.findall(text):
        if cell in ('module', 'input', 'output', 'inout', 'wire'):
            continue
        pins = {}
        for pin, parts in re.findall(r'\.(\w+)\s*\(\s*\{(.*?)\}\s*\)', body, re.S):
            parts = [part.strip() for part in parts.split(',')]
            for bit, net in enumerate(reversed(parts)):
                pins[f'{pin}[{bit}]'] = constant_net(net) or plain(net)
        body = re.sub(r'\.(\w+)\s*\(\s*\{.*?\}\s*\)', '', body, flags=re.S)
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)', body):
            net = net.strip()
            if net:
                pins[pin] = constant_net(net) or plain(net)
        netlist.instances[plain(name)] = (cell, pins)
        netlist.raw[plain(name)] = name.lstrip('\\')
    return netlist


def constant_net(net):
    match = re.fullmatch(r"1'b([01])", net)
    return f'CONST{match.group(1)}' if match else None


def read_def(path):
    netlist = Netlist()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ('COMPONENTS', 'PINS', 'NETS', 'SPECIALNETS') and len(words) >= 2:
                section = words[0]
                continue
            if words[0] == 'END':
                section = None
                continue
            if section == 'COMPONENTS' and words[0] == '-':
                name = plain(words[1])
                netlist.raw[name] = words[1]
                netlist.instances[name] = (words[2], {})
                if '(' in words:
                    at = words.index('(')
                    netlist.location[name] = (int(words[at + 1]), int(words[at + 2]))
            elif section == 'PINS' and words[0] == '-':
                port = plain(words[1])
                direction = words[words.index('DIRECTION') + 1].lower() if 'DIRECTION' in words else 'input'
                netlist.ports[port] = direction
            elif section == 'NETS':
                if words[0] == '-':
                    net = plain(words[1])
                    netlist.raw[net] = words[1]
                    words = words[2:]
                if net is None:
                    continue
                if words and words[0] == '+':
                    net = None
                    continue
                for instance, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', ' '.join(words)):
                    if instance == 'PIN':
                        continue
                    netlist.instances[plain(instance)][1][pin] = net
                if line.rstrip().endswith(';'):
                    net = None
    return netlist


# simulation over random patterns, one bit a pattern

def simulate(netlist, cells, patterns, seed, label):
    mask = (1 << patterns) - 1

    def source(key):
        return random.Random(f'{seed}:{key}').getrandbits(patterns)

    value = {'CONST0': 0, 'CONST1': mask}
    for port, direction in netlist.ports.items():
        if direction == 'input':
            held = HELD_PORTS.get(base(port))
            value[port] = source(f'port:{port}') if held is None else mask if held else 0

    drivers = collections.defaultdict(list)
    pending = {}
    loads = collections.defaultdict(list)
    unknown = set()
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            if any(net for net in pins.values()):
                unknown.add(cell_name)
            continue
        if cell.state:
            for pin, net in pins.items():
                role = cell.outputs.get(pin, cell.outputs.get(base(pin)))
                if role is None:
                    continue
                state = source(f'state:{name}')
                value[net] = {'STATE': state, 'NOT_STATE': ~state & mask}.get(role, source(f'out:{name}/{pin}'))
            continue
        inputs = [pins.get(pin) for pin in cell.inputs]
        pending[name] = sum(1 for net in inputs if net is not None)
        for net in inputs:
            if net is not None:
                loads[net].append(name)
        for pin in cell.outputs:
            if pins.get(pin):
                drivers[pins[pin]].append(name)
    if unknown:
        fail(f'{label}: cells with no Liberty function: {", ".join(sorted(unknown)[:5])}')

    # nets that nothing drives read as zero, and are counted
    undriven = set()
    for name in pending:
        for pin in cells[netlist.instances[name][0]].inputs:
            net = netlist.instances[name][1].get(pin)
            if net is not None and net not in value and net not in drivers:
                value[net] = 0
                undriven.add(net)

    ready = collections.deque()
    for name in pending:
        cell_name, pins = netlist.instances[name]
        pending[name] = sum(1 for pin in cells[cell_name].inputs if pins.get(pin) is not None and pins[pin] not in value)
        if pending[name] == 0:
            ready.append(name)
    compiled = {}
    done = 0
    while ready:
        name = ready.popleft()
        done += 1
        cell_name, pins = netlist.instances[name]
        cell = cells[cell_name]
        arguments = {pin: value.get(pins.get(pin), 0) for pin in cell.inputs}
        arguments['MASK'] = mask
        for pin, function in cell.outputs.items():
            net = pins.get(pin)
            if net is None:
                continue
            key = (cell_name, pin)
            if key not in compiled:
                compiled[key] = compile(function, key[0], 'eval')
            value[net] = eval(compiled[key], {}, arguments) & mask
            for load in loads[net]:
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
    if done != len(pending):
        fail(f'{label}: {len(pending) - done} cells on a combinational loop or behind one')
    return value, undriven


def targets(netlist, cells, value, patterns):
    # each register's next state, each clock gate's and macro's inputs, and each output port
    mask = (1 << patterns) - 1
    found = {}
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None or not cell.state:
            continue
        if cell.next_state is not None:
            arguments = {pin: value.get(pins.get(pin), 0) for pin in cell.inputs}
            arguments['MASK'] = mask
            found[(name, 'next')] = eval(cell.next_state, {}, arguments) & mask
        else:
            for pin, net in pins.items():
                if pin in cell.data_pins or base(pin) in cell.data_pins:
                    found[(name, pin)] = value.get(net, 0)
    for port, direction in netlist.ports.items():
        if direction == 'output':
            found[('port', port)] = value.get(port, 0)
    return found


# edits

def exclusive_head(netlist, cells, name, pin, loads):
    # walk back through buffers that feed nothing else, so that hold buffers stay in the path
    chain = []
    while True:
        net = netlist.instances[name][1].get(pin)
        driver = netlist.driver.get(net)
        if driver is None or len(loads[net]) != 1:
            return name, pin, net, chain
        driver_cell = cells[netlist.instances[driver][0]]
        if not driver_cell.buffer:
            return name, pin, net, chain
        chain.append(net)
        name, pin = driver, driver_cell.inputs[0]


def index(netlist, cells):
    netlist.driver = {}
    loads = collections.defaultdict(list)
    for name, (cell_name, pins) in netlist.instances.items():
        cell = cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in pins.items():
            if pin in cell.outputs:
                netlist.driver[net] = name
            else:
                loads[net].append((name, pin))
    return loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--frozen', required=True, help='DEF of the released routed database')
    parser.add_argument('--patched', required=True, help='netlist synthesized from the patched RTL')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--patterns', type=int, default=512)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--ignore-ports', nargs='*', default=[], help='output ports that only the layout drives (scan)')
    parser.add_argument('--break', dest='broken', action='store_true',
                        help='swap the new nets of two edits, which the comparison after the edits must find')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    cells = read_liberty(args.liberty)
    print(f'eco_diff: {len(cells)} library cells')
    frozen = read_def(args.frozen)
    patched = read_verilog(args.patched)
    print(f'eco_diff: frozen {len(frozen.instances)} instances, patched {len(patched.instances)} instances')

    # compare the two netlists register by register
    frozen_value, frozen_undriven = simulate(frozen, cells, args.patterns, args.seed, 'frozen')
    patched_value, patched_undriven = simulate(patched, cells, args.patterns, args.seed, 'patched')
    frozen_targets = targets(frozen, cells, frozen_value, args.patterns)
    patched_targets = targets(patched, cells, patched_value, args.patterns)
    missing = sorted(set(patched_targets) - set(frozen_targets))
    if missing:
        fail(f'{len(missing)} registers, gates or ports of the patched netlist are not in the frozen one, first {missing[0]}')
    ignored = [key for key in patched_targets if key[0] == 'port' and base(key[1]) in args.ignore_ports]
    for key in ignored:
        del patched_targets[key]
    changed = sorted(key for key in patched_targets if patched_targets[key] != frozen_targets[key])
    print(f'eco_diff: {len(patched_targets)} registers, gate and macro inputs and output ports compared over {args.patterns} patterns, {len(changed)} differ')

    # find each new function on a net of the frozen database
    loads = index(frozen, cells)
    by_value = collections.defaultdict(list)
    for net, bits in frozen_value.items():
        if net in frozen.driver:
            by_value[bits].append(net)
    mask = (1 << args.patterns) - 1
    edits = []
    heads = []
    for name, kind in changed:
        cell = cells[frozen.instances[name][0]] if name != 'port' else None
        if cell is None or kind != 'next' or 'D' not in cell.data_pins:
            fail(f'{name} {kind} changed, and only a register data input can be rewired')
        head, pin, old_net, chain = exclusive_head(frozen, cells, name, 'D', loads)
        data_net = patched.instances[name][1].get('D')
        if data_net is None:
            fail(f'{name} has no data input in the patched netlist')
        heads.append((name, head, pin, old_net, chain, patched_value[data_net]))
    # The buffers between a head and its register take the new function, so they can't serve as a source.
    inside = {net for *_, chain, _ in heads for net in chain}
    for name, head, pin, old_net, chain, bits in heads:
        candidates = [net for net in by_value.get(bits, []) if net not in inside]
        if not candidates:
            complement = [net for net in by_value.get(~bits & mask, []) if net not in inside]
            fail(f'{name}: no frozen net carries its new function'
                 + (f' (its complement is on {complement[0]}, which needs a new inverter)' if complement else ''))
        here = frozen.location.get(head, (0, 0))

        def rank(net):
            driver = frozen.driver[net]
            buffered = cells[frozen.instances[driver][0]].buffer
            there = frozen.location.get(driver, (0, 0))
            return (buffered, abs(there[0] - here[0]) + abs(there[1] - here[1]), net)
        new_net = min(candidates, key=rank)
        edits.append((head, pin, old_net, new_net, name))

    other = next((number for number, edit in enumerate(edits) if edit[3] != edits[0][3]), None) if edits else None
    if args.broken and other is not None:
        first, second = edits[0], edits[other]
        edits[0] = first[:3] + (second[3],) + first[4:]
        edits[other] = second[:3] + (first[3],) + second[4:]
        print(f'eco_diff: broken on purpose, {first[0]}/{first[1]} and {second[0]}/{second[1]} swap their new nets')

    # apply the edits to the frozen netlist and compare again
    for head, pin, old_net, new_net, _ in edits:
        frozen.instances[head][1][pin] = new_net
    edited_value, _ = simulate(frozen, cells, args.patterns, args.seed + 1, 'edited')
    patched_value, _ = simulate(patched, cells, args.patterns, args.seed + 1, 'patched')
    edited_targets = targets(frozen, cells, edited_value, args.patterns)
    patched_targets = targets(patched, cells, patched_value, args.patterns)
    for key in ignored:
        del patched_targets[key]
    still = [key for key in patched_targets if patched_targets[key] != edited_targets.get(key)]
    if still:
        fail(f'{len(still)} registers or ports still differ after the edits, first {still[0]}')
    print(f'eco_diff: after {len(edits)} edits every compared function equals the patched netlist\'s on fresh patterns')

    # cells that the edits leave without loads
    loads = index(frozen, cells)
    unloaded = sorted(name for name, (cell_name, pins) in frozen.instances.items()
                      if cell_name in cells and not cells[cell_name].state and cells[cell_name].outputs
                      and all(not loads.get(pins.get(pin)) and pins.get(pin) not in frozen.ports for pin in cells[cell_name].outputs))

    # write the edits and the difference
    touched = sorted({old for _, _, old, _, _ in edits} | {new for _, _, _, new, _ in edits})
    with open(os.path.join(args.out, 'edits.txt'), 'w') as handle:
        handle.write('# Written by scripts/eco_diff.py: one edit a line, names as the database spells them.\n')
        handle.write('# connect INSTANCE PIN OLD_NET NEW_NET\n')
        for head, pin, old_net, new_net, _ in edits:
            handle.write(f'connect {frozen.raw.get(head, head)} {pin} {frozen.raw.get(old_net, old_net)} {frozen.raw.get(new_net, new_net)}\n')
    with open(os.path.join(args.out, 'difference.txt'), 'w') as handle:
        handle.write('# Written by scripts/eco_diff.py\n')
        handle.write(f'compared {len(patched_targets)} functions over {args.patterns} random patterns\n')
        handle.write(f'changed registers {len(changed)}\n')
        handle.write(f'rewired pins {len(edits)}\n')
        handle.write(f'nets touched {len(touched)}\n')
        handle.write(f'cells added 0\n')
        handle.write(f'cells left without loads {len(unloaded)}\n')
        handle.write(f'undriven nets read as zero: frozen {len(frozen_undriven)}, patched {len(patched_undriven)}\n')
        for head, pin, old_net, new_net, register in edits:
            handle.write(f'register {register}: {head}/{pin} from {old_net} to {new_net}\n')
        for name in unloaded:
            handle.write(f'unloaded {name} {frozen.instances[name][0]}\n')
    with open(os.path.join(args.out, 'touched_nets.txt'), 'w') as handle:
        handle.write('\n'.join(frozen.raw.get(net, net) for net in touched) + '\n')
    with open(os.path.join(args.out, 'unloaded_cells.txt'), 'w') as handle:
        handle.write(''.join(f'{frozen.raw.get(name, name)}\n' for name in unloaded))
    print(f'eco_diff: {len(changed)} registers changed, {len(edits)} pins rewired, {len(touched)} nets touched, '
          f'0 cells added, {len(unloaded)} cells left without loads')


if __name__ == '__main__':
    main()
