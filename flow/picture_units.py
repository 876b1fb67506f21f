#!/usr/bin/env python3
# placed cells by unit, with macros and pins

import argparse
import glob
import os
import re
import struct
import sys
import zlib

# unit colors, by the first level of the instance name
UNITS = [
    ('u_lanes', (230, 97, 1)),
    ('slab_slice', (94, 60, 153)),
    ('u_correct', (27, 158, 119)),
    ('u_pair_product', (166, 206, 227)),
    ('u_phase_gen', (231, 41, 138)),
    ('u_rotation_table', (102, 166, 30)),
    ('u_decide', (230, 171, 2)),
    ('u_pair_seq', (166, 118, 29)),
    ('u_regs', (31, 120, 180)),
    ('u_ingress', (227, 26, 28)),
    ('u_egress', (51, 160, 44)),
]
OTHER = (150, 150, 150)
MACRO = (60, 60, 60)
PIN = (0, 0, 0)
BACKGROUND = (255, 255, 255)


def fail(message):
    raise SystemExit(f'picture_units: FAIL, {message}')


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ['MACRO']:
                name = words[1]
            elif words[:1] == ['SIZE'] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def unit_color(instance):
    name = instance.replace('\\', '')
    for prefix, color in UNITS:
        if name.startswith(prefix):
            return color
    return OTHER


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as file:
        file.write(b'\x89PNG\r\n\x1a\n')
        file.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        file.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='design', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=720)
    parser.add_argument('--nets', help='file of net names whose routed wires are drawn over faded cells')
    args = parser.parse_args()
    marked = set(line.strip() for line in open(args.nets) if line.strip()) if args.nets else set()

    lef = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms', 'asap7', 'lef')
    sizes = read_sizes(glob.glob(os.path.join(lef, 'asap7sc7p5t_28_*_1x_220121a.lef'))
                       + glob.glob(os.path.join(lef, 'fakeram7_*.lef')))
    text = open(args.design).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(n) for n in re.search(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', text).groups()]
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = round((die[3] - die[1]) * scale)
    pixels = bytearray(BACKGROUND * (width * height))

    # fill a box in die units
    def fill(x1, y1, x2, y2, color, outline=None):
        px1 = max(0, int(x1 * scale))
        px2 = min(width - 1, max(px1, int(x2 * scale) - 1))
        py1 = max(0, height - 1 - int(y2 * scale))
        py2 = min(height - 1, max(py1, height - 1 - int(y1 * scale)))
        for py in range(py1, py2 + 1):
            for px in range(px1, px2 + 1):
                edge = outline and (px in (px1, px2) or py in (py1, py2))
                at = (py * width + px) * 3
                pixels[at:at + 3] = bytes(outline if edge else color)

    # draw the cells, the macros last
    start = text.index('\nCOMPONENTS')
    end = text.index('END COMPONENTS')
    counts = {}
    macros = []
    pattern = re.compile(r'^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (\d+) (\d+) \) (\S+)', re.M)
    for match in pattern.finditer(text, start, end):
        instance, master, x, y, orient = match.groups()
        if master.startswith(('FILLER', 'TAPCELL', 'DECAP')):
            continue
        if master not in sizes:
            fail(f'no size for {master}')
        w, h = (round(size * units) for size in sizes[master])
        if orient in ('E', 'W', 'FE', 'FW'):
            w, h = h, w
        x, y = int(x), int(y)
        if master.startswith('fakeram'):
            macros.append((x, y, x + w, y + h))
            continue
        color = unit_color(instance)
        counts[color] = counts.get(color, 0) + 1
        if marked:
            color = tuple(255 - (255 - part) // 3 for part in color)
        fill(x - die[0], y - die[1], x + w - die[0], y + h - die[1], color)
    for x1, y1, x2, y2 in macros:
        fill(x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1], (225, 225, 225), MACRO)

    # mark each signal pin at the edge
    pins = 0
    for match in re.finditer(r'^\s*- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M | re.S):
        if match.group(1) in ('VDD', 'VSS'):
            continue
        x, y = int(match.group(2)) - die[0], int(match.group(3)) - die[1]
        size = 2.0 / scale
        fill(x - size, y - size, x + size, y + size, PIN)
        pins += 1
    if not macros or not pins or not counts:
        fail(f'{len(macros)} macros, {pins} pins, {sum(counts.values())} cells in {args.design}')

    # draw the wires of the marked nets
    wires = 0
    if marked:
        start = text.index('\nNETS')
        end = text.index('END NETS')
        for entry in re.finditer(r'^\s*- (\S+) (.*?);\s*$', text[start:end], re.M | re.S):
            if entry.group(1) not in marked:
                continue
            marked.discard(entry.group(1))
            for segment in re.finditer(r'(?:ROUTED|NEW) \S+ \( (\d+) (\d+) \) \( (\S+) (\S+) \)', entry.group(2)):
                x1, y1 = int(segment.group(1)), int(segment.group(2))
                x2 = x1 if segment.group(3) == '*' else int(segment.group(3))
                y2 = y1 if segment.group(4) == '*' else int(segment.group(4))
                fill(min(x1, x2) - die[0], min(y1, y2) - die[1], max(x1, x2) - die[0] + 1 / scale,
                     max(y1, y2) - die[1] + 1 / scale, (200, 0, 0))
                wires += 1
        if marked:
            fail(f'{len(marked)} marked nets are not in {args.design}, first {sorted(marked)[0]}')

    write_png(args.out, width, height, pixels)
    print(f'picture_units: {sum(counts.values())} cells, {len(macros)} macros, {pins} pins'
          + (f', {wires} wire segments of marked nets' if args.nets else '') + f' into {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
