#!/usr/bin/env python3
# manifest of the hand-off folder

import argparse
import hashlib
import os
import re
import subprocess
import sys

# a file of one mode and corner: views, hand-off constraints, port slacks
MODE_FILE = re.compile(r'^(?:spey_dpc|port_slack)_(\w+)_(slow|typical|fast)\.(lib|sdc|txt)$')
# a power report of the main mode at one clock
POWER_FILE = re.compile(r'^power_(?:(\d+)_)?(full|idle|partial)\.txt$')


def fail(message):
    print(f'handoff_manifest: FAIL, {message}')
    sys.exit(1)


def commit_of(root):
    # Optional locks stay off, so that reading the state never rewrites the index.
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS='0')
    try:
        head = subprocess.run(['git', '-C', root, 'rev-parse', 'HEAD'], capture_output=True, text=True,
                              check=True, env=environment).stdout.strip()
        status = subprocess.run(['git', '-C', root, 'status', '--porcelain'], capture_output=True, text=True,
                                check=True, env=environment).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f'no commit: {error}')
    return head + ('+dirty' if status.strip() else '')


def digest(path):
    sha = hashlib.sha256()
    with open(path, 'rb') as data:
        for block in iter(lambda: data.read(1 << 20), b''):
            sha.update(block)
    return sha.hexdigest()


def mode_of(name, modes):
    # Files of no mode serve every mode and clock.
    match = MODE_FILE.match(name)
    power = POWER_FILE.match(name)
    if power is not None:
        mode = f'{power.group(1)}_func' if power.group(1) else 'func'
    elif match is None:
        return 'all', 'all'
    else:
        mode = match.group(1)
    if mode not in modes:
        fail(f'{name} is of mode {mode}, which is not among {sorted(modes)}')
    return mode, modes[mode]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--dir', required=True, help='the hand-off folder')
    parser.add_argument('--run', required=True, help='name of the layout run the files come from')
    parser.add_argument('--source', nargs='+', required=True, metavar='FILE=ORIGIN',
                        help='each file of the folder and where it comes from')
    parser.add_argument('--modes', nargs='+', required=True, metavar='MODE=CLOCK',
                        help='each mode and the clocks that its constraints set')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    origins = dict(item.split('=', 1) for item in args.source)
    modes = dict(item.split('=', 1) for item in args.modes)
    present = sorted(name for name in os.listdir(args.dir)
                     if os.path.isfile(os.path.join(args.dir, name)) and name != os.path.basename(args.out))
    missing = sorted(set(origins) - set(present))
    unlisted = sorted(set(present) - set(origins))
    if missing or unlisted:
        fail(f'missing {missing}, not listed {unlisted}')

    commit = commit_of(os.path.dirname(os.path.abspath(__file__)))
    rows = ['# spey_dpc hand-off', f'# layout {args.run}', f'# commit {commit}',
            'file\tbytes\tsha256\tmode\tclock\tcommit\trun\tfrom']
    for name in present:
        path = os.path.join(args.dir, name)
        mode, clock = mode_of(name, modes)
        rows.append(f'{name}\t{os.path.getsize(path)}\t{digest(path)}\t{mode}\t{clock}\t{commit}\t{args.run}\t{origins[name]}')
        print(f'handoff_manifest: {name:32s} {os.path.getsize(path):>11d} bytes  {mode:10s}  {clock:30s}  {origins[name]}')
    with open(args.out, 'w') as output:
        output.write('\n'.join(rows) + '\n')
    print(f'handoff_manifest: {len(present)} files at commit {commit}, layout {args.run}, into {args.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
