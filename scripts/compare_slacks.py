#!/usr/bin/env python3
# flow against sign-off, worst setup path of each kind

import argparse
import re
import sys

CENSUS_LINE = re.compile(r'^\s*(-?\d+\.\d)  (.+?) +(\S+) <- (\S+)$')


def fail(message):
    print(f'compare_slacks: FAIL, {message}')
    sys.exit(1)


def read_census(path):
    # endpoint lines of the flow's census: slack, kind, endpoint and startpoint
    endpoints = {}
    in_list = False
    with open(path) as census:
        for line in census:
            line = line.rstrip('\n')
            if line.startswith('== endpoints'):
                in_list = True
                continue
            if not in_list:
                continue
            if line == '' or line.startswith('== '):
                break
            match = CENSUS_LINE.match(line)
            if match is None:
                fail(f'{path}: unparsed endpoint line: {line}')
            slack, kind, end, start = match.groups()
            # an end reached from several groups keeps its worst path
            if end not in endpoints or float(slack) < endpoints[end][1]:
                endpoints[end] = (kind.strip(), float(slack), start)
    if not endpoints:
        fail(f'{path}: no endpoint list')
    return endpoints


def read_signoff(path, check):
    # each endpoint's worst slack of one check in sign-off's timing facts, in ps
    slacks = {}
    with open(path) as facts:
        for line in facts:
            fields = line.rstrip('\n').split('\t')
            if fields[0] != 'slack' or fields[1] != check:
                continue
            if len(fields) < 6:
                fail(f'{path}: short slack line: {line.strip()}')
            end = fields[5]
            value = float(fields[4]) * 1000.0
            slacks[end] = min(value, slacks.get(end, value))
    if not slacks:
        fail(f'{path}: no {check} slacks')
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--census', required=True, help="the flow's census of the layout, with its endpoint list")
    parser.add_argument('--signoff', required=True, help="sign-off's timing facts (timing/func/SS/sta.tsv)")
    parser.add_argument('--limit', type=float, default=2.0, help='largest difference in ps')
    args = parser.parse_args()

    flow = read_census(args.census)
    signed = read_signoff(args.signoff, 'max')
    print(f'compare_slacks: {len(flow)} endpoints of the census, {len(signed)} setup endpoints of sign-off')

    kinds = {}
    for end, (kind, slack, start) in flow.items():
        if end not in signed:
            fail(f'{end} ({kind}) has no setup slack in sign-off')
        worst = kinds.setdefault(kind, {'flow': (slack, end), 'signoff': (signed[end], end), 'count': 0})
        worst['count'] += 1
        if slack < worst['flow'][0]:
            worst['flow'] = (slack, end)
        if signed[end] < worst['signoff'][0]:
            worst['signoff'] = (signed[end], end)

    failed = 0
    print(f'{"kind":28s} {"ends":>6s} {"flow":>8s} {"sign-off":>9s} {"diff":>6s}  worst endpoint (sign-off)')
    for kind in sorted(kinds):
        worst = kinds[kind]
        difference = worst['flow'][0] - worst['signoff'][0]
        verdict = 'ok' if abs(difference) <= args.limit else 'FAIL'
        failed += verdict == 'FAIL'
        print(f'{kind:28s} {worst["count"]:6d} {worst["flow"][0]:8.1f} {worst["signoff"][0]:9.1f} {difference:+6.1f}  '
              f'{worst["signoff"][1]} {verdict}')
    if failed:
        fail(f'{failed} kinds differ by more than {args.limit} ps')
    print(f'compare_slacks: PASS, every kind within {args.limit} ps')


if __name__ == '__main__':
    main()
