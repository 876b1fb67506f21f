#!/usr/bin/env python3
# port slack section of the integration notes

import argparse
import fnmatch
import hashlib
import os
import re
import sys
import textwrap

# port groups of the tables, by the port's name without its bit
GROUPS = (
    ('``s_axis_*``', ('s_axis_*',)),
    ('``m_axis_*``', ('m_axis_*',)),
    ('``ahb_*``', ('ahb_*',)),
    ('``scan_in``, ``scan_out``', ('scan_in', 'scan_out')),
    ('``rst_fab_n``', ('rst_fab_n',)),
    ('``rst_dsp_n``', ('rst_dsp_n',)),
)
NOTES = {'rst_dsp_n': 'asynchronous'}
# The func mode holds the scan controls at 0 by case analysis, so they have no check there.
HELD = ('scan_mode', 'scan_en')

HOLD_FILE = 'port_slack_func_fast.txt'
SETUP_FILES = ('port_slack_func_slow.txt', 'port_slack_1600_func_slow.txt')
TITLE = re.compile(r'^# Port slacks of spey_dpc, (\S+) mode, (\S+) corner, from (.+)$')
NUMBER = re.compile(r'^-?\d+(\.\d+)?$')


def fail(message):
    print(f'port_slack_table: FAIL, {message}')
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f'no file {path}')
    return path


def read_manifest(path):
    run = {}
    files = {}
    columns = None
    for number, line in enumerate(open(need(path)), 1):
        line = line.rstrip('\n')
        heading = re.match(r'^# (layout|commit) (.+)$', line)
        if heading:
            run[heading.group(1)] = heading.group(2)
        elif line.startswith('# '):
            continue
        elif columns is None and line.startswith('file\t'):
            columns = line.split('\t')
        elif columns is not None and len(line.split('\t')) == len(columns):
            row = dict(zip(columns, line.split('\t')))
            files[row['file']] = row
        else:
            fail(f'{path} line {number}: unread: {line[:80]}')
    for key in ('layout', 'commit'):
        if key not in run:
            fail(f'{path}: no {key} line')
    if columns is None or not {'sha256', 'mode', 'clock'} <= set(columns):
        fail(f'{path}: no column header with sha256, mode and clock')
    return run, files


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def slack(text, path, number):
    if text == 'none':
        return None
    if not NUMBER.match(text):
        fail(f'{path} line {number}: slack {text} is not a number')
    return float(text)


def read_slacks(folder, name, mode, corner, manifest):
    path = need(os.path.join(folder, name))
    rows = []
    titled = False
    for number, line in enumerate(open(path), 1):
        words = line.split()
        title = TITLE.match(line.rstrip('\n'))
        if title:
            if (title.group(1), title.group(2)) != (mode, corner):
                fail(f'{path} is of {title.group(1)} mode at {title.group(2)}, expected {mode} at {corner}')
            titled = True
        elif not words or words[0].startswith('#') or words == ['port', 'direction', 'clock', 'setup_ps', 'hold_ps']:
            continue
        elif words[0] == 'unread':
            fail(f'{path}: the hand-off SDC was not read: {line.split(None, 1)[1].strip() if len(words) > 1 else ""}')
        elif len(words) == 5 and words[1] in ('input', 'output'):
            port, direction, clock, setup, hold = words
            rows.append({'port': port, 'direction': direction, 'clock': clock,
                         'setup': slack(setup, path, number), 'hold': slack(hold, path, number)})
        else:
            fail(f'{path} line {number}: unread: {line.strip()[:80]}')
    if not titled:
        fail(f'{path}: no title line with its mode and corner')
    if not rows:
        fail(f'{path}: no port rows')

    # The table names the manifest's run, so each file must be the one listed there.
    if name not in manifest:
        fail(f'{name} is not in the manifest')
    if digest(path) != manifest[name]['sha256']:
        fail(f'{path} differs from its sum in the manifest')
    return rows


def group_of(port):
    base = re.sub(r'\[\d+\]$', '', port)
    for label, patterns in GROUPS:
        if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns):
            return label
    return None


def worst(rows, label, direction, kind):
    # the lowest slack of a group's inputs or outputs, with the port when the group has several
    group = {row['port'] for row in rows if group_of(row['port']) == label}
    ports = [row for row in rows if row['port'] in group and row['direction'] == direction]
    if not ports:
        return 'none'
    timed = [row for row in ports if row[kind] is not None]
    if not timed:
        names = {re.sub(r'\[\d+\]$', '', row['port']) for row in ports}
        notes = sorted({NOTES[name] for name in names if name in NOTES})
        return f'no {kind} check' + (f' ({", ".join(notes)})' if notes else '')
    found = min(timed, key=lambda row: row[kind])
    text = f'{found[kind]:+.1f} ps'
    if len(group) > 1:
        text += f' (``{found["port"]}``)'
    return text


def check_groups(rows, path):
    # Every port outside the groups must be a clock or a held scan control, so that no slack is left out.
    left = []
    for row in rows:
        if row['clock'] == 'clock' or group_of(row['port']) is not None:
            continue
        if row['port'] not in HELD:
            fail(f'{path}: port {row["port"]} is in no group')
        if row['setup'] is not None or row['hold'] is not None:
            fail(f'{path}: port {row["port"]} is timed, though the func mode holds it')
        left.append(row['port'])
    for label, _ in GROUPS:
        if not any(group_of(row['port']) == label for row in rows):
            fail(f'{path}: no port of group {label}')
    return sorted(set(left))


def paragraph(text):
    return textwrap.wrap(text, 76, break_on_hyphens=False, break_long_words=False)


def names(items):
    quoted = [f'``{item}``' for item in items]
    return quoted[0] if len(quoted) == 1 else f'{", ".join(quoted[:-1])} and {quoted[-1]}'


def table(widths, header, body):
    lines = ['.. list-table::', '   :header-rows: 1', f'   :widths: {" ".join(str(width) for width in widths)}', '']
    for row in [header] + body:
        lines.append(f'   * - {row[0]}')
        lines += [f'     - {cell}' for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--handoff', required=True, help='the hand-off folder')
    parser.add_argument('--out', required=True, help='the reStructuredText file to write')
    parser.add_argument('--command', default='make port-slack-table', help='the command named in the file')
    args = parser.parse_args()

    print(f'port_slack_table: reading {args.handoff}')
    run, manifest = read_manifest(os.path.join(args.handoff, 'MANIFEST.tsv'))
    hold_rows = read_slacks(args.handoff, HOLD_FILE, 'func', 'fast', manifest)
    untimed = check_groups(hold_rows, HOLD_FILE)
    setups = []
    for name in SETUP_FILES:
        mode = manifest.get(name, {}).get('mode', '')
        if not mode.endswith('func'):
            fail(f'{name} is of mode {mode or "none"} in the manifest, expected a func mode')
        rows = read_slacks(args.handoff, name, mode, 'slow', manifest)
        untimed += check_groups(rows, name)
        setups.append((name, manifest[name]['clock'], rows))
    commit = run['commit']
    commit = commit[:7] + commit[40:] if re.match(r'^[0-9a-f]{40}', commit) else commit

    # hold at the fast corner, setup at the slow corner for each clock
    hold = [[label, worst(hold_rows, label, 'input', 'hold'), worst(hold_rows, label, 'output', 'hold')]
            for label, _ in GROUPS]
    setup_header = ['Ports'] + [f'{side}, {clock}' for _, clock, _ in setups for side in ('Inputs', 'Outputs')]
    setup = [[label] + [worst(rows, label, direction, 'setup') for _, _, rows in setups
                        for direction in ('input', 'output')] for label, _ in GROUPS]
    files = names(name for name, _, _ in setups)

    text = [f'.. Generated by scripts/port_slack_table.py from {args.handoff} ({args.command}); do not edit.',
            '', 'Port slack', '----------', '']
    text += paragraph('The tables give the worst slack of each port group in the ``func`` mode, from the hand-off '
                      'SDC of each clock read alone with the logical netlist and the SPEF of its corner. They come '
                      f'from the hand-off of layout {run["layout"]} at commit {commit}. An input\'s hold slack '
                      'shrinks by as much as your data launches earlier than the budget assumes, and an output\'s by '
                      'as much as you capture later. Setup slack shrinks by as much as your data arrives later, or '
                      'you capture earlier, than the budget assumes.')
    text += [''] + paragraph(f'Hold at the fast corner (``{HOLD_FILE}``):') + ['']
    text += table((22, 39, 39), ['Ports', 'Inputs, worst hold slack', 'Outputs, worst hold slack'], hold)
    text += [''] + paragraph(f'Setup at the slow corner for each ``clk_dsp`` period ({files}):') + ['']
    text += table((20, 20, 20, 20, 20), setup_header, setup)
    if untimed:
        held = sorted(set(untimed))
        text += [''] + paragraph(f'{names(held)} {"has" if len(held) == 1 else "have"} no check in the ``func`` '
                                 f'mode, which holds {"it" if len(held) == 1 else "them"} at 0, and the clock ports '
                                 'are left out.')
    new = args.out + '.new'
    with open(new, 'w') as output:
        output.write('\n'.join(text) + '\n')
    os.replace(new, args.out)
    print(f'port_slack_table: wrote {args.out}, layout {run["layout"]}, commit {commit}, '
          f'{len(hold_rows)} hold rows and {" and ".join(str(len(rows)) for _, _, rows in setups)} setup rows')
    return 0


if __name__ == '__main__':
    sys.exit(main())
