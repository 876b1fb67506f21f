#!/usr/bin/env python3
# stand-alone hand-off constraints of one mode and corner

import argparse
import os
import re
import sys

INCLUDE = re.compile(r'^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]\s*$')
CHOSEN = re.compile(r'^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$')
DELAY = re.compile(r'^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(.*)$')
# what a stand-alone file may not keep
FORBIDDEN = re.compile(r'\b(source|read_\w+|open|exec|load|at_mean_arrival|mean_clock_arrival|clock_tree_built)\b'
                       r'|::clock_arrival|\{\*\}\$')


def fail(message):
    print(f'handoff_sdc: FAIL, {message}')
    sys.exit(1)


def read_lines(path, seen=()):
    # the mode's file with each file it sources from its own folder put in place
    if path in seen:
        fail(f'{path} sources itself')
    try:
        lines = open(path).read().split('\n')
    except OSError as error:
        fail(f'{path}: {error}')
    if lines and lines[-1] == '':
        lines.pop()
    result = []
    for number, line in enumerate(lines, 1):
        if line.rstrip().endswith('\\'):
            fail(f'{path} line {number}: a continued line, which this script does not read')
        match = INCLUDE.match(line)
        if match:
            included = os.path.join(os.path.dirname(path), match.group(1))
            body = read_lines(included, seen + (path,))
            # The included file's title gives way to a blank line.
            if body and body[0][2].startswith('#'):
                body = body[1:]
            result += body
        else:
            result.append((path, number, line))
    return result


def read_arrivals(path):
    clocks = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith('#') or not line.strip():
            continue
        fields = line.rstrip('\n').split('\t')
        if len(fields) != 5:
            fail(f'{path} line {number}: unread')
        clock, pin, mean, early, late = fields
        clocks[clock] = {'pin': pin, 'mean': float(mean), 'early': float(early), 'late': float(late)}
    if not clocks:
        fail(f'{path}: no clock arrivals')
    return clocks


def split_value(words, flag):
    if flag not in words:
        return None
    at = words.index(flag)
    if at + 1 >= len(words):
        fail(f'{flag} without a value')
    return at


def delay_lines(indent, kind, clock, arrivals, rest, where):
    # the budget plus the reference arrival of its side, as a number against the clock's edge
    words = rest.split(' ')
    sides = [flag for flag in ('-max', '-min') if flag in words]
    if not sides:
        sides = ['-max', '-min']
    lines = []
    for side in sides:
        side_words = list(words)
        at = split_value(side_words, side)
        if at is None:
            # a delay for both sides: the first word is the value
            try:
                budget = float(side_words[0])
            except (ValueError, IndexError):
                fail(f'{where}: no delay value in {rest}')
            side_words = [side] + side_words
            at = 0
        else:
            try:
                budget = float(side_words[at + 1])
            except ValueError:
                fail(f'{where}: delay {side_words[at + 1]} is not a number')
        edge = 'late' if side == '-max' else 'early'
        arrival = arrivals[clock][edge]
        value = budget + arrival if kind == 'input' else budget - arrival
        sign = '+' if kind == 'input' else '-'
        side_words[at + 1] = f'{value:.3f}'
        lines.append(f'{indent}set_{kind}_delay -clock {clock} {" ".join(side_words)}'
                     f' ;# {budget:g} {sign} {arrival:.3f} {edge} arrival')
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--mode', required=True)
    parser.add_argument('--corner', required=True)
    parser.add_argument('--constraints', required=True, help="the mode's signed-off SDC")
    parser.add_argument('--helper', required=True, help='the sign-off helper that the SDC sources')
    parser.add_argument('--arrivals', required=True, help='clock arrivals of the signed-off session')
    parser.add_argument('--layout', required=True, help='name of the layout run')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    arrivals = read_arrivals(args.arrivals)
    lines = read_lines(args.constraints)
    sources = list(dict.fromkeys(os.path.relpath(path) for path, _, _ in lines))
    clocks = {}
    body = []
    last_clock = max((index for index, (_, _, line) in enumerate(lines) if line.startswith('create_clock')), default=None)
    if last_clock is None:
        fail(f'{args.constraints}: no clock')

    # The mode file's title gives way to the generated one.
    title = 0
    while title < len(lines) and lines[title][0] == args.constraints and lines[title][2].startswith('#'):
        title += 1

    for index, (path, number, line) in enumerate(lines):
        where = f'{os.path.basename(path)} line {number}'
        if index < title:
            continue
        chosen = CHOSEN.match(line)
        delay = DELAY.match(line)
        if re.match(r'^\s*source\s+(\S+)\s*$', line) and os.path.realpath(line.split()[1]) == os.path.realpath(args.helper):
            body.append(f'# Port delays count from the routed tree at the {args.corner} corner. Each is the budget plus the')
            body.append('# arrival at the register nearest the clock\'s mean arrival, as the signed-off constraints time it:')
            body.append('# a -max delay takes the late arrival and a -min delay the early one, both with the derates and')
            body.append('# with no reconvergence credit. An output delay takes off the same arrival.')
            for clock in sorted(arrivals):
                found = arrivals[clock]
                body.append(f'# {clock} mean arrival at the {args.corner} corner {found["mean"]:.3f} ps; reference '
                            f'{found["pin"]}, early {found["early"]:.3f} ps, late {found["late"]:.3f} ps')
        elif chosen:
            if chosen.group(2) not in arrivals:
                fail(f'{where}: no arrival of {chosen.group(2)}')
            clocks[chosen.group(1)] = chosen.group(2)
        elif delay:
            indent, kind, name, rest = delay.groups()
            if name not in clocks:
                fail(f'{where}: ${name} is no clock reference')
            body += delay_lines(indent, kind, clocks[name], arrivals, rest, where)
        elif not line.lstrip().startswith('#') and FORBIDDEN.search(line):
            fail(f'{where}: {line.strip()} has no stand-alone form')
        else:
            body.append(line)
        if index == last_clock:
            body.append('')
            body.append('# The port delays below count from the routed tree, so the clocks are propagated.')
            body.append('set_propagated_clock [all_clocks]')

    # A speed grade's mode is named after its clk_dsp frequency in MHz (1600_func).
    grade, _, base = args.mode.rpartition('_')
    mode_title = {'func': 'functional mode', 'shift': 'scan shift mode'}.get(base, f'{base} mode')
    if grade:
        mode_title += f' of the {int(grade) / 1000:g} GHz speed grade' if grade.isdigit() else f' of grade {grade}'
    listed = sources[0] if len(sources) == 1 else f'{", ".join(sources[:-1])} and {sources[-1]}'
    header = [f'# Generated by scripts/handoff_sdc.py from {listed} with the clock arrivals of layout '
              f'{args.layout}; do not edit.',
              f'# spey-dpc {mode_title}, {args.corner} corner']
    text = '\n'.join(header + body).rstrip('\n') + '\n'
    text = re.sub(r'\n{3,}', '\n\n', text)
    new = args.out + '.new'
    with open(new, 'w') as output:
        output.write(text)
    os.replace(new, args.out)
    print(f'handoff_sdc: wrote {args.out}, {len(clocks)} clock references, '
          + ', '.join(f'{clock} late {arrivals[clock]["late"]:.3f} ps early {arrivals[clock]["early"]:.3f} ps'
                      for clock in sorted(arrivals)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
