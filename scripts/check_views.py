#!/usr/bin/env python3
# hand-off views against each other and the integration notes

import argparse
import fnmatch
import json
import os
import re
import sys

# Integration notes, Pins: edge, layer and part of the edge of each port group, the first
# matching pattern binding. The part is a share of the edge's length, from its south or west end.
PIN_RULES = (
    ('s_axis_*', 'west', 'M4', (0.0, 0.5), 'lower part of the edge'),
    ('m_axis_*', 'east', 'M4', (0.25, 0.75), 'middle half of the edge'),
    ('clk_dsp', 'south', 'M5', (0.4, 0.6), 'middle of the edge'),
    ('rst_dsp_n', 'south', 'M5', (0.0, 0.5), 'west half of the edge'),
    ('scan_*', 'south', 'M5', (0.0, 0.5), 'west half of the edge'),
    ('ahb_*', 'south', 'M5', (0.5, 1.0), 'east half of the edge'),
    ('rst_fab_n', 'south', 'M5', (0.5, 1.0), 'east half of the edge'),
    ('clk_fab', 'south', 'M5', (0.5, 1.0), 'east half of the edge, west of the AHB pins'),
)

# Integration notes, Reserved M7 bundles and Hand-off views: the grid and the obstructed layers.
BUNDLE_NOTES = {'layer': 'M7', 'track_offset': 0.016, 'track_pitch': 0.064, 'period': 48, 'tracks': 16}
SUPPLY_LAYER = 'M7'
FULL_OBSTRUCTION = ('M1', 'M2', 'M3', 'M4', 'M5', 'M6')


class Check:
    def __init__(self, report):
        self.failures = 0
        self.report = report

    def say(self, line):
        print(line)
        self.report.append(line)

    def expect(self, condition, message):
        self.say(('  ok    ' if condition else '  FAIL  ') + message)
        if not condition:
            self.failures += 1


def fail(message):
    print(f'check_views: FAIL, {message}')
    sys.exit(1)


def need(path):
    if not os.path.exists(path) or os.path.getsize(path) == 0:
        fail(f'no file {path}')
    return path


def microns(text):
    return round(float(text) * 1000)


def split_bit(name):
    match = re.match(r'(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# views

def read_abstract(path):
    macro = {'pins': {}, 'obs': {}, 'size': None}
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(open(need(path)), 1):
        words = line.replace(';', ' ').split()
        if not words or words[0].startswith('#'):
            continue
        if words[0] == 'SIZE':
            macro['size'] = (microns(words[1]), microns(words[3]))
        elif words[0] == 'PIN':
            pin = {'direction': None, 'use': 'SIGNAL', 'shapes': []}
            macro['pins'][words[1]] = pin
        elif words[0] == 'DIRECTION' and pin is not None:
            pin['direction'] = words[1].lower()
        elif words[0] == 'USE' and pin is not None:
            pin['use'] = words[1]
        elif words[0] == 'OBS':
            in_obs = True
        elif words[0] == 'LAYER':
            layer = words[1]
        elif words[0] == 'RECT':
            try:
                box = tuple(microns(value) for value in words[1:5])
            except (ValueError, IndexError):
                fail(f'{path} line {number}: unread RECT')
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                macro['obs'].setdefault(layer, []).append(box)
            elif pin is not None:
                pin['shapes'].append((layer, box))
            else:
                fail(f'{path} line {number}: a RECT outside a pin or OBS')
        elif words[0] == 'END' and len(words) > 1 and pin is not None and words[1] in macro['pins']:
            pin = None
        elif words[0] == 'END' and in_obs and len(words) == 1:
            in_obs = False
    if macro['size'] is None or not macro['pins']:
        fail(f'{path}: no macro with a size and pins')
    return macro


def liberty_tokens(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    return re.findall(r'"[^"]*"|[(){}:;,]|[^\s(){}:;,"]+', text)


def read_liberty(path):
    tokens = liberty_tokens(open(need(path)).read())
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {'kind': kind, 'args': arguments, 'attrs': {}, 'groups': []}
        while position < len(tokens) and tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                end = tokens.index(';', position)
                node['attrs'][name] = ' '.join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == '(':
                end = tokens.index(')', position)
                values = [token.strip('"') for token in tokens[position + 1:end] if token != ',']
                position = end + 1
                if position < len(tokens) and tokens[position] == '{':
                    position += 1
                    node['groups'].append(group(name, values))
                    position += 1
                else:
                    node['attrs'].setdefault(name, values)
                    if position < len(tokens) and tokens[position] == ';':
                        position += 1
            else:
                fail(f'{path}: unparsed Liberty near token {position} ({name})')
        return node

    try:
        library = group('file', [])['groups'][0]
    except (IndexError, ValueError):
        fail(f'{path}: unparsed Liberty')
    return library


def numbers(text):
    return [float(value) for value in re.split(r'[,\s]+', text.strip()) if value]


def liberty_table(node, templates):
    template = templates.get(node['args'][0] if node['args'] else 'scalar', {})
    axes = []
    for index in ('index_1', 'index_2', 'index_3'):
        values = node['attrs'].get(index) or template.get(index)
        if values:
            variable = template.get('variable_' + index[-1], index)
            axes.append((variable, numbers(' '.join(values))))
    rows = [numbers(row) for row in node['attrs'].get('values', [])]
    if not rows:
        return None
    return {'axes': axes, 'rows': rows}


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (at - low) / (high - low) if high != low else 0.0
            return values[index] + share * (values[index + 1] - values[index])


def evaluate(table, point):
    # the table at named axis values, linear between its points
    axes = table['axes']
    rows = table['rows']
    if len(axes) <= 1 and len(rows) == 1:
        axis = axes[0] if axes else (None, [0.0])
        return interpolate(axis[1], rows[0], point.get(axis[0], axis[1][0]))
    if len(axes) == 2 and len(rows) == len(axes[0][1]):
        column = [interpolate(axes[1][1], row, point.get(axes[1][0], axes[1][1][0])) for row in rows]
        return interpolate(axes[0][1], column, point.get(axes[0][0], axes[0][1][0]))
    raise ValueError('table shape')


def liberty_view(path):
    library = read_liberty(path)
    templates = {}
    types = {}
    for node in library['groups']:
        if node['kind'] == 'lu_table_template':
            templates[node['args'][0]] = dict(node['attrs'])
        elif node['kind'] == 'type':
            types[node['args'][0]] = node['attrs']
    cells = [node for node in library['groups'] if node['kind'] == 'cell']
    if len(cells) != 1:
        fail(f'{path}: {len(cells)} cells, expected one')
    cell = cells[0]
    view = {'cell': cell['args'][0], 'bits': {}, 'buses': {}, 'supplies': set(), 'arcs': {}, 'loads': {}}
    for node in cell['groups']:
        if node['kind'] == 'pg_pin':
            view['supplies'].add(node['args'][0])
        elif node['kind'] == 'bus':
            kind = types.get(node['attrs'].get('bus_type'))
            if kind is None:
                fail(f'{path}: bus {node["args"][0]} has no type')
            view['buses'][node['args'][0]] = (int(kind['bit_from']), int(kind['bit_to']))
            for member in node['groups']:
                if member['kind'] == 'pin':
                    read_pin(view, member, node['attrs'].get('direction'), templates)
        elif node['kind'] == 'pin':
            read_pin(view, node, None, templates)
    return view


def read_pin(view, node, direction, templates):
    name = node['args'][0]
    view['bits'][name] = node['attrs'].get('direction', direction)
    if 'capacitance' in node['attrs']:
        view['loads'][name] = float(node['attrs']['capacitance'])
    for timing in node['groups']:
        if timing['kind'] != 'timing':
            continue
        kind = timing['attrs'].get('timing_type', 'combinational')
        related = timing['attrs'].get('related_pin', '')
        early = 'sdf_cond' in timing['attrs']
        for table in timing['groups']:
            values = liberty_table(table, templates)
            if values is None:
                continue
            key = (name, related, kind, table['kind'], 'early' if early else 'late')
            view['arcs'][key] = values


def read_verilog_ports(path):
    text = open(need(path)).read()
    header = re.search(r'\bmodule\s+(\S+)\s*\(', text)
    if header is None:
        fail(f'{path}: no module')
    ports = {}
    for direction, msb, lsb, names in re.findall(r'^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);',
                                                 text, re.M):
        for name in names.split(','):
            ports[name.strip()] = (direction, (int(msb), int(lsb)) if msb else None)
    instances = {name: master for master, name in
                 re.findall(r'^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', text, re.M) if master != 'module'}
    return header.group(1), ports, instances


# Physical-only cells: fill, tap, decap, end cap and antenna cells, by their LEF class or name.
PHYSICAL_CLASSES = ('CORE SPACER', 'CORE WELLTAP', 'CORE ANTENNACELL', 'ENDCAP')
PHYSICAL_NAMES = ('FILLER*', 'TAPCELL*', 'DECAP*', 'ENDCAP*', 'ANTENNA*')


def physical_masters(paths):
    masters = set()
    for path in paths:
        macro = None
        for line in open(need(path)):
            words = line.replace(';', ' ').split()
            if words[:1] == ['MACRO'] and len(words) > 1:
                macro = words[1]
            elif words[:1] == ['CLASS'] and macro and ' '.join(words[1:]).startswith(PHYSICAL_CLASSES):
                masters.add(macro)
    if not masters:
        fail(f'no physical-only cell in {", ".join(paths)}')
    return masters


def is_physical(master, masters):
    return master in masters or any(fnmatch.fnmatchcase(master, pattern) for pattern in PHYSICAL_NAMES)


def check_netlists(check, instances, supply_instances, masters):
    check.say('netlists: the logical one without physical-only cells, the supply one with them')
    physical = sorted(name for name, master in instances.items() if is_physical(master, masters))
    kinds = sorted({instances[name] for name in physical})
    check.expect(not physical, f'netlist: no physical-only cell among its {len(instances)} instances'
                 + (f', {len(physical)} found of {kinds[:4]}: {physical[:3]}' if physical else ''))
    logical = {name: master for name, master in instances.items() if not is_physical(master, masters)}
    supply_logical = {name: master for name, master in supply_instances.items() if not is_physical(master, masters)}
    supply_physical = len(supply_instances) - len(supply_logical)
    differ = sorted(set(logical.items()) ^ set(supply_logical.items()))
    check.expect(not differ, f'supply netlist: the same {len(logical)} logical instances and masters as the netlist'
                 + (f', differing in {len(differ)}: {[name for name, _ in differ[:3]]}' if differ else ''))
    check.expect(supply_physical > 0, f'supply netlist: {supply_physical} physical-only cells for LVS, of '
                 f'{len({supply_instances[name] for name in supply_instances if name not in supply_logical})} masters')


# ports of each view

def bits_of(ports):
    bits = {}
    buses = {}
    for name, (direction, span) in ports.items():
        if span is None:
            bits[name] = direction
            continue
        buses[name] = span
        for index in range(min(span), max(span) + 1):
            bits[f'{name}[{index}]'] = direction
    return bits, buses


def lef_ports(macro):
    bits = {name: pin['direction'] for name, pin in macro['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    indices = {}
    for name in bits:
        base, index = split_bit(name)
        if index is not None:
            indices.setdefault(base, set()).add(index)
    buses = {}
    for base, found in indices.items():
        whole = len(found) == max(found) - min(found) + 1
        buses[base] = (max(found), min(found)) if whole else ('gaps', len(found))
    return bits, buses


def check_ports(check, views):
    check.say('ports: names, directions and bus widths')
    reference_name, (reference_bits, reference_buses) = views[0]
    for name, (bits, buses) in views[1:]:
        missing = sorted(set(reference_bits) - set(bits))
        extra = sorted(set(bits) - set(reference_bits))
        flipped = sorted(bit for bit in set(bits) & set(reference_bits) if bits[bit] != reference_bits[bit])
        check.expect(not missing and not extra,
                     f'{name}: the same {len(bits)} port bits as the {reference_name}'
                     + (f', missing {missing[:4]}' if missing else '') + (f', extra {extra[:4]}' if extra else ''))
        check.expect(not flipped, f'{name}: the same directions as the {reference_name}'
                     + ''.join(f', {bit} {bits[bit]} against {reference_bits[bit]}' for bit in flipped[:4]))
        wrong = sorted(base for base in set(buses) | set(reference_buses) if buses.get(base) != reference_buses.get(base))
        check.expect(not wrong, f'{name}: the same {len(buses)} buses and widths as the {reference_name}'
                     + ''.join(f', {base} {buses.get(base)} against {reference_buses.get(base)}' for base in wrong[:4]))


# pins against the integration notes

def edge_of(box, size):
    touching = [edge for edge, hit in (('west', box[0] <= 0), ('south', box[1] <= 0),
                                       ('east', box[2] >= size[0]), ('north', box[3] >= size[1])) if hit]
    return touching[0] if len(touching) == 1 else 'inside' if not touching else 'corner'


def pin_rule(name):
    return next((rule for rule in PIN_RULES if fnmatch.fnmatchcase(name, rule[0])), None)


def check_pins(check, macro):
    check.say('pins: edge, layer and place along the edge (Integration notes, Pins)')
    size = macro['size']
    signals = {name: pin for name, pin in macro['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    places = {}
    problems = {}
    for name, pin in sorted(signals.items()):
        rule = pin_rule(name)
        if rule is None or not pin['shapes']:
            problems[name] = ['no rule in the integration notes' if rule is None else 'no shape']
            continue
        pattern, edge, layer, (low, high), where = rule
        boxes = [box for _, box in pin['shapes']]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        layers = {shape_layer for shape_layer, _ in pin['shapes']}
        side = edge_of(box, size)
        along = (box[0] + box[2]) / 2 / size[0] if edge in ('south', 'north') else (box[1] + box[3]) / 2 / size[1]
        places[name] = (box[0] + box[2]) / 2
        found = []
        if side != edge:
            found.append(f'on the {side} edge, not the {edge}')
        if layers != {layer}:
            found.append(f'on {"/".join(sorted(layers))}, not {layer}')
        if not low <= along <= high:
            found.append(f'at {along:.2f} of the edge, outside the {where}')
        if not (box[0] >= 0 and box[1] >= 0 and box[2] <= size[0] and box[3] <= size[1]):
            found.append('outside the outline')
        if found:
            problems[name] = found
    for pattern, edge, layer, span, where in PIN_RULES:
        names = [name for name in signals if pin_rule(name) and pin_rule(name)[0] == pattern]
        bad = [f'{name} {"; ".join(problems[name])}' for name in names if name in problems]
        check.expect(names and not bad, f'{len(names)} {pattern} pins on the {edge} edge on {layer}, {where}'
                     + (': ' + ', '.join(bad[:3]) if bad else ''))
    stray = [name for name in signals if pin_rule(name) is None]
    check.expect(not stray, 'every signal pin has its rule' + (f', not {stray[:4]}' if stray else ''))
    register = [x for name, x in places.items() if name.startswith('ahb_')]
    check.expect('clk_fab' in places and register and places['clk_fab'] < min(register),
                 'clk_fab west of every AHB pin')
    north = [name for name, pin in signals.items() if any(edge_of(box, size) == 'north' for _, box in pin['shapes'])]
    check.expect(not north, 'no signal pin on the north edge' + (f': {north[:4]}' if north else ''))
    supplies = {name: pin for name, pin in macro['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    layers = {layer for pin in supplies.values() for layer, _ in pin['shapes']}
    check.expect(sorted(supplies) == ['VDD', 'VSS'] and layers == {SUPPLY_LAYER},
                 f'supply pins {sorted(supplies)} on {sorted(layers)}, expected VDD and VSS on {SUPPLY_LAYER}')


# M7 bundles

def read_tech(path, layer_name):
    layer = {}
    current = None
    for line in open(need(path)):
        words = line.replace(';', ' ').split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            current = words[1]
        elif words[:1] == ['END'] and len(words) == 2 and words[1] == current:
            current = None
        elif current == layer_name and words and words[0] in ('PITCH', 'WIDTH', 'SPACING') and words[0] not in layer:
            layer[words[0]] = float(words[1])
    if set(layer) != {'PITCH', 'WIDTH', 'SPACING'}:
        fail(f'{path}: no pitch, width and spacing for {layer_name}')
    return layer


def read_tracks(path, layer_name):
    for line in open(need(path)):
        match = re.match(rf'\s*make_tracks {layer_name} .*-x_offset (\S+) -x_pitch (\S+)', line)
        if match:
            return float(match.group(1)), float(match.group(2))
    fail(f'{path}: no {layer_name} tracks')


def read_settings(path):
    settings = {}
    for line in open(need(path)):
        match = re.match(r'set (\w+) (\S+)$', line.strip())
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_bundles(check, macro, settings, tech, tracks):
    notes = BUNDLE_NOTES
    layer = notes['layer']
    check.say(f'{layer} bundles (Integration notes, Reserved M7 bundles)')
    flow = {'layer': settings.get('bundle_layer'), 'period': int(settings.get('bundle_period', -1)),
            'tracks': int(settings.get('bundle_tracks', -1)), 'track_offset': tracks[0], 'track_pitch': tracks[1]}
    check.expect(all(flow[key] == notes[key] for key in flow) and abs(tech['PITCH'] - notes['track_pitch']) < 1e-9,
                 f'flow settings {flow} and the technology pitch {tech["PITCH"]} match the notes')
    pitch = microns(notes['track_pitch'])
    offset = microns(notes['track_offset'])
    half = microns(tech['WIDTH']) // 2
    spacing = microns(tech['SPACING'])
    width = macro['size'][0]
    bundles = []
    n = 0
    while True:
        low = offset + pitch * notes['period'] * n - half
        if low >= width:
            break
        high = offset + pitch * (notes['period'] * n + notes['tracks'] - 1) + half
        bundles.append((max(low, 0), min(high, width)))
        n += 1
    check.say(f'  {len(bundles)} bundles, bundle n from x = {notes["period"] * notes["track_pitch"]:.3f}n '
              f'to {notes["period"] * notes["track_pitch"]:.3f}n + {(bundles[0][1] - bundles[0][0]) / 1000:.3f} um, '
              f'the last cut at {bundles[-1][1] / 1000:.3f} um; clearance {spacing / 1000:.3f} um')

    # block metal on the layer: obstructions and pin shapes
    shapes = [('OBS', box) for box in macro['obs'].get(layer, [])]
    shapes += [(name, box) for name, pin in macro['pins'].items() for shape_layer, box in pin['shapes'] if shape_layer == layer]
    hits = []
    for owner, box in shapes:
        for index, (low, high) in enumerate(bundles):
            if box[0] < high + spacing and box[2] > low - spacing:
                kind = 'on' if box[0] < high and box[2] > low else 'within clearance of'
                hits.append(f'{owner} x {box[0] / 1000:.3f}-{box[2] / 1000:.3f} {kind} bundle {index} '
                            f'({low / 1000:.3f}-{high / 1000:.3f})')
    check.expect(shapes and not hits, f'{len(shapes)} {layer} shapes of the block, none on a bundle or within '
                 f'{spacing / 1000:.3f} um of one' + (f': {len(hits)} found, ' + '; '.join(hits[:4]) if hits else ''))

    # the spans between bundles stay obstructed over the full height
    obstructions = sorted(macro['obs'].get(layer, []))
    open_spans = []
    ends = [high for _, high in bundles]
    starts = [low for low, _ in bundles[1:]] + [width]
    for end, start in zip(ends, starts):
        low, high = end + spacing, start - spacing if start < width else width
        if high <= low:
            continue
        covered = low
        for box in obstructions:
            if box[1] <= 0 and box[3] >= macro['size'][1] and box[0] <= covered < box[2]:
                covered = box[2]
        if covered < high:
            open_spans.append(f'{low / 1000:.3f}-{high / 1000:.3f}')
    check.expect(not open_spans, f'{layer} obstructed between the bundles' + (f', open at {open_spans[:4]}' if open_spans else ''))
    full = [name for name in FULL_OBSTRUCTION if not any(
        box[0] <= 0 and box[1] <= 0 and box[2] >= macro['size'][0] and box[3] >= macro['size'][1]
        for box in macro['obs'].get(name, []))]
    check.expect(not full, f'{", ".join(FULL_OBSTRUCTION)} obstructed over the whole outline'
                 + (f', not {full}' if full else ''))


# port timing against the Liberty models

def clock_times(text):
    times = {}
    for clock, values in re.findall(r'\((\S+) \^\) ((?:[rf] -?[\d.]+:-?[\d.]+ ?)+)', text):
        for rf, early, late in re.findall(r'([rf]) (-?[\d.]+):(-?[\d.]+)', values):
            times[(clock, 'rise' if rf == 'r' else 'fall')] = (float(early), float(late))
    return times


def read_own_timing(path):
    text = open(need(path)).read()
    corner = re.match(r'corner (\S+)(?: mode (\S+))?', text)
    if corner is None:
        fail(f'{path}: no corner line')
    blocks = [block.partition('\n') for block in re.split(r'^### ', text, flags=re.M)[1:]]
    if not blocks:
        fail(f'{path}: no ports')
    clock_pins = {head.split()[1]: clock_times(body) for head, _, body in blocks if head.startswith('clock ')}
    own = {}
    for head, _, body in blocks:
        words = head.split()
        if words[0] == 'input':
            port, rf, side, clock = words[1:5]
            if not body.strip():
                continue
            try:
                checks = json.loads(body)['checks']
            except (ValueError, KeyError):
                fail(f'{path}: unread paths from {port}')
            kind = 'setup' if side == 'max' else 'hold'
            for path_end in checks:
                source = path_end['source_path']
                data = (path_end['data_arrival_time'] - source[0]['arrival']) * 1e12
                target = path_end.get('target_clock_path')
                if target:
                    latency = (target[-1]['arrival'] - target[0]['arrival']) * 1e12
                else:
                    # an end under set_max_delay: the register's own clock arrival, early for setup
                    times = clock_pins.get(path_end['endpoint'], {}).get((clock, 'rise'))
                    if times is None:
                        own[(port, clock, kind, rf)] = ('untimed', path_end['endpoint'])
                        continue
                    latency = times[0] if side == 'max' else times[1]
                # The margin is what the check takes off the required time: the setup time, or
                # the hold time with its sign turned.
                margin = path_end['margin'] * 1e12
                value = data - latency + margin if side == 'max' else latency - data - margin
                key = (port, clock, kind, rf)
                if key not in own or own[key][0] != 'ps' or value > own[key][1]:
                    own[key] = ('ps', value, path_end['endpoint'])
        elif words[0] == 'output':
            for (clock, rf), (early, late) in clock_times(body).items():
                own[(words[1], clock, 'early', rf)] = ('ps', early, '')
                own[(words[1], clock, 'late', rf)] = ('ps', late, '')
        elif words[0] != 'clock':
            fail(f'{path}: unread block {head}')
    return f'{corner.group(2) or "func"}_{corner.group(1)}', own


def model_timing(view):
    model = {}
    for (pin, related, kind, table, early), values in view['arcs'].items():
        if kind in ('setup_rising', 'hold_rising') and table in ('rise_constraint', 'fall_constraint'):
            point = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0}
            key = (pin, related, kind.split('_')[0], table.split('_')[0])
        elif kind == 'rising_edge' and table in ('cell_rise', 'cell_fall'):
            point = {'input_net_transition': 0.0, 'total_output_net_capacitance': view['loads'].get(pin, 0.0)}
            key = (pin, related, early, table.split('_')[1])
        else:
            continue
        try:
            model[key] = evaluate(values, point)
        except (ValueError, TypeError, IndexError):
            fail(f'{pin}: unread {kind} {table} table')
    return model


# the sign of a difference that makes the view harder to meet at the top
PESSIMISTIC = {'setup': 1, 'hold': 1, 'late': 1, 'early': -1}
LABELS = {'setup': 'setup', 'hold': 'hold', 'late': 'clock to output, late', 'early': 'clock to output, early'}


def check_timing(check, view_key, view, own, tolerance, pessimism):
    corner = view_key.replace('_', ' ')
    check.say(f'port timing in {corner}: Liberty against the block in its own session')
    check.say('  inputs at 0 ps clock and data slew with the derates, outputs at 0 ps clock slew and their own '
              'load without them')
    model = model_timing(view)
    rows = []
    unmatched = []
    for key in sorted(set(model) | {key for key, value in own.items() if value[0] == 'ps'}):
        if key not in model:
            unmatched.append(f'{key[0]} {key[2]} {key[3]} to {key[1]} timed in the block, not in the view')
        elif key not in own or own[key][0] != 'ps':
            unmatched.append(f'{key[0]} {key[2]} {key[3]} to {key[1]} in the view, not timed in the block')
        else:
            rows.append((key, model[key], own[key][1], own[key][2]))
    over = []
    for kind in ('setup', 'hold', 'late', 'early'):
        found = [row for row in rows if row[0][2] == kind]
        if not found:
            check.expect(False, f'{corner}: no {kind} arc compared')
            continue
        excess = [((row[1] - row[2]) * PESSIMISTIC[kind], row) for row in found]
        optimistic = min(excess, key=lambda item: item[0])
        pessimistic = max(excess, key=lambda item: item[0])
        failing = [row for value, row in excess if value < -tolerance or value > pessimism]
        over += failing
        text = []
        for value, row in (optimistic, pessimistic):
            text.append(f'{row[1] - row[2]:+.2f} ps at {row[0][0]} {row[0][3]} ({row[1]:.2f} in the view, {row[2]:.2f} in the block)')
        check.expect(not failing, f'{corner} {LABELS[kind]}: {len(found)} arcs, most optimistic {text[0]}, '
                     f'most pessimistic {text[1]}; limits {tolerance:g} ps optimistic, {pessimism:g} ps pessimistic'
                     + (f', {len(failing)} beyond' if failing else ''))
    for key, view_value, own_value, endpoint in over[:8]:
        check.say(f'        {key[0]} {key[2]} {key[3]} to {key[1]}: view {view_value:.2f}, block {own_value:.2f} ps {endpoint}')
    check.expect(not unmatched, f'{corner}: every timed port has its arc and every arc its path'
                 + (f', {len(unmatched)} not: ' + '; '.join(unmatched[:4]) if unmatched else ''))
    return rows


# port slacks of the hand-off SDC alone against the signed-off constraints

def slack_value(text, path, number):
    if text == 'none':
        return None
    try:
        return float(text)
    except ValueError:
        fail(f'{path} line {number}: slack {text} is not a number')


def read_slacks(path):
    rows = {}
    unread = None
    for number, line in enumerate(open(need(path)), 1):
        words = line.split()
        if not words or words[0].startswith('#') or words[0] == 'port':
            continue
        if words[0] == 'unread':
            unread = line.split(None, 1)[1].strip() if len(words) > 1 else 'no reason given'
            continue
        if len(words) != 5:
            fail(f'{path} line {number}: unread row')
        port, direction, clock, setup, hold = words
        rows[(port, clock)] = (direction, slack_value(setup, path, number), slack_value(hold, path, number))
    if not rows and unread is None:
        fail(f'{path}: no port rows')
    return unread, rows


def check_slacks(check, key, signed_path, alone_path, limit):
    label = key.replace('_', ' ')
    check.say(f'port slacks in {label}: the hand-off SDC alone against the signed-off constraints')
    signed_unread, signed = read_slacks(signed_path)
    if signed_unread:
        fail(f'{signed_path}: the signed-off constraints were not read: {signed_unread}')
    unread, alone = read_slacks(alone_path)
    check.expect(unread is None, f'{label}: the hand-off SDC read in a fresh session from the hand-off folder alone'
                 + (f', refused: {unread}' if unread else ''))
    if unread is not None:
        return None
    missing = sorted(set(signed) - set(alone))
    extra = sorted(set(alone) - set(signed))
    check.expect(not missing and not extra, f'{label}: the same {len(signed)} ports and clocks as signed off'
                 + (f', missing {missing[:4]}' if missing else '') + (f', extra {extra[:4]}' if extra else ''))
    largest = (0.0, None)
    beyond = []
    for row in sorted(set(signed) & set(alone)):
        if signed[row][0] != alone[row][0]:
            beyond.append(f'{row[0]} {alone[row][0]} against {signed[row][0]}')
            continue
        for index, kind in ((1, 'setup'), (2, 'hold')):
            ours, theirs = alone[row][index], signed[row][index]
            if (ours is None) != (theirs is None):
                beyond.append(f'{row[0]} {kind} {"untimed" if ours is None else "timed"} alone, '
                              f'{"untimed" if theirs is None else "timed"} as signed off')
                continue
            if ours is None:
                continue
            difference = abs(ours - theirs)
            if difference >= largest[0]:
                largest = (difference, f'{row[0]} {kind} ({ours:+.3f} ps alone, {theirs:+.3f} ps signed off)')
            if difference > limit:
                beyond.append(f'{row[0]} {row[1]} {kind} {ours:+.3f} ps alone against {theirs:+.3f} ps')
    check.expect(not beyond, f'{label}: worst setup and hold slack of every port within {limit:g} ps, largest '
                 f'difference {largest[0]:.3f} ps' + (f' at {largest[1]}' if largest[1] else '')
                 + (f'; {len(beyond)} beyond: ' + '; '.join(beyond[:4]) if beyond else ''))
    return largest[0]


# planted failures

def break_view(kind, source, target):
    text = open(need(source)).read()
    if kind == 'pin-edge':
        match = re.search(r'(  PIN s_axis_tvalid\n(?:.*\n)*?\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)', text)
        moved = f'{float(match.group(2)) + 1.0:.3f} {match.group(3)} {float(match.group(4)) + 1.0:.3f} {match.group(5)}'
        text = text[:match.start(2)] + moved + text[match.end(5):]
        print(f'check_views: s_axis_tvalid moved 1 um off the west edge into {target}')
    elif kind == 'direction':
        text, count = re.subn(r'^(\s*)input(\s+m_axis_tready\s*;)', r'\1output\2', text, count=1, flags=re.M)
        if not count:
            fail(f'{source}: no m_axis_tready input to flip')
        print(f'check_views: m_axis_tready turned into an output in {target}')
    elif kind == 'bundle':
        match = re.search(r'(\n    LAYER M7 ;\n)', text[text.index('\n  OBS'):])
        at = text.index('\n  OBS') + match.end(1)
        text = text[:at] + '     RECT  3.100 0.000 3.200 10.000 ;\n' + text[at:]
        print(f'check_views: an M7 obstruction put on bundle 1 in {target}')
    elif kind == 'physical':
        text, count = re.subn(r'^endmodule', ' FILLER_ASAP7_75t_L planted_filler ();\nendmodule', text, count=1, flags=re.M)
        if not count:
            fail(f'{source}: no endmodule')
        print(f'check_views: a fill cell put into the logical netlist in {target}')
    elif kind == 'sdc-source':
        lines = text.split('\n')
        lines[2:2] = ['source /opt/signoff/sdc.tcl']
        text = '\n'.join(lines)
        print(f'check_views: {target} sources /opt/signoff/sdc.tcl')
    elif kind == 'sdc-delay':
        match = re.search(r'^set_input_delay -clock \S+ -max (-?[\d.]+) \[get_ports m_axis_tready\]', text, re.M)
        if match is None:
            fail(f'{source}: no -max input delay on m_axis_tready')
        text = text[:match.start(1)] + f'{float(match.group(1)) + 20.0:.3f}' + text[match.end(1):]
        print(f'check_views: m_axis_tready -max input delay raised by 20 ps in {target}')
    elif kind == 'timing':
        match = re.search(r'(pin\("s_axis_tvalid"\)(?:.|\n)*?setup_rising;\s*\n\s*rise_constraint\(\w+\) \{\s*\n\s*values\(")(-?[\d.]+)', text)
        text = text[:match.start(2)] + f'{float(match.group(2)) - 20.0:.2f}' + text[match.end(2):]
        print(f'check_views: s_axis_tvalid setup lowered by 20 ps in {target}')
    open(target, 'w').write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--lef')
    parser.add_argument('--liberty', nargs='+', help='MODE_CORNER=FILE for each mode and corner')
    parser.add_argument('--timing', nargs='+', help="MODE_CORNER=FILE, the block's own port timing")
    parser.add_argument('--slacks', nargs='+', default=[],
                        help='MODE_CORNER=SIGNED,ALONE: port slack tables of the signed-off and the hand-off SDC')
    parser.add_argument('--slack-limit', type=float, default=1.0,
                        help='largest difference in ps between the two port slacks')
    parser.add_argument('--netlist')
    parser.add_argument('--supply-netlist')
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7'))
    parser.add_argument('--tolerance', type=float, default=5.0,
                        help='largest difference in ps where the view is easier to meet than the block')
    parser.add_argument('--pessimism', type=float, default=10.0,
                        help='largest difference in ps where the view is harder to meet than the block')
    parser.add_argument('--report', help='file for the results')
    parser.add_argument('--break', nargs=3, dest='broken', metavar=('KIND', 'SOURCE', 'BROKEN'),
                        help='write a broken copy: pin-edge or bundle (LEF), direction or physical (netlist), '
                        'timing (Liberty), sdc-source or sdc-delay (hand-off SDC)')
    args = parser.parse_args()
    if args.broken:
        break_view(*args.broken)
        return 0
    if not all((args.lef, args.liberty, args.timing, args.netlist, args.supply_netlist)):
        parser.error('give --lef, --liberty, --timing, --netlist and --supply-netlist')

    report = []
    check = Check(report)
    libraries = dict(item.split('=', 1) for item in args.liberty)
    timings = dict(item.split('=', 1) for item in args.timing)
    if set(libraries) != set(timings):
        fail(f'Liberty views {sorted(libraries)} and timing views {sorted(timings)} differ')

    check.say(f'reading {args.lef}, {args.netlist}, {args.supply_netlist} and {", ".join(libraries.values())}')
    macro = read_abstract(args.lef)
    module, ports, instances = read_verilog_ports(args.netlist)
    supply_module, supply_ports, supply_instances = read_verilog_ports(args.supply_netlist)
    views = {key: liberty_view(path) for key, path in libraries.items()}

    # the netlist is the reference for names, directions and buses
    supplies = {name for name, pin in macro['pins'].items() if pin['use'] in ('POWER', 'GROUND')}
    signal_supply_ports = {name: value for name, value in supply_ports.items() if name not in supplies}
    compared = [('netlist', bits_of(ports)), ('LEF', lef_ports(macro)),
                ('supply netlist', bits_of(signal_supply_ports))]
    compared += [(f'{key.replace("_", " ")} Liberty', (view['bits'], view['buses'])) for key, view in views.items()]
    check_ports(check, compared)
    names = {module, supply_module} | {view['cell'] for view in views.values()}
    check.expect(len(names) == 1, f'one block name in every view: {sorted(names)}')
    check.expect({name for name in supply_ports if name in supplies} == supplies and
                 all(supply_ports[name][0] == 'inout' for name in supplies),
                 f'supply netlist: {sorted(supplies)} as inout ports')
    check.expect(all(view['supplies'] == supplies for view in views.values()),
                 f'Liberty supply pins {sorted(supplies)} in every mode and corner')
    cell_lefs = [os.path.join(args.platform, 'lef', f'asap7sc7p5t_28_{flavor}_1x_220121a.lef') for flavor in ('L', 'R', 'SL')]
    check_netlists(check, instances, supply_instances, physical_masters(cell_lefs))

    check_pins(check, macro)
    layer = BUNDLE_NOTES['layer']
    check_bundles(check, macro, read_settings(args.settings),
                  read_tech(os.path.join(args.platform, 'lef', 'asap7_tech_1x_201209.lef'), layer),
                  read_tracks(os.path.join(args.platform, 'openRoad', 'make_tracks.tcl'), layer))

    for key in libraries:
        own_key, own = read_own_timing(timings[key])
        check.expect(own_key == key, f'own timing file {timings[key]} is of {key.replace("_", " ")}')
        check_timing(check, key, views[key], own, args.tolerance, args.pessimism)

    for item in args.slacks:
        key, _, files = item.partition('=')
        signed, _, alone = files.partition(',')
        if not signed or not alone:
            fail(f'--slacks {item}: give MODE_CORNER=SIGNED,ALONE')
        check_slacks(check, key, signed, alone, args.slack_limit)

    verdict = (f'check_views: FAIL, {check.failures} failures' if check.failures
               else 'check_views: PASS, the views agree with each other, the integration notes and the block')
    check.say(verdict)
    if args.report:
        with open(args.report, 'w') as output:
            output.write('\n'.join(report) + '\n')
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
