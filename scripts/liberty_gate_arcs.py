#!/usr/bin/env python3
# clock gate arcs without their enable condition
#
# OpenSTA passes no clock edge through a clock gate whose CLK to GCLK arc carries a 'when'
# condition on ENA and SE once case analysis holds an enable, so every register behind such a gate
# goes untimed in the shift mode. The copy written here drops the condition of the arc that passes
# the clock (true with ENA or SE at 1) from each clock-gate output pin, and leaves everything else,
# the arc of the closed gate and the power groups included, as it is.
import argparse
import gzip
import os
import re
import sys


def fail(message):
    print(f'liberty_gate_arcs: FAIL, {message}')
    sys.exit(1)


def read(path):
    opener = gzip.open if path.endswith('.gz') else open
    with opener(path, 'rt') as handle:
        return handle.read().splitlines(keepends=True)


def passes_clock(condition):
    expression = condition.replace('!', ' not ').replace('+', ' or ').replace('*', ' and ')
    try:
        return all(eval(expression, {}, {'ENA': ena, 'SE': se}) for ena, se in ((1, 0), (0, 1)))
    except Exception:
        fail(f'unreadable arc condition {condition}')


def strip_gate_conditions(lines):
    kept = []
    depth = 0
    gate_pin_depth = None
    timing_depth = None
    pending_pin = None
    removed = 0
    for line in lines:
        text = line.strip()

        # find clock-gate output pins and the timing groups inside them
        if re.match(r'pin\s*\(', text):
            pending_pin = depth + 1
        if text.startswith('clock_gate_out_pin') and 'true' in text and pending_pin == depth:
            gate_pin_depth = depth
        if gate_pin_depth is not None and re.match(r'timing\s*\(\s*\)', text):
            timing_depth = depth + 1

        condition = re.match(r'when\s*:\s*"([^"]*)"', text)
        if timing_depth is not None and depth == timing_depth and condition and passes_clock(condition.group(1)):
            removed += 1
            continue
        kept.append(line)

        depth += line.count('{') - line.count('}')
        if timing_depth is not None and depth < timing_depth:
            timing_depth = None
        if gate_pin_depth is not None and depth < gate_pin_depth:
            gate_pin_depth = None
        if pending_pin is not None and depth < pending_pin:
            pending_pin = None
    return kept, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', required=True, help='folder of the copies')
    parser.add_argument('libraries', nargs='+')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in args.libraries:
        lines = read(path)
        gates = sum(1 for line in lines if 'clock_gate_out_pin' in line and 'true' in line)
        if not gates:
            fail(f'{path} has no clock-gate output pin')
        kept, removed = strip_gate_conditions(lines)
        if removed != gates:
            fail(f'{path}: {gates} clock-gate output pins, but {removed} conditions of arcs that pass the clock')
        name = os.path.basename(path)
        if name.endswith('.gz'):
            name = name[:-3]
        target = os.path.join(args.out, name)
        with open(target + '.new', 'w') as handle:
            handle.writelines(kept)
        os.replace(target + '.new', target)
        print(f'liberty_gate_arcs: {target}, {removed} conditions dropped on {gates} clock-gate outputs')


if __name__ == '__main__':
    main()
