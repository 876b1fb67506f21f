#!/usr/bin/env python3
# power breakdown by class, unit and clock gate

import argparse
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

TOLERANCE_MW = 0.01
REPAIR_PREFIXES = ('rebuffer', 'split', 'load_slew', 'remap', 'port_buffer', 'max_cap', 'max_length', 'wire',
                   'repair', 'gate_sizing')
CLASSES = [
    ('clock_tree', 'Clock tree cells, wires and non-register inputs'),
    ('clock_gates', 'Clock gates (ICG internal and leakage)'),
    ('clock_pins', 'Register clock pins (count of pins)'),
    ('registers', 'Registers (data, output nets, leakage)'),
    ('scan', 'Scan loads on register outputs (count of nets)'),
    ('hold', 'Hold buffers'),
    ('repair', 'Timing repair buffers'),
    ('combinational', 'Other combinational cells'),
    ('spare', 'Spare cells and their ties (leakage)'),
]


SPARE = re.compile(r'spare_\d+_(\d+|tie)$')


def fail(message):
    print(f'power_breakdown: FAIL, {message}')
    sys.exit(1)


def rows(path, columns):
    if not os.path.isfile(path):
        fail(f'no file {path}')
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        if header[:len(columns)] != columns:
            fail(f'{path} has the header {header}, not {columns}')
        for number, line in enumerate(file, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                fail(f'{path} line {number} has {len(fields)} fields, not {len(header)}')
            yield number, fields


def number(text, path, line):
    try:
        return float(text)
    except ValueError:
        fail(f'{path} line {line}: {text!r} is not a number')


def unit_of(name):
    parts = name.split('.')
    if len(parts) == 1:
        return 'top'
    if parts[0].startswith('slab_slice['):
        return parts[0] + '.u_slice'
    if parts[0] == 'u_lanes':
        if len(parts) > 3 and parts[1].startswith('lane_slot[') and parts[2] == 'u_lane':
            return '.'.join(parts[:3])
        return 'u_lanes'
    return parts[0]


def base_master(master):
    return re.sub(r'_ASAP7_75t_[A-Z]+$', '', master)


def mw(watts):
    return watts * 1e3


def spread(values):
    values = sorted(values)
    if not values:
        return 'none'
    p90 = values[min(len(values) - 1, int(0.9 * len(values)))]
    return f'min {values[0]:.3g}, median {statistics.median(values):.3g}, p90 {p90:.3g}, max {values[-1]:.3g}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--raw', required=True, help='prefix of the raw files from power_breakdown.tcl')
    parser.add_argument('--out', required=True)
    parser.add_argument('--reference', help='instances.tsv of the power check, compared instance by instance')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # read the run's keys and design totals
    info = {}
    path = args.raw + '.info.tsv'
    for line, (key, value) in rows(path, ['key', 'value']):
        info[key] = value
    for key in ('dbu_per_micron', 'clock_period_s:clk_dsp', 'design_w:sequential', 'design_w:combinational',
                'design_w:clock', 'design_w:macro'):
        if key not in info:
            fail(f'{path} has no {key}')
    dbu = number(info['dbu_per_micron'], path, 0)
    periods = {key.split(':', 1)[1]: number(value, path, 0) for key, value in info.items()
               if key.startswith('clock_period_s:')}
    design = {}
    for group in ('sequential', 'combinational', 'clock', 'macro'):
        values = info[f'design_w:{group}'].split()
        if len(values) != 4:
            fail(f'{path} design_w:{group} has {len(values)} values, not 4')
        design[group] = [number(value, path, 0) for value in values]
    design_std = sum(design[group][3] for group in ('sequential', 'combinational', 'clock'))

    # read instances
    path = args.raw + '.instances.tsv'
    inst = {}
    for line, fields in rows(path, ['instance', 'master', 'group', 'internal_w', 'switching_w', 'leakage_w',
                                    'total_w']):
        name, master, group = fields[:3]
        if group not in ('macro', 'clock', 'register', 'combinational'):
            fail(f'{path} line {line}: unknown group {group}')
        internal, switching, leakage, total = (number(value, path, line) for value in fields[3:])
        if abs(internal + switching + leakage - total) > 1e-12:
            fail(f'{path} line {line}: the parts of {name} do not add up to its total')
        inst[name] = dict(master=master, group=group, internal=internal, switching=switching, leakage=leakage,
                          total=total)
    if not inst:
        fail(f'{path} has no instances')
    print(f'power_breakdown: {len(inst)} instances from {path}')

    # check the instance sums against the timer groups
    groups = defaultdict(float)
    for name, data in inst.items():
        groups[data['group']] += data['total']
    for group, design_group in (('register', 'sequential'), ('combinational', 'combinational'),
                                ('clock', 'clock'), ('macro', 'macro')):
        if abs(mw(groups[group] - design[design_group][3])) > TOLERANCE_MW:
            fail(f'the {group} instances add up to {mw(groups[group]):.4f} mW, the timer reports '
                 f'{mw(design[design_group][3]):.4f} mW')

    # read pin activity
    path = args.raw + '.pins.tsv'
    pins = {}
    for line, fields in rows(path, ['instance', 'pin', 'direction', 'is_clock', 'is_register_clock', 'density',
                                    'duty', 'origin', 'pin_cap_f']):
        pins[fields[0], fields[1]] = dict(direction=fields[2], clock=fields[3] == '1',
                                         register_clock=fields[4] == '1', density=number(fields[5], path, line),
                                         cap=number(fields[8], path, line))

    # read net capacitance
    path = args.raw + '.nets.tsv'
    nets = {}
    for line, fields in rows(path, ['net', 'cap_f', 'pin_cap_f', 'wire_cap_f']):
        nets[fields[0]] = tuple(number(value, path, line) for value in fields[1:])

    # read connectivity and routed lengths
    path = args.raw + '.layout.tsv'
    driver = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    place = {}
    net_type = {}
    net_length = {}
    for line, (kind, name, pin, net, direction, x, y) in rows(path, ['kind', 'name', 'pin', 'net', 'direction',
                                                                     'x_dbu', 'y_dbu']):
        if kind == 'net':
            net_type[name] = direction
            net_length[name] = number(x, path, line) / dbu
            continue
        if kind not in ('pin', 'port'):
            fail(f'{path} line {line}: unknown kind {kind}')
        key = (name, pin) if kind == 'pin' else ('', name)
        place[key] = (number(x, path, line) / dbu, number(y, path, line) / dbu)
        drives = (direction == 'OUTPUT') == (kind == 'pin')
        if direction == 'INOUT':
            fail(f'{path} line {line}: bidirectional {kind} {name} {pin}')
        if drives:
            if net in driver:
                fail(f'{path} line {line}: net {net} has two drivers')
            driver[net] = key
            if kind == 'pin':
                outputs[name].append((pin, net))
        else:
            loads[net].append(key)
            if kind == 'pin':
                inputs[name].append((pin, net))

    # read the clock-pin pass
    path = args.raw + '.clock_pins.tsv'
    clock_pin_internal = {}
    for line, fields in rows(path, ['instance', 'internal_w', 'switching_w', 'leakage_w']):
        clock_pin_internal[fields[0]] = number(fields[1], path, line)

    # read the annotation counts
    path = args.raw + '.annotation.txt'
    if not os.path.isfile(path):
        fail(f'no file {path}')
    annotation = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 2 and fields[1].isdigit():
            annotation[fields[0]] = int(fields[1])
    if not annotation.get('vcd'):
        fail(f'{path} has no pins annotated from the VCD')

    # check the files against each other
    for key in place:
        if key[0] and key[0] not in inst:
            fail(f'pin {key[0]}/{key[1]} is in the layout data but its instance has no power')
    for name, data in inst.items():
        if name not in outputs and not SPARE.match(name):
            fail(f'{name} has no output pin in the layout data')
        for pin, net in outputs[name] + inputs[name]:
            if (name, pin) not in pins:
                fail(f'pin {name}/{pin} is in the layout data but has no activity')
            if net not in nets:
                fail(f'net {net} of {name}/{pin} has no capacitance')
        if data['group'] == 'register' and name not in clock_pin_internal:
            fail(f'register {name} is missing from the clock-pin pass')
    for name in clock_pin_internal:
        if inst.get(name, {}).get('group') != 'register':
            fail(f'{name} of the clock-pin pass is not a register')

    # compare with the power check
    if args.reference:
        matched = 0
        for line, fields in rows(args.reference, ['instance', 'master', 'group', 'internal_w', 'switching_w',
                                                  'leakage_w', 'total_w']):
            data = inst.get(fields[0])
            if data is None:
                fail(f'{fields[0]} of {args.reference} is not in the raw data')
            if data['group'] != fields[2] or abs(data['total'] - number(fields[6], args.reference, line)) > 1e-12:
                fail(f'{fields[0]} differs from {args.reference}')
            matched += 1
        if matched != len(inst):
            fail(f'{args.reference} has {matched} instances, the raw data {len(inst)}')
        print(f'power_breakdown: every instance matches {args.reference}')

    # sort instances into kinds
    kind = {}
    repair_prefixes = Counter()
    other_prefixes = Counter()
    for name, data in inst.items():
        group = data['group']
        master = base_master(data['master'])
        if group == 'macro':
            kind[name] = 'macro'
        elif group == 'register':
            kind[name] = 'register'
        elif group == 'clock':
            kind[name] = 'gate' if master.startswith('ICG') else 'tree'
        elif SPARE.match(name):
            kind[name] = 'spare'
        elif name.startswith('hold'):
            kind[name] = 'hold'
        elif name.startswith(REPAIR_PREFIXES):
            kind[name] = 'repair'
            repair_prefixes[re.match(r'[a-z_]+?(?=_?\d|$)', name).group(0)] += 1
        else:
            kind[name] = 'combinational'
            if '.' not in name and not re.fullmatch(r'_\d+_', name):
                other_prefixes[re.sub(r'[_\d]+$', '', name)] += 1
    if any(base_master(inst[name]['master']).startswith('ICG') for name in kind if kind[name] != 'gate'):
        fail('a clock gate is outside the clock group')

    # find the average wire capacitance per micron of routed signal nets
    wire_cap = 0.0
    wire_length = 0.0
    for net, (cap, pin_cap, wire) in nets.items():
        if net_type.get(net) == 'SIGNAL' and net_length.get(net, 0) > 0:
            wire_cap += wire
            wire_length += net_length[net]
    if wire_length <= 0:
        fail('no routed signal wire length in the layout data')
    cap_per_um = wire_cap / wire_length

    def distance(a, b):
        return abs(place[a][0] - place[b][0]) + abs(place[a][1] - place[b][1])

    def is_scan_input(key):
        return key[1] == 'SI' and base_master(inst.get(key[0], {}).get('master', '')).startswith('SDFH')

    # split register output nets into functional and scan parts
    scan_share = {}
    scan_nets = Counter()
    scan_span_um = 0.0
    scan_span_all_um = 0.0
    for name in inst:
        if kind[name] != 'register':
            continue
        share = 0.0
        total_cap = 0.0
        for pin, net in outputs[name]:
            total_cap += nets[net][0]
        for pin, net in outputs[name]:
            scan_loads = [key for key in loads[net] if is_scan_input(key)]
            if not scan_loads:
                continue
            other = [key for key in loads[net] if key not in scan_loads]
            spans = [min(distance(key, other_key) for other_key in [driver[net]] + other) for key in scan_loads]
            scan_span_all_um += sum(spans)
            if all(key[0].startswith('hold') for key in other):
                share += nets[net][0]
                scan_nets['only scan'] += 1
                continue
            scan_nets['shared'] += 1
            scan_span_um += sum(spans)
            share += sum(pins[key]['cap'] for key in scan_loads) + cap_per_um * sum(spans)
        scan_share[name] = min(1.0, share / total_cap) if total_cap > 0 else 0.0

    # trace every scan link back to its register output
    single_input = {'hold', 'repair', 'combinational'}
    scan_links = 0
    scan_link_um = 0.0
    scan_link_sources = Counter()
    for name in inst:
        for pin, net in inputs[name]:
            if not is_scan_input((name, pin)):
                continue
            source = driver.get(net)
            while source and source[0] and kind[source[0]] in single_input and len(inputs[source[0]]) == 1:
                source = driver.get(inputs[source[0]][0][1])
            if not source or not source[0] or kind[source[0]] != 'register':
                scan_link_sources['not a register'] += 1
                continue
            scan_links += 1
            scan_link_um += distance(source, (name, pin))
            scan_link_sources['register'] += 1

    # split clock net switching into wire and pin parts
    classes = defaultdict(float)
    counts = Counter()
    clock_parts = defaultdict(float)
    register_clock_switching = defaultdict(float)
    for name, data in inst.items():
        if kind[name] not in ('gate', 'tree'):
            continue
        if len(outputs[name]) != 1:
            fail(f'clock cell {name} has {len(outputs[name])} outputs')
        net = outputs[name][0][1]
        cap, pin_cap, wire = nets[net]
        switching = data['switching']
        if cap <= 0:
            if switching > 0:
                fail(f'clock net {net} switches with no capacitance')
            continue
        wire_part = switching * wire / cap
        pin_part = switching - wire_part
        load_caps = [(key, pins[key]['cap'] if key[0] else 0.0) for key in loads[net]]
        load_total = sum(value for key, value in load_caps)
        clock_parts['wire'] += wire_part
        for key, value in load_caps:
            part = pin_part * value / load_total if load_total > 0 else 0.0
            if key[0] and kind[key[0]] == 'register' and pins[key]['register_clock']:
                register_clock_switching[key[0]] += part
            elif key[0] and kind[key[0]] == 'gate':
                clock_parts['gate inputs'] += part
            elif key[0] and kind[key[0]] == 'tree':
                clock_parts['tree inputs'] += part
            elif key[0] and kind[key[0]] == 'macro':
                clock_parts['macro clock pins'] += part
            else:
                clock_parts['other loads'] += part
        if load_total <= 0 and pin_part > 0:
            clock_parts['other loads'] += pin_part

    # add every standard cell to its class
    unit_power = defaultdict(lambda: defaultdict(float))
    largest_excess = 0.0
    parts_of = {}
    for name, data in inst.items():
        what = kind[name]
        if what == 'macro':
            continue
        if what == 'register':
            clock_internal = clock_pin_internal[name]
            scan = data['switching'] * scan_share[name]
            rest = data['total'] - clock_internal - scan
            largest_excess = max(largest_excess, clock_internal - data['internal'])
            parts = {'clock_pins': clock_internal, 'scan': scan, 'registers': rest}
            counts['registers'] += 1
        elif what in ('gate', 'tree'):
            own = data['internal'] + data['leakage']
            parts = {'clock_gates' if what == 'gate' else 'clock_tree': own, 'clock_switching': data['switching']}
            counts['clock_gates' if what == 'gate' else 'clock_tree'] += 1
        elif what in ('hold', 'repair', 'combinational', 'spare'):
            parts = {what: data['total']}
            counts[what] += 1
        else:
            fail(f'{name} is not classified')
        parts_of[name] = parts
        for key, value in parts.items():
            if key != 'clock_switching':
                classes[key] += value
    classes['clock_tree'] += sum(clock_parts.values())
    classes['clock_pins'] += sum(register_clock_switching.values())
    std_total = sum(data['total'] for name, data in inst.items() if kind[name] != 'macro')
    class_total = sum(classes[key] for key, title in CLASSES)
    if abs(mw(class_total - std_total)) > TOLERANCE_MW:
        fail(f'classes add up to {mw(class_total):.4f} mW, the standard cells to {mw(std_total):.4f} mW')
    if abs(mw(class_total - design_std)) > TOLERANCE_MW:
        fail(f'classes add up to {mw(class_total):.4f} mW, the timer reports {mw(design_std):.4f} mW for the '
             'standard cells')
    print(f'power_breakdown: classes {mw(class_total):.4f} mW, standard cells {mw(std_total):.4f} mW, '
          f'timer {mw(design_std):.4f} mW')

    # assign endpoints to units
    endpoint_units = {}
    for name in inst:
        if kind[name] in ('register', 'gate', 'macro'):
            endpoint_units[name] = unit_of(name)
    for net, keys in loads.items():
        for key in keys:
            if not key[0]:
                endpoint_units['port:' + key[1]] = 'top'
    units = sorted(set(endpoint_units.values()))
    order = sorted(endpoint_units, key=lambda name: (endpoint_units[name], name))
    bit = {name: index for index, name in enumerate(order)}
    unit_range = {}
    for index, name in enumerate(order):
        unit = endpoint_units[name]
        low, high = unit_range.get(unit, (index, index))
        unit_range[unit] = (min(low, index), max(high, index))
    unit_mask = {unit: (((1 << (high - low + 1)) - 1) << low, low) for unit, (low, high) in unit_range.items()}

    def unit_counts(bits):
        found = {}
        for unit in units:
            mask, low = unit_mask[unit]
            value = (bits & mask) >> low
            if value:
                found[unit] = bin(value).count('1')
        return found

    def reach(start, memo, passes, stop, marks=()):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in memo and not done:
                continue
            followers = []
            for pin, net in outputs[name]:
                for key in loads[net]:
                    if not key[0]:
                        followers.append(('end', 'port:' + key[1]))
                    elif stop(key):
                        followers.append(('end', key[0]))
                    elif kind[key[0]] in passes:
                        followers.append(('pass', key[0]))
                        if kind[key[0]] in marks:
                            followers.append(('end', key[0]))
            if not done:
                memo[name] = None
                stack.append((name, True))
                for what, other in followers:
                    if what == 'pass' and other not in memo:
                        stack.append((other, False))
                continue
            bits = 0
            for what, other in followers:
                if what == 'end':
                    bits |= 1 << bit[other]
                elif memo.get(other):
                    bits |= memo[other]
            memo[name] = bits

    # attribute combinational cells by the endpoints they reach first
    data_passes = {'hold', 'repair', 'combinational', 'tree'}
    cell_unit = {}
    cone = {}
    unreached = 0

    def data_stop(key):
        return kind[key[0]] in ('register', 'gate', 'macro')

    for name in inst:
        if kind[name] in ('hold', 'repair', 'combinational') and name not in cone:
            reach(name, cone, data_passes, data_stop)
    for name in inst:
        what = kind[name]
        if what in ('register', 'gate', 'macro'):
            cell_unit[name] = unit_of(name)
        elif what == 'spare':
            cell_unit[name] = 'spare cells'
        elif what in ('hold', 'repair', 'combinational'):
            found = unit_counts(cone.get(name) or 0)
            if found:
                best = max(found.values())
                cell_unit[name] = min(unit for unit, value in found.items() if value == best)
            else:
                cell_unit[name] = unit_of(name)
                unreached += 1
    cone = None

    # attribute clock tree cells by the registers and gates of their cone
    def clock_stop(key):
        return kind[key[0]] in ('register', 'macro')

    clock_cone = {}
    for name in inst:
        if kind[name] == 'tree' and name not in clock_cone:
            reach(name, clock_cone, {'tree', 'gate'}, clock_stop, {'gate'})
    for name in inst:
        if kind[name] != 'tree':
            continue
        bits = clock_cone.get(name) or 0
        found = unit_counts(bits)
        sinks = sum(found.values())
        best = max(found.values()) if found else 0
        if sinks and best * 2 > sinks:
            cell_unit[name] = min(unit for unit, value in found.items() if value == best)
        else:
            cell_unit[name] = 'clock tree, shared'

    # add up units
    for name, parts in parts_of.items():
        unit = cell_unit[name]
        row = unit_power[unit]
        row['cells'] += 1
        what = kind[name]
        if what == 'register':
            row['register'] += parts['registers'] + parts['scan']
            row['clock'] += parts['clock_pins']
        elif what in ('gate', 'tree'):
            row['clock'] += inst[name]['total']
        else:
            row['combinational'] += inst[name]['total']
        row['total'] += inst[name]['total']
    unit_sum = sum(row['total'] for row in unit_power.values())
    if abs(mw(unit_sum - std_total)) > TOLERANCE_MW:
        fail(f'units add up to {mw(unit_sum):.4f} mW, the standard cells to {mw(std_total):.4f} mW')

    # find the gate and clock of each register
    def upstream(name):
        pin_net = [(pin, net) for pin, net in inputs[name] if pins[name, pin]['clock']]
        if not pin_net:
            return None, None
        net = pin_net[0][1]
        while True:
            source = driver.get(net)
            if source is None:
                return None, None
            if not source[0]:
                return None, source[1]
            if kind[source[0]] == 'gate':
                gate = source[0]
                root = upstream(gate)[1]
                return gate, root
            if kind[source[0]] != 'tree':
                return None, None
            net = [net for pin, net in inputs[source[0]]][0]

    gate_of = {}
    clock_of = {}
    for name in inst:
        if kind[name] in ('register', 'gate'):
            gate_of[name], clock_of[name] = upstream(name)

    # gather the clock gates
    gate_rows = {}
    for name in inst:
        if kind[name] == 'gate':
            gclk = [pin for pin, net in outputs[name]][0]
            period = periods.get(clock_of[name] or '', 0.0)
            gate_rows[name] = dict(gate=name, unit=cell_unit[name], master=base_master(inst[name]['master']),
                                   clock=clock_of[name] or 'none', registers=0, nested=0,
                                   active=pins[name, gclk]['density'] * period / 2 if period else float('nan'),
                                   edges=0.0, toggles=0.0, clock_pin=0.0, gate_w=inst[name]['total'])
    for name in inst:
        if kind[name] == 'gate' and gate_of[name]:
            gate_rows[gate_of[name]]['nested'] += 1
    for name in inst:
        if kind[name] != 'register':
            continue
        gate = gate_of[name]
        key = gate if gate else f'(no gate, {clock_of[name] or "no clock"})'
        if key not in gate_rows:
            gate_rows[key] = dict(gate=key, unit='-', master='-', clock=clock_of[name] or 'none', registers=0,
                                  nested=0, active=float('nan'), edges=0.0, toggles=0.0, clock_pin=0.0, gate_w=0.0)
        row = gate_rows[key]
        row['registers'] += 1
        clock_pin = [pin for pin, net in inputs[name] if pins[name, pin]['clock']]
        row['edges'] += pins[name, clock_pin[0]]['density'] / 2 if clock_pin else 0.0
        row['toggles'] += sum(pins[name, pin]['density'] for pin, net in outputs[name])
        row['clock_pin'] += clock_pin_internal[name] + register_clock_switching[name]
    for row in gate_rows.values():
        if row['master'] == '-' and row['registers']:
            row['active'] = row['edges'] * periods.get(row['clock'], float('nan')) / row['registers']
        row['change'] = row['toggles'] / row['edges'] if row['edges'] > 0 else 0.0
        row['wasted'] = row['clock_pin'] * (1 - min(1.0, row['change']))
    gate_list = sorted(gate_rows.values(), key=lambda row: -row['wasted'])

    # gather flops by drive strength
    strengths = defaultdict(lambda: dict(count=0, total=0.0, clock_pins=0.0, fanout=[], cap=[]))
    for name in inst:
        if kind[name] != 'register':
            continue
        row = strengths[base_master(inst[name]['master'])]
        row['count'] += 1
        row['total'] += inst[name]['total']
        row['clock_pins'] += clock_pin_internal[name] + register_clock_switching[name]
        for pin, net in outputs[name]:
            row['fanout'].append(len(loads[net]))
            row['cap'].append(nets[net][0] * 1e15)

    # count clock pins and scan nets beside the cells
    cells = sum(counts.values())
    counts['clock_pins'] = sum(1 for name in inst if kind[name] == 'register'
                               and any(pins[name, pin]['clock'] for pin, net in inputs[name]))
    counts['scan'] = scan_nets['shared'] + scan_nets['only scan']

    # write classes
    with open(os.path.join(args.out, 'classes.tsv'), 'w') as file:
        file.write('class\tdescription\tcells\tpower_mw\tshare_pct\n')
        for key, title in CLASSES:
            file.write(f'{key}\t{title}\t{counts[key]}\t{mw(classes[key]):.4f}\t'
                       f'{100 * classes[key] / std_total:.2f}\n')
        file.write(f'total\tStandard cells\t{cells}\t{mw(class_total):.4f}\t100.00\n')

    # write units
    unit_order = sorted(unit_power, key=lambda unit: (unit == 'clock tree, shared', unit))
    aggregates = [('slab slices (6)', r'slab_slice\[\d+\]\.u_slice'),
                  ('lanes (12)', r'u_lanes\.lane_slot\[\d+\]\.u_lane')]
    columns = ['cells', 'register', 'combinational', 'clock', 'total']

    def unit_line(unit, row):
        return (f'{unit}\t{int(row["cells"])}\t' + '\t'.join(f'{mw(row[column]):.4f}' for column in columns[1:])
                + f'\t{100 * row["total"] / std_total:.2f}')

    with open(os.path.join(args.out, 'units.tsv'), 'w') as file:
        file.write('unit\tcells\tregister_mw\tcombinational_mw\tclock_mw\ttotal_mw\tshare_pct\n')
        for unit in unit_order:
            file.write(unit_line(unit, unit_power[unit]) + '\n')
        for title, pattern in aggregates:
            row = defaultdict(float)
            for unit in unit_order:
                if re.fullmatch(pattern, unit):
                    for column in columns:
                        row[column] += unit_power[unit][column]
            file.write(unit_line(title, row) + '\n')

    # write gates
    with open(os.path.join(args.out, 'gates.tsv'), 'w') as file:
        file.write('gate\tunit\tmaster\tclock\tregisters\tnested_gates\tactive_fraction\tq_change_fraction\t'
                   'clock_pin_mw\twasted_mw\tgate_mw\n')
        for row in gate_list:
            file.write(f'{row["gate"]}\t{row["unit"]}\t{row["master"]}\t{row["clock"]}\t{row["registers"]}\t'
                       f'{row["nested"]}\t{row["active"]:.4f}\t{row["change"]:.4f}\t{mw(row["clock_pin"]):.5f}\t'
                       f'{mw(row["wasted"]):.5f}\t{mw(row["gate_w"]):.5f}\n')

    # write the summary
    lines = []
    lines.append('Power breakdown of spey_dpc')
    lines.append('')
    lines.append(f'Run data: {args.raw}.* from {info.get("design", "?")}, {info.get("spef", "?")} and '
                 f'{info.get("vcd", "?")}, typical corner.')
    lines.append(f'VCD pins annotated {annotation["vcd"]}, unannotated {annotation.get("unannotated", "not given")}.')
    lines.append(f'Standard cells {mw(std_total):.3f} mW (timer groups {mw(design_std):.3f} mW). Macros '
                 f'{mw(groups["macro"]):.3f} mW are left out.')
    if args.reference:
        lines.append(f'Every instance matches the power check in {args.reference}.')
    lines.append('')
    lines.append('Method')
    lines.append('')
    lines.append('Each instance keeps the internal, switching and leakage power of the timer, so the classes add '
                 f'up to the standard-cell total (checked to {TOLERANCE_MW} mW).')
    lines.append('Register clock-pin internal power comes from a second pass in the same session, with every '
                 'non-clock pin of every register held at its duty and zero transitions.')
    lines.append('The switching power of each clock net (output of a tree cell or clock gate) is split by the '
                 'timer wire and pin capacitance. The pin part is shared among the loads by Liberty pin '
                 'capacitance. Register clock pins go to the clock-pin class, other loads to the tree class.')
    lines.append(f'Scan loads: SI pin capacitance plus {cap_per_um * 1e15:.4f} fF/um (wire capacitance '
                 f'{wire_cap * 1e12:.2f} pF over {wire_length / 1000:.1f} mm of routed signal wire) times the '
                 'Manhattan distance from the SI pin to the nearest other pin of the net. Register output nets '
                 'that load only SI pins and hold buffers count whole.')
    lines.append('Units: registers, gates and macros by name, slab_slice[k].u_gate folded into '
                 'slab_slice[k].u_slice. Combinational, repair and hold cells go to the plurality unit of the '
                 'registers, gates, macros and output ports their output reaches first (ties to the first name). '
                 'Tree cells go to the unit holding over half of the registers, gates and macros of their cone.')
    lines.append('')
    lines.append('Classes')
    lines.append('')
    lines.append(f'{"class":<50}{"cells":>8}{"mW":>10}{"share":>9}')
    for key, title in CLASSES:
        lines.append(f'{title:<50}{counts[key]:>8}{mw(classes[key]):>10.3f}{100 * classes[key] / std_total:>8.2f}%')
    lines.append(f'{"Standard cells":<50}{cells:>8}{mw(class_total):>10.3f}{100.0:>8.2f}%')
    lines.append('')
    clock_total = classes['clock_tree'] + classes['clock_gates'] + classes['clock_pins']
    own_tree = sum(parts.get('clock_tree', 0.0) for parts in parts_of.values())
    lines.append(f'Clock network {mw(clock_total):.3f} mW ({100 * clock_total / std_total:.2f}%):')
    lines.append(f'  tree cells internal and leakage {mw(own_tree):.3f} mW')
    for key in ('wire', 'tree inputs', 'gate inputs', 'macro clock pins', 'other loads'):
        lines.append(f'  clock net switching, {key} {mw(clock_parts[key]):.3f} mW')
    lines.append(f'  clock gates internal and leakage {mw(classes["clock_gates"]):.3f} mW')
    clock_internal_total = sum(clock_pin_internal.values())
    lines.append(f'  register clock pins, internal {mw(clock_internal_total):.3f} mW, pin load switching '
                 f'{mw(sum(register_clock_switching.values())):.3f} mW')
    lines.append(f'  largest excess of a clock-pin pass over its first-pass internal power '
                 f'{largest_excess * 1e9:.3f} nW')
    lines.append('')
    lines.append(f'Repair prefixes: {", ".join(f"{key} {value}" for key, value in repair_prefixes.most_common())}.')
    lines.append(f'Other named top-level combinational cells: '
                 f'{", ".join(f"{key} {value}" for key, value in other_prefixes.most_common()) or "none"}.')
    lines.append('')
    lines.append(f'Scan: {scan_nets["shared"]} register output nets share SI loads with functional loads, '
                 f'{scan_nets["only scan"]} load only SI pins (and hold buffers).')
    lines.append(f'Scan wire estimate, nearest-pin spans on shared nets: {scan_span_um / 1000:.2f} mm '
                 f'({scan_span_all_um / 1000:.2f} mm with the nets that load only scan inputs).')
    lines.append(f'Scan links Q/QN to SI through buffers: {scan_links}, half-perimeter sum '
                 f'{scan_link_um / 1000:.2f} mm ({scan_link_sources["not a register"]} SI pins without a register '
                 'source).')
    lines.append('')
    lines.append('Units')
    lines.append('')
    lines.append(f'{"unit":<34}{"cells":>7}{"reg mW":>9}{"comb mW":>9}{"clock mW":>9}{"total mW":>10}{"share":>8}')
    for unit in unit_order + [title for title, pattern in aggregates]:
        if unit in unit_power:
            row = unit_power[unit]
        else:
            row = defaultdict(float)
            pattern = dict(aggregates)[unit]
            for other in unit_order:
                if re.fullmatch(pattern, other):
                    for column in columns:
                        row[column] += unit_power[other][column]
        lines.append(f'{unit:<34}{int(row["cells"]):>7}{mw(row["register"]):>9.3f}{mw(row["combinational"]):>9.3f}'
                     f'{mw(row["clock"]):>9.3f}{mw(row["total"]):>10.3f}{100 * row["total"] / std_total:>7.2f}%')
    lines.append(f'Register column includes the scan class, combinational includes repair and hold cells. '
                 f'{unreached} cells reach no endpoint and keep the unit of their name.')
    lines.append('')
    lines.append('Clock gates')
    lines.append('')
    lines.append('Active fraction is the gated clock transitions over 2 per period of its clock. Q change fraction '
                 'is the register output transitions over the clock edges the registers receive (clock pin '
                 'transitions / 2), so it is the fraction of clocked register-cycles in which Q changes. Wasted '
                 'power is the clock-pin power (internal plus pin load switching) times (1 - Q change fraction).')
    lines.append('')
    lines.append(f'{"gate":<58}{"regs":>6}{"active":>8}{"Q chg":>8}{"clk pin mW":>11}{"wasted mW":>10}')
    for row in gate_list[:40]:
        lines.append(f'{row["gate"][:57]:<58}{row["registers"]:>6}{row["active"]:>8.3f}{row["change"]:>8.3f}'
                     f'{mw(row["clock_pin"]):>11.4f}{mw(row["wasted"]):>10.4f}')
    wasted = sum(row['wasted'] for row in gate_list)
    lines.append(f'All {len(gate_list)} rows: wasted clock-pin power {mw(wasted):.3f} mW.')
    lines.append('')
    lines.append('Flops by drive strength')
    lines.append('')
    lines.append(f'{"master":<14}{"count":>7}{"total mW":>10}{"clock pin mW":>14}')
    for master in sorted(strengths):
        row = strengths[master]
        lines.append(f'{master:<14}{row["count"]:>7}{mw(row["total"]):>10.3f}{mw(row["clock_pins"]):>14.3f}')
    lines.append('')
    for master in sorted(strengths):
        if master in ('SDFHx2', 'SDFHx3', 'SDFHx4'):
            row = strengths[master]
            bins = Counter()
            for fanout in row['fanout']:
                bins['1' if fanout <= 1 else '2' if fanout == 2 else '3-4' if fanout <= 4 else '5-8' if fanout <= 8
                     else '9-16' if fanout <= 16 else '>16'] += 1
            lines.append(f'{master}: fanout {spread(row["fanout"])}; '
                         f'{", ".join(f"{key}: {bins[key]}" for key in ("1", "2", "3-4", "5-8", "9-16", ">16"))}')
            lines.append(f'{master}: output net capacitance fF {spread(row["cap"])}')
    with open(os.path.join(args.out, 'breakdown.txt'), 'w') as file:
        file.write('\n'.join(lines) + '\n')
    print(f'power_breakdown: wrote breakdown.txt, classes.tsv, units.tsv and gates.tsv to {args.out}')


if __name__ == '__main__':
    main()
