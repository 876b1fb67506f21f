#!/usr/bin/env python3
# signals of one scope from a VCD

import argparse
import os
import sys


def fail(message):
    print(f'vcd_scope: FAIL, {message}')
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument('vcd')
parser.add_argument('out')
parser.add_argument('--scope', required=True, help='scope path, as tb/dut')
args = parser.parse_args()
wanted = args.scope.split('/')

# keep the variables declared in the scope itself, not in the scopes below it
path = []
kept = set()
header = []
names = 0
try:
    source = open(args.vcd)
except OSError as error:
    fail(f'cannot read {args.vcd}: {error}')
with source, open(args.out + '.new', 'w') as out:
    for line in source:
        words = line.split()
        if not words:
            continue
        if words[0] == '$scope':
            path.append(words[2])
            if path == wanted:
                header.append(line)
            elif path[:len(wanted)] != wanted and len(path) < len(wanted) and wanted[:len(path)] == path:
                header.append(line)
            continue
        if words[0] == '$upscope':
            if path and (path == wanted or (len(path) < len(wanted) and wanted[:len(path)] == path)):
                header.append(line)
            path.pop()
            continue
        if words[0] == '$var':
            if path == wanted:
                kept.add(words[3])
                header.append(line)
                names += 1
            continue
        if words[0] == '$enddefinitions':
            if not names:
                fail(f'no signals in scope {args.scope}')
            out.writelines(header)
            out.write(line)
            break
        if words[0] in ('$date', '$version', '$timescale', '$comment'):
            block = [line]
            while '$end' not in line:
                line = next(source)
                block.append(line)
            header.extend(block)
            continue
    else:
        fail(f'{args.vcd} has no $enddefinitions')

    # value changes of the kept codes, with every time stamp
    changes = 0
    for line in source:
        if not line.strip():
            continue
        first = line[0]
        if first == '#' or line.startswith('$'):
            out.write(line)
        elif first in '01xzXZ':
            if line[1:].strip() in kept:
                out.write(line)
                changes += 1
        elif first in 'bBrR':
            if line.split()[1] in kept:
                out.write(line)
                changes += 1
        else:
            fail(f'unparsed line: {line.strip()[:60]}')


os.replace(args.out + '.new', args.out)
print(f'vcd_scope: {names} signals of {args.scope}, {changes} changes, into {args.out}')
