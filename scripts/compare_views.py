#!/usr/bin/env python3
# differences between two sets of timing views and abstracts

import argparse
import itertools
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views import evaluate, liberty_view, read_abstract  # noqa: E402


def fail(message):
    print(f'compare_views: FAIL, {message}')
    sys.exit(1)


def table_points(table):
    # every grid point of a table, by axis name
    axes = table['axes']
    for values in itertools.product(*[points for _, points in axes]):
        yield {name: value for (name, _), value in zip(axes, values)}


def compare_liberty(old_path, new_path, tolerance):
    old = liberty_view(old_path)
    new = liberty_view(new_path)
    if set(old['bits']) != set(new['bits']):
        fail(f'{new_path} has other pins than {old_path}')
    if set(old['arcs']) != set(new['arcs']):
        missing = sorted(set(old['arcs']) ^ set(new['arcs']))
        fail(f'{new_path} has other arcs than {old_path}, first {missing[0]}')
    worst = (0.0, None)
    over = 0
    for key, table in old['arcs'].items():
        largest = 0.0
        for point in table_points(table):
            largest = max(largest, abs(evaluate(new['arcs'][key], point) - evaluate(table, point)))
        if largest > worst[0]:
            worst = (largest, key)
        if largest > tolerance:
            over += 1
    loads = max((abs(new['loads'].get(pin, 0.0) - load) for pin, load in old['loads'].items()), default=0.0)
    return len(old['arcs']), over, worst, loads


def compare_abstract(old_path, new_path):
    old = read_abstract(old_path)
    new = read_abstract(new_path)
    differences = []
    if old['size'] != new['size']:
        differences.append(f'size {old["size"]} against {new["size"]}')
    for pin in sorted(set(old['pins']) | set(new['pins'])):
        if pin not in old['pins'] or pin not in new['pins']:
            differences.append(f'pin {pin} in one abstract only')
        elif sorted(old['pins'][pin]['shapes']) != sorted(new['pins'][pin]['shapes']):
            differences.append(f'pin {pin} has other shapes')
    for layer in sorted(set(old['obs']) | set(new['obs'])):
        if sorted(old['obs'].get(layer, [])) != sorted(new['obs'].get(layer, [])):
            differences.append(f'obstruction on {layer} differs')
    return len(old['pins']), differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='folder of the first views')
    parser.add_argument('--new', required=True, help='folder of the second views')
    parser.add_argument('--lef', default='spey_dpc.lef')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--tolerance', type=float, default=0.5, help='ps, or fF for loads')
    args = parser.parse_args()

    pins, differences = compare_abstract(os.path.join(args.old, args.lef), os.path.join(args.new, args.lef))
    for line in differences:
        print(f'compare_views: abstract: {line}')
    print(f'compare_views: abstract {args.lef}: {pins} pins, {len(differences)} differences '
          '(pin order aside)')
    for name in args.liberty:
        arcs, over, (largest, key), loads = compare_liberty(os.path.join(args.old, name), os.path.join(args.new, name),
                                                            args.tolerance)
        where = f', largest {largest:.2f} ps at {key[0]} from {key[1]} ({key[2]}, {key[3]})' if key else ''
        print(f'compare_views: {name}: {arcs} tables, {over} differ by more than {args.tolerance} ps{where}; '
              f'pin loads differ by at most {loads:.4f} fF')


if __name__ == '__main__':
    main()
