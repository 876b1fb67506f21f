#!/usr/bin/env python3
# splice rerouted nets into a DEF

import argparse
import re
import sys


def fail(message):
    print(f'eco_splice: FAIL, {message}')
    sys.exit(1)


def net_entries(path):
    # each regular net's text, from its '-' line to its ';'
    entries = {}
    order = []
    inside = False
    current = None
    head = []
    tail = []
    with open(path) as handle:
        lines = handle.readlines()
    for number, line in enumerate(lines):
        words = line.split()
        if not inside:
            if words[:1] == ['NETS']:
                inside = True
                start = number
            continue
        if words[:2] == ['END', 'NETS']:
            return lines, start, number, entries, order
        if words[:1] == ['-']:
            current = words[1]
            entries[current] = []
            order.append(current)
        if current is None:
            fail(f'{path}:{number + 1}: text outside a net')
        entries[current].append(line)
        if line.rstrip().endswith(';'):
            current = None
    fail(f'{path} has no NETS section')


def pins(entry):
    text = ' '.join(entry).split(' + ', 1)[0]
    return sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True, help='DEF with the touched nets unrouted')
    parser.add_argument('--routed', required=True, help='DEF in which only the touched nets are regular nets')
    parser.add_argument('--nets', required=True, help='the touched nets, one a line')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    touched = [line.strip() for line in open(args.nets) if line.strip()]
    lines, start, end, design, order = net_entries(args.design)
    _, _, _, routed, _ = net_entries(args.routed)

    # every touched net comes back with the same pins, and nothing else does
    # Nets without wires (one pin) stay regular there, and must come back unrouted.
    extra = sorted(net for net in set(routed) - set(touched) if any('ROUTED' in line for line in routed[net]))
    if extra:
        fail(f'{len(extra)} nets that are not touched were routed in {args.routed}, first {extra[0]}')
    replaced = 0
    for net in touched:
        if net not in design:
            fail(f'touched net {net} is not in {args.design}')
        if net not in routed:
            fail(f'touched net {net} is not in {args.routed}')
        if pins(design[net]) != pins(routed[net]):
            fail(f'{net} has other pins in {args.routed}')
        if any('ROUTED' in line for line in design[net]):
            fail(f'{net} is still routed in {args.design}')
        design[net] = routed[net]
        replaced += 1

    with open(args.out, 'w') as handle:
        handle.writelines(lines[:start + 1])
        for net in order:
            handle.writelines(design[net])
        handle.writelines(lines[end:])
    print(f'eco_splice: {replaced} nets spliced into {args.out}, {len(order) - replaced} nets as they were')


if __name__ == '__main__':
    main()
