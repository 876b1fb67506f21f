#!/usr/bin/env python3
# area record tables

import argparse
import fnmatch
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_breakdown import REPAIR_PREFIXES, SPARE, base_master, unit_of  # noqa: E402

UNCLASSIFIED_LIMIT = 10
SYNTHESIZED = re.compile(r'_\d+_$')
GATE_ENABLE_PREFIX = 'clkgate_enable'
SCAN_PREFIXES = ('scan_enable_', 'scan_out_buffer_')

# record classes: key, title, power breakdown class it falls in
CLASSES = [
    ('logic', 'Logic (netlist cells)', 'combinational'),
    ('scan_flops', 'Scan flops', 'registers'),
    ('reset_sync', 'Reset synchronizer flops', 'registers'),
    ('other_flops', 'Other flops and latches', 'registers'),
    ('gates', 'Clock gates, original', 'clock_gates'),
    ('gate_copies', 'Clock gates, copies (clone_*)', 'clock_gates'),
    ('gate_enables', 'Clock gate enable buffers', 'combinational'),
    ('tree', 'Clock tree buffers and inverters', 'clock_tree'),
    ('macro_clock', 'Macro clock buffers', 'clock_tree'),
    ('repair', 'Timing repair buffers', 'repair'),
    ('repair_gates', 'Timing repair, remapped gates', 'repair'),
    ('hold', 'Hold buffers', 'hold'),
    ('port', 'Port buffers', 'repair'),
    ('scan_buffers', 'Scan enable and scan out buffers', 'combinational'),
    ('ties', 'Tie cells', 'combinational'),
    ('spare', 'Spare cells and their ties', 'spare'),
    ('taps', 'Tap cells', '-'),
    ('endcaps', 'End caps', '-'),
    ('fill', 'Fill', '-'),
    ('decap', 'Decap', '-'),
]
TITLES = {key: title for key, title, power in CLASSES}
PHYSICAL = ('taps', 'endcaps', 'fill', 'decap')


class Record:
    def __init__(self, path):
        self.path = path
        self.file = open(path + '.new', 'w')

    def say(self, line=''):
        print(line)
        self.file.write(line + '\n')

    def table(self, title, header, rows, formats):
        self.say()
        self.say(title)
        widths = [len(text) for text in header]
        texts = []
        for row in rows:
            text = [format(value, spec) if not isinstance(value, str) else value for value, spec in zip(row, formats)]
            texts.append(text)
            widths = [max(width, len(item)) for width, item in zip(widths, text)]
        line = '  '.join(item.ljust(width) if index == 0 else item.rjust(width)
                         for index, (item, width) in enumerate(zip(header, widths)))
        self.say(line)
        self.say('-' * len(line))
        for text in texts:
            self.say('  '.join(item.ljust(width) if index == 0 else item.rjust(width)
                               for index, (item, width) in enumerate(zip(text, widths))))

    def close(self):
        self.file.close()
        os.replace(self.path + '.new', self.path)


def fail(message):
    print(f'area_record: FAIL, {message}')
    sys.exit(1)


def rows_of(path, columns):
    if not os.path.isfile(path):
        fail(f'no file {path}')
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        if header != columns:
            fail(f'{path} has the header {header}, not {columns}')
        for number, line in enumerate(file, 2):
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(columns):
                fail(f'{path} line {number} has {len(fields)} fields, not {len(columns)}')
            yield fields


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def clipped(boxes, region):
    width = numpy.clip(numpy.minimum(boxes[:, 2], region[2]) - numpy.maximum(boxes[:, 0], region[0]), 0, None)
    height = numpy.clip(numpy.minimum(boxes[:, 3], region[3]) - numpy.maximum(boxes[:, 1], region[1]), 0, None)
    return width * height


def parse_groute(path):
    if not os.path.isfile(path):
        fail(f'no global route log {path}')
    lines = open(path, errors='replace').read().splitlines()
    resources = {}
    congestion = {}
    total = None
    for index, line in enumerate(lines):
        if 'Routing resources analysis' in line:
            resources = {}
            for row in lines[index + 1:]:
                match = re.match(r'^(M\d+)\s+(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%', row)
                if match:
                    layer, direction, original, derated, reduction = match.groups()
                    resources[layer] = (direction, int(original), int(derated), float(reduction))
                elif resources and not row.startswith('-'):
                    break
        if 'Final congestion report' in line:
            congestion = {}
            total = None
            for row in lines[index + 1:]:
                match = re.match(r'^(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)', row)
                if match:
                    layer = match.group(1)
                    values = (int(match.group(2)), int(match.group(3)), float(match.group(4)),
                              int(match.group(5)), int(match.group(6)), int(match.group(7)))
                    if layer == 'Total':
                        total = values
                        break
                    congestion[layer] = values
                elif congestion and not row.startswith('-'):
                    break
    if not resources:
        fail(f'{path} has no routing resources analysis')
    if not congestion or total is None:
        fail(f'{path} has no complete final congestion report')
    if set(resources) != set(congestion):
        fail(f'{path}: the resources name layers {sorted(resources)}, the congestion report {sorted(congestion)}')
    return resources, congestion, total


def parse_def_components(path):
    masters = {}
    inside = False
    with open(path, errors='replace') as file:
        for line in file:
            if line.startswith('COMPONENTS'):
                inside = True
                continue
            if inside:
                if line.startswith('END COMPONENTS'):
                    break
                match = re.match(r'\s*-\s+(\S+)\s+(\S+)', line)
                if match:
                    masters[match.group(1).replace('\\', '')] = match.group(2)
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--raw', required=True, help='folder of raw tables from area_record.tcl')
    parser.add_argument('--groute-log', required=True)
    parser.add_argument('--reference', help='DEF of the netlist before sizing, for resized cells')
    parser.add_argument('--density', type=float, default=0.60, help="the plan's placement density target")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    # read outline and settings
    info = {key: value for key, value in rows_of(os.path.join(args.raw, 'info.tsv'), ['key', 'value'])}
    dbu = float(info['dbu'])
    um = 1.0 / dbu
    die = [float(value) * um for value in info['die'].split()]
    core = [float(value) * um for value in info['core'].split()]
    halo_setting = float(info['macro_halo'])
    shortest_row = float(info['shortest_row'])
    density_target = args.density
    record = Record(args.out)
    say = record.say
    say(f'area record of {info["design"]}')
    say(f'global route log {info["groute_log"]}')

    # outline and rows
    row_boxes = []
    sites = Counter()
    row_heights = set()
    for fields in rows_of(os.path.join(args.raw, 'rows.tsv'),
                          ['row', 'site', 'site_width', 'site_height', 'sites', 'x_min', 'y_min', 'x_max', 'y_max']):
        row_boxes.append([float(value) * um for value in fields[5:9]])
        sites[(fields[1], int(fields[2]) * um, int(fields[3]) * um)] += int(fields[4])
        row_heights.add(round((float(fields[8]) - float(fields[6])) * um, 6))
    if not row_boxes:
        fail('the database has no rows')
    rows = numpy.array(row_boxes)
    row_area = float(numpy.sum((rows[:, 2] - rows[:, 0]) * (rows[:, 3] - rows[:, 1])))
    row_levels = len(set(numpy.round(rows[:, 1], 4)))
    (site_name, site_width, site_height), site_count = sites.most_common(1)[0]
    core_area = area_of(core)
    record.table('1. Outline and row grid', ['item', 'x um', 'y um', 'area um2'], [
        ('die', die[2] - die[0], die[3] - die[1], area_of(die)),
        ('core', core[2] - core[0], core[3] - core[1], core_area),
        ('core margin (each side)', core[0] - die[0], core[1] - die[1], area_of(die) - core_area),
    ], ['', '.3f', '.3f', ',.1f'])
    full_row_sites = round((core[2] - core[0]) / site_width)
    say(f'site {site_name} {site_width:.3f} x {site_height:.3f} um, {row_levels} row levels of '
        f'{full_row_sites} sites over the core width, {len(row_boxes)} rows after the cuts at the macros, '
        f'{sum(sites.values())} sites, row area {row_area:,.1f} um2 ({100 * row_area / core_area:.2f}% of the core)')
    if len(row_heights) != 1:
        fail(f'rows of several heights: {sorted(row_heights)}')

    # macros and their columns
    macros = []
    for fields in rows_of(os.path.join(args.raw, 'macros.tsv'),
                          ['instance', 'master', 'orient', 'status', 'x_min', 'y_min', 'x_max', 'y_max', 'halo']):
        box = [float(value) * um for value in fields[4:8]]
        macros.append(dict(name=fields[0], master=fields[1], orient=fields[2], status=fields[3], box=box,
                           halo=fields[8]))
    macros = [macro for macro in macros if macro['master'] == info['macro_master']]
    if not macros:
        fail(f'no {info["macro_master"]} macros in the database')
    columns = []
    for macro in sorted(macros, key=lambda macro: (macro['box'][0], -macro['box'][1])):
        if columns and macro['box'][0] < columns[-1]['box'][2]:
            column = columns[-1]
            column['macros'].append(macro)
            column['box'] = [min(column['box'][0], macro['box'][0]), min(column['box'][1], macro['box'][1]),
                             max(column['box'][2], macro['box'][2]), max(column['box'][3], macro['box'][3])]
        else:
            columns.append(dict(macros=[macro], box=list(macro['box']), orient=macro['orient']))
    macro_area = sum(area_of(macro['box']) for macro in macros)
    sizes = Counter((round(macro['box'][2] - macro['box'][0], 3), round(macro['box'][3] - macro['box'][1], 3))
                    for macro in macros)
    say()
    say('2. Macros')
    for (width, height), count in sorted(sizes.items()):
        say(f'{count} x {info["macro_master"]} of {width:.3f} x {height:.3f} um ({width * height:,.1f} um2 each)')
    say(f'{len(macros)} macros, {macro_area:,.1f} um2, {100 * macro_area / core_area:.2f}% of the core, '
        f'in {len(columns)} columns')
    halos_in_db = sorted(set(macro['halo'] for macro in macros))
    say(f'halos held in the database: {", ".join(halos_in_db)}; setting {halo_setting:.1f} um, applied as row cuts')

    # measure each macro's keep-out as the distance to the nearest row on each side
    def keep_out(box):
        sides = {}
        beside = rows[(rows[:, 1] < box[3]) & (rows[:, 3] > box[1])]
        above_below = rows[(rows[:, 0] < box[2]) & (rows[:, 2] > box[0])]
        west = beside[beside[:, 2] <= box[0]]
        east = beside[beside[:, 0] >= box[2]]
        south = above_below[above_below[:, 3] <= box[1]]
        north = above_below[above_below[:, 1] >= box[3]]
        sides['west'] = box[0] - west[:, 2].max() if len(west) else None
        sides['east'] = east[:, 0].min() - box[2] if len(east) else None
        sides['south'] = box[1] - south[:, 3].max() if len(south) else None
        sides['north'] = north[:, 1].min() - box[3] if len(north) else None

        # a side that faces another macro first has no keep-out of its own
        for other in macros:
            near = other['box']
            if near is box:
                continue
            if near[1] < box[3] and near[3] > box[1]:
                if near[2] <= box[0] and sides['west'] is not None and box[0] - near[2] < sides['west']:
                    sides['west'] = None
                if near[0] >= box[2] and sides['east'] is not None and near[0] - box[2] < sides['east']:
                    sides['east'] = None
            if near[0] < box[2] and near[2] > box[0]:
                if near[3] <= box[1] and sides['south'] is not None and box[1] - near[3] < sides['south']:
                    sides['south'] = None
                if near[1] >= box[3] and sides['north'] is not None and near[1] - box[3] < sides['north']:
                    sides['north'] = None
        return sides

    macro_rows = []
    for index, column in enumerate(columns):
        column['name'] = f'C{index}'
        for macro in sorted(column['macros'], key=lambda macro: -macro['box'][1]):
            sides = keep_out(macro['box'])
            macro_rows.append((macro['name'], column['name'], macro['orient'], macro['box'][0], macro['box'][1],
                               *[f'{sides[side]:.3f}' if sides[side] is not None else '-'
                                 for side in ('west', 'east', 'south', 'north')]))
    record.table('Macro places and distance to the nearest row (um, - where a macro or the core edge comes first)',
                 ['macro', 'column', 'orient', 'x', 'y', 'west', 'east', 'south', 'north'], macro_rows,
                 ['', '', '', '.3f', '.3f', '', '', '', ''])

    # regions from the macro columns
    band_top = min(column['box'][1] for column in columns)
    regions = []
    if columns[0]['box'][0] - core[0] > 1e-6:
        regions.append(('west strip', 'gap', [core[0], band_top, columns[0]['box'][0], core[3]]))
    channel_index = 0
    for index, column in enumerate(columns):
        regions.append((f'column {column["name"]}', 'column', [column['box'][0], band_top, column['box'][2], core[3]]))
        if index + 1 < len(columns):
            following = columns[index + 1]
            box = [column['box'][2], band_top, following['box'][0], core[3]]
            if box[2] - box[0] >= shortest_row + 2 * halo_setting:
                regions.append((f'channel {chr(ord("A") + channel_index)}', 'channel', box))
                channel_index += 1
            else:
                regions.append((f'gap {column["name"]}|{following["name"]}', 'gap', box))
    last = columns[-1]['box'][2]
    regions.append(('band', 'band', [core[0], core[1], last, band_top]))
    regions.append(('east region', 'east', [last, core[1], core[2], core[3]]))
    if abs(sum(area_of(box) for name, kind, box in regions) - core_area) > 1e-3:
        fail('the regions do not tile the core')
    channels = [name for name, kind, box in regions if kind == 'channel']
    if not channels:
        fail('no channel between the macro columns')

    # placement blockages and routing obstructions
    blockages = []
    obstructions = defaultdict(list)
    for fields in rows_of(os.path.join(args.raw, 'blockages.tsv'),
                          ['kind', 'layer', 'soft', 'max_density', 'x_min', 'y_min', 'x_max', 'y_max']):
        box = [float(value) * um for value in fields[4:8]]
        if fields[0] == 'placement':
            blockages.append(dict(box=box, soft=fields[2], density=fields[3]))
        else:
            obstructions[fields[1]].append(box)

    # row area, macro area and blocked area of each region
    region_data = {}
    for name, kind, box in regions:
        inside_rows = float(numpy.sum(clipped(rows, box)))
        inside_macros = sum(overlap(macro['box'], box) for macro in macros)
        inside_blockages = sum(overlap(blockage['box'], box) for blockage in blockages if blockage['soft'] != '1')
        blocked_rows = sum(float(numpy.sum(clipped(rows, [max(b['box'][0], box[0]), max(b['box'][1], box[1]),
                                                          min(b['box'][2], box[2]), min(b['box'][3], box[3])])))
                           for b in blockages if b['soft'] != '1' and overlap(b['box'], box) > 0)
        region_data[name] = dict(kind=kind, box=box, area=area_of(box), rows=inside_rows, macros=inside_macros,
                                 blockages=inside_blockages, free=inside_rows - blocked_rows)
    record.table('Regions from the macro columns: area, macros, rows and the rest (keep-outs and blocked gaps)',
                 ['region', 'x0', 'y0', 'x1', 'y1', 'area um2', 'macros um2', 'rows um2', 'no rows um2',
                  'blockage um2'],
                 [(name, *data['box'], data['area'], data['macros'], data['rows'],
                   data['area'] - data['macros'] - data['rows'], data['blockages'])
                  for name, data in region_data.items()],
                 ['', '.3f', '.3f', '.3f', '.3f', ',.1f', ',.1f', ',.1f', ',.1f', ',.1f'])

    # blocked gaps
    gap_rows = []
    for name, data in region_data.items():
        if data['kind'] == 'gap':
            box = data['box']
            gap_rows.append((name, box[2] - box[0], box[3] - box[1], data['area'], data['rows']))
    for column in columns:
        stack = sorted(column['macros'], key=lambda macro: macro['box'][1])
        for lower, upper in zip(stack, stack[1:]):
            box = [column['box'][0], lower['box'][3], column['box'][2], upper['box'][1]]
            gap_rows.append((f'between the macros of {column["name"]}', box[2] - box[0], box[3] - box[1],
                             area_of(box), float(numpy.sum(clipped(rows, box)))))
    north = [[column['box'][0], column['box'][3], column['box'][2], core[3]] for column in columns
             if core[3] - column['box'][3] > 1e-6]
    if north:
        gap_rows.append(('north of the columns', sum(box[2] - box[0] for box in north),
                         max(box[3] - box[1] for box in north), sum(area_of(box) for box in north),
                         sum(float(numpy.sum(clipped(rows, box))) for box in north)))
    if not [row for row in gap_rows if row[0].startswith('west')]:
        gap_rows.append(('west of the first column', columns[0]['box'][0] - core[0], 0.0, 0.0, 0.0))
    for index, blockage in enumerate(blockages):
        box = blockage['box']
        gap_rows.append((f'placement blockage {index} ({"soft" if blockage["soft"] == "1" else "hard"})',
                         box[2] - box[0], box[3] - box[1], area_of(box), float(numpy.sum(clipped(rows, box)))))
    record.table(f'Blocked gaps ({len(blockages)} placement blockages in the database)',
                 ['gap', 'width um', 'height um', 'area um2', 'rows um2'], gap_rows,
                 ['', '.3f', '.3f', ',.1f', ',.1f'])
    no_rows = core_area - macro_area - row_area
    gap_area = sum(row[3] for row in gap_rows if not row[0].startswith('placement'))
    say(f'core {core_area:,.1f} um2 = macros {macro_area:,.1f} + rows {row_area:,.1f} + no rows {no_rows:,.1f} '
        f'(blocked gaps {gap_area:,.1f}, keep-outs and short-row cuts {no_rows - gap_area:,.1f})')
    for layer, boxes in sorted(obstructions.items()):
        full = [box for box in boxes if box[1] <= die[1] + 1e-6 and box[3] >= die[3] - 1e-6]
        width = sum(box[2] - box[0] for box in full)
        say(f'routing obstructions on {layer}: {len(boxes)}, {len(full)} over the full height, '
            f'{width:.2f} um of {die[2] - die[0]:.2f} um die width ({100 * width / (die[2] - die[0]):.1f}%)')

    # read masters and cells
    master_size = {}
    for fields in rows_of(os.path.join(args.raw, 'masters.tsv'), ['master', 'type', 'width', 'height']):
        master_size[fields[0]] = int(fields[2]) * int(fields[3]) * um * um
    cells = []
    for fields in rows_of(os.path.join(args.raw, 'cells.tsv'),
                          ['instance', 'master', 'master_type', 'source', 'group', 'status', 'x_min', 'y_min',
                           'x_max', 'y_max']):
        if fields[4] == 'macro':
            continue
        cells.append(fields)
    print(f'area_record: {len(cells)} standard cells')

    # classify, in the power breakdown's order: timer group, spares, hold, repair, then the rest
    fill_patterns = info['fill_cells'].split()
    buffer_pattern = re.compile(info['buffer_pattern'])
    scan_flop = re.compile(info['scan_flop_pattern'])
    register = re.compile(info['register_pattern'])
    reset_sync = re.compile(info['reset_sync_master'])
    classes = {}
    kinds = {}
    unclassified = []
    for name, master, master_type, source, group, status, *box in cells:
        base = base_master(master)
        what = None
        kind = None
        if any(fnmatch.fnmatch(master, pattern) for pattern in fill_patterns) or master_type == 'CORE_SPACER':
            what = 'fill'
        elif base.startswith('DECAP'):
            what = 'decap'
        elif master == info['tap_cell'] or master_type in ('CORE_WELLTAP', 'ENDCAP'):
            what = 'endcaps' if name.startswith('PHY_EDGE_ROW') else 'taps'
        elif group == 'clock':
            kind = 'gate' if base.startswith('ICG') else 'tree'
            if kind == 'gate':
                what = 'gate_copies' if name.startswith('clone_') else 'gates'
            elif name.startswith(info['macro_clock_prefix']):
                what = 'macro_clock'
            elif buffer_pattern.match(base):
                what = 'tree'
        elif group == 'register':
            kind = 'register'
            if scan_flop.match(base):
                what = 'scan_flops'
            elif reset_sync.match(base):
                what = 'reset_sync'
            elif register.match(base):
                what = 'other_flops'
        elif group == 'combinational':
            if SPARE.match(name):
                kind = what = 'spare'
            elif name.startswith('hold'):
                kind = what = 'hold'
            elif name.startswith(REPAIR_PREFIXES):
                kind = 'repair'
                if name.startswith('port_buffer'):
                    what = 'port'
                elif buffer_pattern.match(base):
                    what = 'repair'
                else:
                    what = 'repair_gates'
            else:
                kind = 'combinational'
                if base.startswith('ICG'):
                    what = None
                elif base.startswith('TIE'):
                    what = 'ties'
                elif name.startswith(SCAN_PREFIXES):
                    what = 'scan_buffers'
                elif name.startswith(GATE_ENABLE_PREFIX) and buffer_pattern.match(base):
                    what = 'gate_enables'
                elif '.' in name or SYNTHESIZED.search(name):
                    what = 'logic'
        elif SPARE.match(name):
            kind = what = 'spare'
        if what is None:
            unclassified.append((name, master, group))
            continue
        classes[name] = what
        if kind:
            kinds[name] = kind
    if unclassified:
        by_master = Counter((master, group) for name, master, group in unclassified)
        record.table(f'Unclassified cells: {len(unclassified)}', ['master', 'timer group', 'cells', 'example'],
                     [(master, group, count, next(name for name, m, g in unclassified if (m, g) == (master, group)))
                      for (master, group), count in by_master.most_common()], ['', '', 'd', ''])
    if len(unclassified) > UNCLASSIFIED_LIMIT:
        fail(f'{len(unclassified)} cells are unclassified, more than {UNCLASSIFIED_LIMIT}')

    # cell boxes in one array
    names = [fields[0] for fields in cells if fields[0] in classes]
    index_of = {key: index for index, (key, title, power) in enumerate(CLASSES)}
    boxes = numpy.array([[float(value) * um for value in fields[6:10]] for fields in cells if fields[0] in classes])
    class_index = numpy.array([index_of[classes[name]] for name in names])
    areas = (boxes[:, 2] - boxes[:, 0]) * (boxes[:, 3] - boxes[:, 1])
    class_area = numpy.bincount(class_index, weights=areas, minlength=len(CLASSES))
    class_count = numpy.bincount(class_index, minlength=len(CLASSES))
    logic_total = sum(class_area[index_of[key]] for key, title, power in CLASSES if key not in PHYSICAL)
    logic_count = sum(class_count[index_of[key]] for key, title, power in CLASSES if key not in PHYSICAL)

    # resized cells against the reference netlist
    reference = {}
    if args.reference and os.path.isfile(args.reference):
        reference = parse_def_components(args.reference)
        print(f'area_record: {len(reference)} components in {args.reference}')
    resized = defaultdict(lambda: [0, 0.0, 0.0])
    added = defaultdict(lambda: [0, 0.0])
    if reference:
        for fields in cells:
            name, master = fields[0], fields[1]
            what = classes.get(name)
            if what is None or what in PHYSICAL:
                continue
            if name not in reference:
                added[what][0] += 1
                added[what][1] += master_size.get(master, 0.0)
            elif reference[name] != master:
                row = resized[what]
                row[0] += 1
                row[1] += master_size.get(reference[name], 0.0)
                row[2] += master_size.get(master, 0.0)

    rows_out = []
    for key, title, power in CLASSES:
        index = index_of[key]
        if key in PHYSICAL:
            continue
        rows_out.append((title, power, int(class_count[index]), class_area[index],
                         100 * class_area[index] / logic_total, added[key][0] if reference else '-',
                         resized[key][0] if reference else '-',
                         f'{resized[key][2] - resized[key][1]:+.1f}' if reference else '-'))
    rows_out.append(('Standard cells without taps and fill', '', int(logic_count), logic_total, 100.0,
                     sum(row[0] for row in added.values()) if reference else '-',
                     sum(row[0] for row in resized.values()) if reference else '-',
                     f'{sum(row[2] - row[1] for row in resized.values()):+.1f}' if reference else '-'))
    for key in PHYSICAL:
        index = index_of[key]
        rows_out.append((TITLES[key], '-', int(class_count[index]), class_area[index], '-', '-', '-', '-'))
    record.table('3. Standard cells by class (power class: the class of the power breakdown that holds them; '
                 'added and resized against the reference netlist)',
                 ['class', 'power class', 'cells', 'area um2', 'share %', 'added', 'resized', 'resize um2'],
                 rows_out, ['', '', 'd', ',.1f', '.2f', '', '', ''])
    if reference:
        say(f'reference netlist {args.reference}: "added" cells are not in it, "resized" cells hold another '
            f'master there (threshold swaps included)')
    taps_area = class_area[index_of['taps']] + class_area[index_of['endcaps']]
    fill_area = class_area[index_of['fill']] + class_area[index_of['decap']]
    say(f'rows {row_area:,.1f} um2 = cells {logic_total:,.1f} + taps and end caps {taps_area:,.1f} + fill '
        f'{fill_area:,.1f} + empty {row_area - logic_total - taps_area - fill_area:,.1f}')
    say(f'utilization: cells and macros {100 * (logic_total + macro_area) / core_area:.2f}% of the core, '
        f'cells {100 * logic_total / row_area:.2f}% of the rows (the outline was sized for '
        f'{100 * float(info["utilization"]):.0f}% of cells and macros over the core)')

    # units, by the power breakdown's rules
    driver = {}
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for name, pin, net, direction in rows_of(os.path.join(args.raw, 'connections.tsv'),
                                             ['instance', 'pin', 'net', 'direction']):
        is_pin = name != ''
        key = (name, pin) if is_pin else ('', pin)
        if (direction == 'OUTPUT') == is_pin and direction != 'INOUT':
            driver[net] = key
            if is_pin:
                outputs[name].append((pin, net))
        else:
            loads[net].append(key)
    for macro in macros:
        kinds[macro['name']] = 'macro'
    kind_of = kinds.get
    endpoint_units = {}
    for name, kind in kinds.items():
        if kind in ('register', 'gate', 'macro'):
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
        low, high = unit_range.get(endpoint_units[name], (index, index))
        unit_range[endpoint_units[name]] = (min(low, index), max(high, index))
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
                    elif kind_of(key[0]) in passes:
                        followers.append(('pass', key[0]))
                        if kind_of(key[0]) in marks:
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

    cell_unit = {}
    cone = {}
    unreached = 0
    data_passes = {'hold', 'repair', 'combinational', 'tree'}
    for name, kind in kinds.items():
        if kind in ('hold', 'repair', 'combinational') and name not in cone:
            reach(name, cone, data_passes, lambda key: kind_of(key[0]) in ('register', 'gate', 'macro'))
    for name, kind in kinds.items():
        if kind in ('register', 'gate'):
            cell_unit[name] = unit_of(name)
        elif kind == 'spare':
            cell_unit[name] = 'spare cells'
        elif kind in ('hold', 'repair', 'combinational'):
            found = unit_counts(cone.get(name) or 0)
            if found:
                best = max(found.values())
                cell_unit[name] = min(unit for unit, value in found.items() if value == best)
            else:
                cell_unit[name] = unit_of(name)
                unreached += 1
    cone = None
    clock_cone = {}
    for name, kind in kinds.items():
        if kind == 'tree' and name not in clock_cone:
            reach(name, clock_cone, {'tree', 'gate'}, lambda key: kind_of(key[0]) in ('register', 'macro'), {'gate'})
    for name, kind in kinds.items():
        if kind != 'tree':
            continue
        found = unit_counts(clock_cone.get(name) or 0)
        sinks = sum(found.values())
        best = max(found.values()) if found else 0
        if sinks and best * 2 > sinks:
            cell_unit[name] = min(unit for unit, value in found.items() if value == best)
        else:
            cell_unit[name] = 'clock tree, shared'
    group_of = {'scan_flops': 'flops', 'reset_sync': 'flops', 'other_flops': 'flops', 'gates': 'clock',
                'gate_copies': 'clock', 'tree': 'clock', 'macro_clock': 'clock'}
    unit_area = defaultdict(lambda: defaultdict(float))
    for name, area in zip(names, areas):
        what = classes[name]
        if what in PHYSICAL:
            continue
        unit = cell_unit.get(name)
        if unit is None:
            fail(f'{name} ({what}) has no unit')
        row = unit_area[unit]
        row['cells'] += 1
        row[group_of.get(what, 'logic')] += area
        row['total'] += area
    unit_sum = sum(row['total'] for row in unit_area.values())
    if abs(unit_sum - logic_total) > 0.01:
        fail(f'units add up to {unit_sum:.2f} um2, the classes to {logic_total:.2f} um2')
    aggregates = [('slab slices (6)', r'slab_slice\[\d+\]\.u_slice'),
                  ('lanes (12)', r'u_lanes\.lane_slot\[\d+\]\.u_lane')]
    unit_order = sorted(unit_area, key=lambda unit: (unit in ('clock tree, shared', 'spare cells'), unit))
    unit_rows = []
    for unit in unit_order:
        row = unit_area[unit]
        unit_rows.append((unit, int(row['cells']), row['flops'], row['clock'], row['logic'], row['total'],
                          100 * row['total'] / logic_total))
    for title, pattern in aggregates:
        row = defaultdict(float)
        for unit in unit_order:
            if re.fullmatch(pattern, unit):
                for column in ('cells', 'flops', 'clock', 'logic', 'total'):
                    row[column] += unit_area[unit][column]
        unit_rows.append((title, int(row['cells']), row['flops'], row['clock'], row['logic'], row['total'],
                          100 * row['total'] / logic_total))
    record.table('Standard cells by unit (flops: registers; clock: gates, tree and macro clock buffers; logic: '
                 'the rest, with repair, hold, port and scan buffers and ties)',
                 ['unit', 'cells', 'flops um2', 'clock um2', 'logic um2', 'total um2', 'share %'], unit_rows,
                 ['', 'd', ',.1f', ',.1f', ',.1f', ',.1f', '.2f'])
    say(f'{unreached} cells reach no endpoint and keep the unit of their name; taps and fill have no unit.')

    # density of each region
    placed_mask = numpy.isin(class_index, [index_of[key] for key, title, power in CLASSES if key not in PHYSICAL])
    tap_mask = numpy.isin(class_index, [index_of['taps'], index_of['endcaps']])
    fill_mask = numpy.isin(class_index, [index_of['fill'], index_of['decap']])
    density_rows = []
    for name, data in region_data.items():
        if data['kind'] in ('column', 'gap') and data['rows'] <= 0:
            inside = clipped(boxes, data['box'])
            if float(numpy.sum(inside)) > 0:
                fail(f'cells stand in {name}, which holds no rows')
            continue
        inside = clipped(boxes, data['box'])
        placed_area = float(numpy.sum(inside[placed_mask]))
        tap_area = float(numpy.sum(inside[tap_mask]))
        fill_in = float(numpy.sum(inside[fill_mask]))
        free = data['free']
        data.update(placed=placed_area, taps=tap_area, fill=fill_in)
        density_rows.append((name, free, placed_area, tap_area, fill_in, free - placed_area - tap_area - fill_in,
                             100 * placed_area / free if free else 0.0,
                             100 * (placed_area + tap_area) / free if free else 0.0,
                             100 * density_target, (density_target * free - placed_area)))
    total_placed = sum(row[2] for row in density_rows)
    if abs(total_placed - logic_total) > 0.05:
        fail(f'the regions hold {total_placed:.2f} um2 of cells, the classes {logic_total:.2f} um2')
    record.table('4. Local density: placed cells (no taps, no fill) over free row area',
                 ['region', 'rows um2', 'cells um2', 'taps um2', 'fill um2', 'empty um2', 'density %',
                  'with taps %', 'plan %', 'room at plan um2'], density_rows,
                 ['', ',.1f', ',.1f', ',.1f', ',.1f', ',.1f', '.1f', '.1f', '.0f', ',.1f'])

    # global route resources and congestion
    resources, congestion, total = parse_groute(args.groute_log)
    layers = sorted(resources, key=lambda layer: int(layer[1:]))
    adjustment = float(info['routing_adjustment'])
    record.table(f'5. Global route by layer (from {os.path.basename(args.groute_log)}: original and derated '
                 f'resources and their reduction as the router gives them, with a {100 * adjustment:.0f}% adjustment '
                 f'set; max H, max V and total are the congestion columns of the final report)',
                 ['layer', 'direction', 'original', 'derated', 'reduction %', 'demand', 'usage %',
                  'max H', 'max V', 'total'],
                 [(layer, resources[layer][0], resources[layer][1], resources[layer][2], resources[layer][3],
                   congestion[layer][1], congestion[layer][2], congestion[layer][3], congestion[layer][4],
                   congestion[layer][5]) for layer in layers]
                 + [('total', '', sum(resources[layer][1] for layer in layers),
                     sum(resources[layer][2] for layer in layers),
                     100 * (1 - sum(resources[layer][2] for layer in layers)
                            / max(1, sum(resources[layer][1] for layer in layers))),
                     total[1], total[2], total[3], total[4], total[5])],
                 ['', '', 'd', 'd', '.2f', 'd', '.2f', 'd', 'd', 'd'])
    if abs(sum(congestion[layer][0] for layer in layers) - total[0]) > 0:
        fail('the congestion report layers do not add up to its total')

    # boundary pins by edge
    pitches = {}
    for layer, direction, pitch_x, pitch_y in rows_of(os.path.join(args.raw, 'tracks.tsv'),
                                                     ['layer', 'direction', 'pitch_x', 'pitch_y']):
        pitches[layer] = (int(pitch_x) * um, int(pitch_y) * um)
    edges = defaultdict(list)
    supply = Counter()
    for port, signal, direction, layer, *values in rows_of(os.path.join(args.raw, 'ports.tsv'),
                                                           ['port', 'signal', 'direction', 'layer', 'x_min', 'y_min',
                                                            'x_max', 'y_max']):
        box = [float(value) * um for value in values]
        if signal in ('POWER', 'GROUND'):
            supply[layer] += 1
            continue
        if abs(box[0] - die[0]) < 1e-6:
            edge = 'west'
        elif abs(box[2] - die[2]) < 1e-6:
            edge = 'east'
        elif abs(box[1] - die[1]) < 1e-6:
            edge = 'south'
        elif abs(box[3] - die[3]) < 1e-6:
            edge = 'north'
        else:
            edge = 'inside'
        edges[edge].append((port, layer, box))
    if not edges:
        fail('the database has no signal pins')
    pin_rows = []
    for edge in ('west', 'east', 'south', 'north', 'inside'):
        pins = edges.get(edge, [])
        vertical = edge in ('west', 'east')
        length = (die[3] - die[1]) if vertical else (die[2] - die[0])
        if not pins:
            if edge != 'inside':
                pin_rows.append((edge, 0, '-', '-', '-', length, '-', '-', '-'))
            continue
        centers = sorted(((box[1] + box[3]) / 2 if vertical else (box[0] + box[2]) / 2) for port, layer, box in pins)
        steps = [round(b - a, 4) for a, b in zip(centers, centers[1:])]
        layer_set = sorted(set(layer for port, layer, box in pins))
        track = pitches.get(layer_set[0], (0, 0))[1 if vertical else 0]
        common = Counter(steps).most_common(1)[0][0] if steps else 0.0
        pin_rows.append((edge, len(set(port for port, layer, box in pins)), ','.join(layer_set),
                         f'{centers[0]:.3f}-{centers[-1]:.3f}', f'{centers[-1] - centers[0]:.3f}', length,
                         f'{min(steps):.3f}' if steps else '-', f'{common:.3f}' if steps else '-',
                         f'{common / track:.1f}' if steps and track else '-'))
    record.table('6. Signal pins by edge (span from the first to the last pin centre; pitch in um and in tracks)',
                 ['edge', 'pins', 'layer', 'from-to um', 'span um', 'edge um', 'min pitch', 'usual pitch',
                  'tracks'], pin_rows, ['', 'd', '', '', '', '.3f', '', '', ''])
    say('supply pins: ' + (', '.join(f'{count} shapes on {layer}' for layer, count in sorted(supply.items()))
                          or 'none'))
    say('area_record: done')
    record.close()
    print(f'area_record: wrote {args.out}')


if __name__ == '__main__':
    main()
