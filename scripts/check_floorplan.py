#!/usr/bin/env python3
# floorplan and scan check

import argparse
import glob
import os
import re
import sys
from collections import defaultdict


def read_settings(path):
    settings = {}
    lines = iter(open(path))
    for line in lines:
        match = re.match(r'set (\w+) (.*)$', line.strip())
        if not match:
            continue
        value = match.group(2).strip()
        # a list over several lines
        if value == '{':
            words = []
            for line in lines:
                if line.strip() == '}':
                    break
                words.extend(line.split())
            value = ' '.join(words)
        elif value.startswith('{') and value.endswith('}'):
            value = value[1:-1]
        settings[match.group(1)] = value
    return settings


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                masters[name] = {'pins': {}, 'class': '', 'size': (0.0, 0.0)}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                masters[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                masters[name]['size'] = (float(words[1]), float(words[3]))
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                masters[name]['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return masters


def read_widths(path):
    widths = {}
    layer = None
    for line in open(path):
        words = line.split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ['WIDTH'] and layer and layer not in widths:
            widths[layer] = float(words[1])
    return widths


def read_wide_spacings(path):
    # largest spacing of each layer, its wide-metal table included
    spacings = {}
    layer = None
    table = False
    for line in open(path):
        words = line.split('#')[0].split()
        if words[:1] == ['LAYER'] and len(words) == 2:
            layer = words[1]
            table = False
        elif words[:1] == ['SPACING'] and layer and len(words) >= 2:
            spacings[layer] = max(spacings.get(layer, 0.0), float(words[1].rstrip(';')))
        elif words[:1] == ['SPACINGTABLE']:
            table = True
        elif table and words[:1] == ['WIDTH'] and len(words) >= 3:
            values = [float(word) for word in words[2:] if word != ';']
            spacings[layer] = max(spacings.get(layer, 0.0), *values)
            table = not line.rstrip().endswith(';')
    return spacings


def read_obstructed_layers(path):
    text = open(path).read()
    obstructions = re.search(r'\n\s*OBS\n(.*?)\n\s*END\n', text, re.S)
    if obstructions is None:
        raise SystemExit(f'{path}: no obstructions found')
    return re.findall(r'LAYER (\S+) ;', obstructions.group(1))


def statements(text, section):
    start = text.find('\n' + section + ' ')
    if start < 0:
        return []
    end = text.find('\nEND ' + section, start)
    body = text[text.find(';', start) + 1:end]
    return [part.strip() for part in body.split(';') if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {'units': int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))}
    numbers = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()
    design['die'] = tuple(int(n) for n in numbers)
    design['rows'] = []
    for match in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(n) for n in match.groups())
        design['rows'].append((x, y, x + count_x * step_x, y + count_y * max(step_y, 1)))
    design['tracks'] = {}
    for match in re.finditer(r'^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)', text, re.M):
        design['tracks'][match.group(4)] = tuple(int(n) for n in match.groups()[:3])
    design['components'] = {}
    for part in statements(text, 'COMPONENTS'):
        match = re.match(r'- (\S+) (\S+)(?:.*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?', part, re.S)
        name, master, status, x, y, orient = match.groups()
        design['components'][name] = {'master': master, 'status': status, 'orient': orient,
                                      'at': (int(x), int(y)) if x is not None else None}
    design['pins'] = {}
    for part in statements(text, 'PINS'):
        name = part.split()[1]
        use = re.search(r'\+ USE (\S+)', part)
        direction = re.search(r'\+ DIRECTION (\S+)', part)
        shapes = []
        for port in part.split('+ PORT')[1:]:
            placed = re.search(r'\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)', port)
            if placed is None or placed.group(3) != 'N':
                raise SystemExit(f'pin {name}: only placed pins in orientation N are read')
            px, py = int(placed.group(1)), int(placed.group(2))
            for layer, x1, y1, x2, y2 in re.findall(r'LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', port):
                shapes.append((layer, (px + int(x1), py + int(y1), px + int(x2), py + int(y2))))
        design['pins'][name] = {'use': use.group(1) if use else 'SIGNAL', 'shapes': shapes,
                                'direction': direction.group(1) if direction else 'INPUT'}
    design['blockages'] = []
    for part in statements(text, 'BLOCKAGES'):
        layer = re.search(r'LAYER (\S+)', part)
        for box in re.findall(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', part):
            design['blockages'].append((layer.group(1) if layer else 'PLACEMENT', tuple(int(n) for n in box)))
    design['wires'] = []
    for section in ('SPECIALNETS', 'NETS'):
        for part in statements(text, section):
            for layer, width, points in re.findall(r'(?:ROUTED|NEW) (M\d+|Pad) (\d+)?[^()]*((?:\( [-\d* ]+\) ?)+)', part):
                coordinates = re.findall(r'\( (\S+) (\S+)(?: \S+)? \)', points)
                for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
                    x2 = x1 if x2 == '*' else x2
                    y2 = y1 if y2 == '*' else y2
                    half = int(width or 0) // 2
                    box = (min(int(x1), int(x2)) - half, min(int(y1), int(y2)) - half,
                           max(int(x1), int(x2)) + half, max(int(y1), int(y2)) + half)
                    design['wires'].append((layer, box))
    design['nets'] = {}
    for part in statements(text, 'NETS'):
        name = part.split()[1]
        # connections only: a routed net's points follow its first '+'
        design['nets'][name] = re.findall(r'\( (\S+) (\S+) \)', re.split(r'\s\+\s', part, maxsplit=1)[0])
    return design


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(('  ok    ' if condition else '  FAIL  ') + message)
        if not condition:
            self.failures += 1


def check_outline(check, settings, floorplan, placed, masters):
    print('outline and utilization')
    units = floorplan['units']
    margin = round(float(settings['core_margin']) * units)
    die = floorplan['die']
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check.expect(abs(ratio / float(settings['aspect_ratio']) - 1) < 0.01,
                 f'outline {(die[2] - die[0]) / units:.3f} x {(die[3] - die[1]) / units:.3f} um, aspect {ratio:.3f}')
    fixed = tuple(round(float(size) * units) for size in settings['die_size'].split())
    for name, design in (('floorplan', floorplan), ('placed design', placed)):
        box = design['die']
        check.expect(box == (0, 0) + fixed,
                     f'{name} outline {box[2] / units:.3f} x {box[3] / units:.3f} um at the origin, '
                     f'fixed at {fixed[0] / units:.3f} x {fixed[1] / units:.3f} um')
    area = 0.0
    for component in floorplan['components'].values():
        master = masters[component['master']]
        if 'WELLTAP' not in master['class'] and 'ENDCAP' not in master['class']:
            area += master['size'][0] * master['size'][1]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    utilization = area / core_area
    target = float(settings['utilization'])
    check.expect(abs(utilization - target) <= float(settings['utilization_tolerance']),
                 f'utilization {100 * utilization:.2f}% after scan replacement (target {100 * target:.0f}%)')
    return core


def check_macros(check, settings, placed, masters, core, spacing):
    print('macros and keep-outs')
    units = placed['units']
    grid = 0.001 * units
    name = settings['macro_master']
    width, height = (round(size * units) for size in masters[name]['size'])
    macros = []
    for instance, component in placed['components'].items():
        if component['master'] == name:
            x, y = component['at']
            macros.append((x, y, x + width, y + height, component['orient'], component['status'], instance))
    orientations = [{'R0': 'N', 'MY': 'FN'}[orient] for orient in settings['column_orientations'].split()]
    check.expect(len(macros) == 2 * len(orientations), f'{len(macros)} macros of {name}')
    for x1, y1, x2, y2, orient, status, instance in macros:
        check.expect(orient in ('N', 'FN') and status == 'FIXED' and x1 % grid == 0 and y1 % grid == 0
                     and core[0] <= x1 and x2 <= core[2] and core[1] <= y1 and y2 <= core[3],
                     f'{instance} {orient} at ({x1 / units:.3f}, {y1 / units:.3f}), fixed on the grid in the core')
    columns = sorted({macro[0] for macro in macros})
    for index, x in enumerate(columns):
        column = sorted((macro for macro in macros if macro[0] == x), key=lambda macro: -macro[1])
        wanted = orientations[index] if index < len(orientations) else None
        gap = (column[0][1] - column[-1][3]) / units if len(column) == 2 else -1
        check.expect(len(column) == 2 and all(macro[4] == wanted for macro in column)
                     and core[3] - column[0][3] < 0.1 * units and abs(gap - float(settings['bank_gap'])) < 0.1,
                     f'column {index}: two macros {wanted}, flush north, {gap:.3f} um apart')
    for index, (x, following) in enumerate(zip(columns, columns[1:])):
        if orientations[index:index + 2] != ['N', 'FN']:
            continue
        gap = (following - x - width) / units
        check.expect(gap >= spacing - 1e-6,
                     f'columns {index} and {index + 1} back to back, {gap:.3f} um apart '
                     f'(obstruction spacing {spacing:.3f} um)')
    halo = round(float(settings['macro_halo']) * units)
    keepouts = [(m[0] - halo + 1, m[1] - halo + 1, m[2] + halo - 1, m[3] + halo - 1) for m in macros]
    short = [row for row in placed['rows'] if row[2] - row[0] < float(settings['shortest_row']) * units]
    check.expect(not short, f'{len(short)} rows shorter than {settings["shortest_row"]} um')
    inside = [row for row in placed['rows'] if any(overlaps(row, keepout) for keepout in keepouts)]
    check.expect(not inside, f'{len(inside)} rows inside a macro keep-out')
    intruders = []
    for instance, component in placed['components'].items():
        master = masters[component['master']]
        if component['master'] == name or component['at'] is None:
            continue
        x, y = component['at']
        box = (x, y, x + round(master['size'][0] * units), y + round(master['size'][1] * units))
        if any(overlaps(box, keepout) for keepout in keepouts):
            intruders.append(instance)
    check.expect(not intruders, f'{len(intruders)} cells inside a macro keep-out {intruders[:3]}')
    unplaced = [instance for instance, component in placed['components'].items() if component['at'] is None]
    check.expect(not unplaced, f'{len(unplaced)} unplaced cells {unplaced[:3]}')


def check_pins(check, placed):
    print('pins')
    die = placed['die']
    sides = {'s_axis_': 'west', 'm_axis_': 'east', 'ahb_': 'south', 'clk_': 'south', 'rst_': 'south', 'scan_': 'south'}
    where = {}
    for name, pin in placed['pins'].items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        box = pin['shapes'][0][1]
        side = ('west' if box[0] <= die[0] else 'east' if box[2] >= die[2] else
                'south' if box[1] <= die[1] else 'north' if box[3] >= die[3] else 'inside')
        where[name] = (side, (box[0] + box[2]) / 2)
    for prefix, side in sides.items():
        names = [name for name in where if name.startswith(prefix)]
        wrong = [name for name in names if where[name][0] != side]
        check.expect(names and not wrong, f'{len(names)} {prefix}* pins on the {side} edge {wrong[:3]}')
    check.expect(len(where) == sum(1 for name in where if any(name.startswith(p) for p in sides)),
                 'every signal pin belongs to a named edge')
    check.expect(not [name for name in where if where[name][0] == 'north'], 'no pin on the north edge')
    width = die[2] - die[0]
    check.expect(abs(where['clk_dsp'][1] - width / 2) < 0.1 * width, 'clk_dsp near the middle of the south edge')
    register = [where[name][1] for name in where if name.startswith('ahb_')]
    nearest = min(abs(x - where['clk_fab'][1]) for x in register)
    check.expect(nearest < 0.02 * width, f'clk_fab beside the register port ({nearest / placed["units"]:.1f} um)')


def check_layers(check, settings, placed, widths):
    print('routing layers and reserved bundles')
    top = max(int(layer.split('-')[1][1:]) for layer in (settings['signal_layers'], settings['clock_layers']))
    check.expect(top <= 7, f'signal layers {settings["signal_layers"]}, clock layers {settings["clock_layers"]}')
    shapes = [(layer, box) for layer, box in placed['wires']]
    shapes += [shape for pin in placed['pins'].values() for shape in pin['shapes']]
    high = [layer for layer, box in shapes if layer in ('M8', 'M9', 'Pad')]
    check.expect(not high, f'{len(high)} shapes above M7')
    layer = settings['bundle_layer']
    start, count, step = placed['tracks'][layer]
    half = round(widths[layer] * placed['units']) // 2
    period, tracks = int(settings['bundle_period']), int(settings['bundle_tracks'])
    die = placed['die']
    bundles = []
    for first in range(0, count, period):
        last = min(first + tracks, count) - 1
        bundles.append((start + first * step - half, die[1], start + last * step + half, die[3]))
    blocked = [layer_box for layer_box in placed['blockages'] if layer_box[0] == layer]
    covered = [b for b in bundles if any(k[1][0] <= b[0] and k[1][2] >= b[2] and k[1][1] <= b[1] and k[1][3] >= b[3]
                                         for k in blocked)]
    check.expect(len(covered) == len(bundles), f'{len(covered)} of {len(bundles)} bundles blocked on {layer} over the whole height')
    metal = [box for name, box in shapes if name == layer and any(overlaps(box, bundle) for bundle in bundles)]
    check.expect(not metal, f'{len(metal)} block shapes on reserved {layer} tracks')


def check_scan(check, settings, placed, masters):
    print('scan chains')
    loads = defaultdict(list)
    driver = {}
    net_of = {}
    for net, pins in placed['nets'].items():
        for instance, pin in pins:
            net_of[(instance, pin)] = net
            if instance == 'PIN':
                direction = 'INPUT' if placed['pins'][pin]['direction'] == 'OUTPUT' else 'OUTPUT'
            else:
                direction = masters[placed['components'][instance]['master']]['pins'].get(pin)
            if direction == 'OUTPUT':
                driver[net] = (instance, pin)
            else:
                loads[net].append((instance, pin))

    def inputs(instance):
        master = masters[placed['components'][instance]['master']]
        return [pin for pin, direction in master['pins'].items() if direction == 'INPUT' and (instance, pin) in net_of]

    def outputs(instance):
        master = masters[placed['components'][instance]['master']]
        return [pin for pin, direction in master['pins'].items() if direction == 'OUTPUT' and (instance, pin) in net_of]

    def follow(net, depth=0):
        found = []
        for instance, pin in loads[net]:
            if instance == 'PIN' or pin in ('SI', 'SE'):
                found.append((instance, pin))
            elif depth < 64 and len(inputs(instance)) == 1 and len(outputs(instance)) == 1:
                found += follow(net_of[(instance, outputs(instance)[0])], depth + 1)
        return found

    clock_cache = {}

    def clock_of(net):
        start = net
        for depth in range(30):
            if net in clock_cache:
                break
            source = driver.get(net)
            if source is None or source[0] == 'PIN':
                clock_cache[net] = source[1] if source else None
                break
            pins = inputs(source[0])
            pin = 'CLK' if 'CLK' in pins else pins[0] if len(pins) == 1 else None
            if pin is None:
                clock_cache[net] = None
                break
            net = net_of[(source[0], pin)]
        clock_cache[start] = clock_cache.get(net)
        return clock_cache[start]

    def register_source(net):
        for depth in range(20):
            source = driver.get(net)
            if source is None or source[0] == 'PIN':
                return None
            master = placed['components'][source[0]]['master']
            if re.match(settings['register_pattern'], master):
                return source[0]
            pins = inputs(source[0])
            if len(pins) != 1:
                return None
            net = net_of[(source[0], pins[0])]
        return None

    flops = {name for name, component in placed['components'].items()
             if re.match(settings['scan_flop_pattern'], component['master'])}
    domain = {flop: clock_of(net_of[(flop, 'CLK')]) for flop in flops}
    chains = []
    seen = set()
    for index in range(int(settings['scan_chains'])):
        net = net_of.get(('PIN', f'scan_in[{index}]'))
        chain = []
        while net is not None:
            ends = [end for end in follow(net) if end[1] == 'SI' or end == ('PIN', f'scan_out[{index}]')]
            if len(ends) != 1 or ends[0][0] == 'PIN' or ends[0][0] in seen:
                break
            chain.append(ends[0][0])
            seen.add(ends[0][0])
            net = net_of.get((ends[0][0], 'QN'))
        closed = net is not None and ('PIN', f'scan_out[{index}]') in follow(net)
        chains.append((index, chain, closed))
    check.expect(settings['scan_chains'] == '16' and len(chains) == 16, f'{len(chains)} chains set and traced')
    check.expect(all(closed for _, _, closed in chains), 'every chain runs from scan_in[k] to scan_out[k]')
    check.expect(seen == flops, f'{len(seen)} of {len(flops)} scan flops on a chain')
    lengths = [len(chain) for _, chain, _ in chains]
    mean = len(flops) / len(chains)
    limit = (1 + float(settings['scan_length_margin'])) * mean
    check.expect(max(lengths) <= limit, f'longest chain {max(lengths)} flops, mean {mean:.1f}, limit {limit:.1f}')
    count = defaultdict(int)
    for index, chain, _ in chains:
        domains = {domain[flop] for flop in chain}
        check.expect(len(domains) == 1 and domains <= set(settings['scan_domains'].split()),
                     f'chain {index}: {len(chain)} flops on {sorted(d or "?" for d in domains)}')
        count[min(domains, key=str)] += 1
        last = chain[-1] if chain else None
        source = register_source(net_of[(last, 'D')]) if last and (last, 'D') in net_of else None
        check.expect(source is None or clock_of(net_of[(source, 'CLK')]) == domain[last],
                     f'chain {index} ends on {last}, not a first synchronizer stage')
    for name in settings['scan_domains'].split():
        share = len(flops) and 16 * sum(1 for flop in flops if domain[flop] == name) / len(flops)
        check.expect(abs(count[name] - share) < 1, f'{name}: {count[name]} chains for a share of {share:.2f}')
    reached = {end[0] for end in follow(net_of[('PIN', settings['scan_enable_port'])]) if end[1] == 'SE'}
    check.expect(reached == flops, f'scan enable reaches {len(reached)} of {len(flops)} flops through its tree')


def check_spares(check, settings, placed, core):
    columns, rows = (int(n) for n in settings['spare_grid'].split())
    cells = settings['spare_cells'].split()
    components = placed['components']
    groups = defaultdict(dict)
    for name, component in components.items():
        match = re.match(r'spare_(\d+)_(\d+|tie)$', name)
        if match:
            groups[int(match.group(1))][match.group(2)] = component
    check.expect(len(groups) == columns * rows, f'{len(groups)} spare groups, {columns * rows} planned')
    whole = 0
    inside = 0
    for group, members in groups.items():
        masters = [members[str(index)]['master'] if str(index) in members else None for index in range(len(cells))]
        if masters == cells and members.get('tie', {}).get('master') == settings['spare_tie']:
            whole += 1
        if all(m['at'] and core[0] <= m['at'][0] < core[2] and core[1] <= m['at'][1] < core[3] for m in members.values()):
            inside += 1
    check.expect(whole == len(groups), f'{whole} of {len(groups)} spare groups hold their {len(cells)} cells and tie cell')
    check.expect(inside == len(groups), f'{inside} of {len(groups)} spare groups placed inside the core')

    # each spare input on its group's tie net, and no spare output in use
    tied = 0
    loaded = 0
    for net, connections in placed['nets'].items():
        spare = [(inst, pin) for inst, pin in connections if re.match(r'spare_\d+_\d+$', inst)]
        if not spare:
            continue
        ties = {inst for inst, pin in connections if re.match(r'spare_\d+_tie$', inst)}
        groups_on_net = {inst.split('_')[1] for inst, pin in spare}
        if len(ties) == 1 and groups_on_net == {next(iter(ties)).split('_')[1]}:
            tied += len(spare)
        else:
            loaded += len(spare)
    expected = sum(1 for group in groups.values() for key in group if key != 'tie')
    check.expect(loaded == 0, f'{loaded} spare pins on nets other than their own tie net')
    check.expect(tied >= expected, f'{tied} spare inputs on their group\'s tie net, {expected} spare cells')
    spread = {(int((g['tie']['at'][0] - core[0]) / (core[2] - core[0]) * columns),
               int((g['tie']['at'][1] - core[1]) / (core[3] - core[1]) * rows))
              for g in groups.values() if 'tie' in g and g['tie']['at']}
    check.expect(len(spread) >= 0.75 * columns * rows, f'spare groups in {len(spread)} distinct grid cells')


def break_def(source, target):
    print(f'writing {target} with a turned macro, a north pin, an M7 strap on a reserved bundle, a wider outline '
          'and a spare cell of the wrong kind')
    text = open(source).read()
    text = re.sub(r'(- spare_00_3 )\S+', r'\1INVx1_ASAP7_75t_L', text, count=1)
    text = re.sub(r'(u_macro fakeram7_256x256 \+ FIXED \( \d+ \d+ \) )(N|FN)', r'\1S', text, count=1)
    pin = re.search(r'- (ahb_hwdata\[0\]) .*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N', text, re.S)
    die_top = re.search(r'DIEAREA \( \S+ \S+ \) \( \S+ (\d+) \)', text).group(1)
    text = text[:pin.start(3)] + die_top + text[pin.end(3):]
    text = re.sub(r'(DIEAREA \( \S+ \S+ \) \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) + 54), text, count=1)
    text = re.sub(r'(NEW M7 544 \+ SHAPE STRIPE \( )(\d+)', lambda m: m.group(1) + str(int(m.group(2)) // 3072 * 3072 + 400), text, count=1)
    open(target, 'w').write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--settings', default='flow/settings.tcl')
    parser.add_argument('--floorplan', default='build/layout/floorplan.def')
    parser.add_argument('--placed', default='build/layout/placed.def')
    parser.add_argument('--break', nargs=2, dest='broken', metavar=('DEF', 'BROKEN'))
    args = parser.parse_args()
    if args.broken:
        break_def(*args.broken)
        return 0
    settings = read_settings(args.settings)
    lef = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'asap7', 'lef')
    masters = read_lef(glob.glob(os.path.join(lef, 'asap7sc7p5t_28_*_1x_220121a.lef'))
                       + [os.path.join(lef, settings['macro_master'] + '.lef')])
    print(f'reading {args.floorplan} and {args.placed}')
    floorplan = read_def(args.floorplan)
    placed = read_def(args.placed)
    check = Check()
    core = check_outline(check, settings, floorplan, placed, masters)
    tech = os.path.join(lef, 'asap7_tech_1x_201209.lef')
    spacings = read_wide_spacings(tech)
    layers = read_obstructed_layers(os.path.join(lef, settings['macro_master'] + '.lef'))
    check_macros(check, settings, placed, masters, core, max(spacings[layer] for layer in layers))
    check_pins(check, placed)
    check_layers(check, settings, placed, read_widths(os.path.join(lef, 'asap7_tech_1x_201209.lef')))
    check_scan(check, settings, placed, masters)
    check_spares(check, settings, placed, core)
    print(f'{check.failures} failures' if check.failures else 'floorplan and scan targets met')
    return 1 if check.failures else 0


if __name__ == '__main__':
    sys.exit(main())
