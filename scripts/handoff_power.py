#!/usr/bin/env python3
# power figures, limits and reports of the three power runs

import argparse
import csv
import json
import os
import re
import sys
import tomllib

RUNS = (
    ('workload', 'full', 'full load', 'the sustained workload, input valid on every beat'),
    ('idle', 'idle', 'idle', 'stream stopped, configuration held, clocks running'),
    ('quarter', 'partial', 'partial load', 'input valid one beat in four'),
)
LIMITS = {'idle': 0.15, 'quarter': 0.40}
GROUPS = (('clock', 'Clock', 'clock network'), ('register', 'Sequential', 'registers'),
          ('combinational', 'Combinational', 'combinational cells'))
ESTIMATE = ('Every figure is an estimate: standard cells from the kit\'s typical Liberty with activity from '
            'a zero-delay simulation over abstract SRAM models (fakeram7_256x256), and each SRAM at a fixed '
            'charge.')


def fail(message):
    print(f'handoff_power: FAIL, {message}')
    sys.exit(1)


def read_log(path):
    # verdict and power window of the full run
    if not os.path.exists(path):
        fail(f'no simulation log {path}')
    text = open(path, errors='replace').read()
    verdicts = re.findall(r'^BENCH (PASS|FAIL)', text, re.M)
    if not verdicts or 'FAIL' in verdicts:
        fail(f'{path}: the run did not pass')
    figures = dict(re.findall(r'^FIGURE (power_(?:from|to)_ns) (\S+)', text, re.M))
    if len(figures) != 2:
        fail(f'{path}: no power window in the log')
    return float(figures['power_from_ns']), float(figures['power_to_ns'])


def read_trace_log(path):
    # window that the traced run dumped
    if not os.path.exists(path):
        fail(f'no trace log {path}')
    text = open(path, errors='replace').read()
    start = re.search(r'^power_trace: tracing from (\S+) ns', text, re.M)
    end = re.search(r'^power_trace: traced until (\S+) ns', text, re.M)
    if start is None or end is None:
        fail(f'{path}: the traced run did not reach the end of its window')
    return float(start.group(1)), float(end.group(1))


def trace_span(path):
    # first time stamp after the header, last one from the end of the file
    if not os.path.exists(path):
        fail(f'no activity file {path}')
    scale = first = None
    with open(path, 'rb') as vcd:
        for line in vcd:
            if line.startswith(b'$timescale'):
                scale = re.match(rb'\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end', line)
            elif line.startswith(b'#'):
                first = int(line[1:])
                break
        vcd.seek(max(0, os.path.getsize(path) - (1 << 20)))
        last = re.findall(rb'^#(\d+)', vcd.read(), re.M)
    if scale is None or first is None or not last:
        fail(f'{path}: no time scale or time stamps')
    unit = {b's': 1e9, b'ms': 1e6, b'us': 1e3, b'ns': 1.0, b'ps': 1e-3, b'fs': 1e-6}[scale.group(2)]
    step = int(scale.group(1)) * unit
    return first * step, int(last[-1]) * step


def read_annotation(path):
    if not os.path.exists(path):
        fail(f'no annotation report {path}')
    counts = dict((name, int(count)) for name, count in
                  re.findall(r'^(\w+)\s+(\d+)\s*$', open(path).read(), re.M))
    if 'vcd' not in counts or 'unannotated' not in counts:
        fail(f'{path}: unparsed annotation summary')
    return 100.0 * counts['vcd'] / max(1, counts['vcd'] + counts['unannotated'])


def unit_of(name, group):
    # Cells the layout added carry no unit, so they go by their group or the stem of their name.
    if '.' in name:
        return name.split('.', 1)[0]
    if group == 'clock':
        return 'top level, clock tree'
    stem = re.match(r'[A-Za-z]+', name)
    return f'top level, {stem.group(0)}*' if stem else 'top level, synthesis'


def read_instances(path):
    if not os.path.exists(path):
        fail(f'no instance power {path}')
    units = {}
    groups = {}
    macros = []
    liberty = {'internal': 0.0, 'switching': 0.0, 'leakage': 0.0, 'total': 0.0}
    count = 0
    with open(path) as table:
        for row in csv.DictReader(table, delimiter='\t'):
            try:
                power = {key: float(row[f'{key}_w']) * 1e3 for key in liberty}
            except (KeyError, TypeError, ValueError):
                fail(f'{path}: unread row {row}')
            group = row['group']
            groups[group] = groups.get(group, 0.0) + power['total']
            if group == 'macro':
                macros.append(row['master'])
                for key in liberty:
                    liberty[key] += power[key]
                continue
            if group not in ('clock', 'register', 'combinational'):
                fail(f'{path}: unknown group {group}')
            unit = units.setdefault(unit_of(row['instance'], group),
                                    {'cells': 0, 'clock': 0.0, 'register': 0.0, 'combinational': 0.0})
            unit['cells'] += 1
            unit[group] += power['total']
            count += 1
    if not count:
        fail(f'{path}: no instances')
    return units, groups, macros, liberty


def read_groups(path):
    if not os.path.exists(path):
        fail(f'no power report {path}')
    try:
        data = json.load(open(path))
        return {name: data[name]['total'] * 1e3 for name in ('Sequential', 'Combinational', 'Clock', 'Macro', 'Total')}
    except (ValueError, KeyError, TypeError):
        fail(f'{path}: unexpected power groups')


def read_run(run, stem, coverage_limit, macro_mw):
    # the run's traces against its window, then its power
    window = read_log(stem + '.log')
    traced = read_trace_log(stem + '.trace.log')
    span = trace_span(stem + '.vcd')
    for label, times in (('traced', traced), ('dumped', span)):
        if abs(times[0] - window[0]) > 1.0 or abs(times[1] - window[1]) > 1.0:
            fail(f'{run}: {label} {times[0]:.1f} to {times[1]:.1f} ns, the run printed {window[0]:.1f} to {window[1]:.1f} ns')
    coverage = read_annotation(stem + '.annotation.txt')
    if coverage < coverage_limit:
        fail(f'{run}: activity on {coverage:.1f}% of pins, below {coverage_limit:g}%')
    units, groups, macros, liberty = read_instances(stem + '.instances.tsv')
    reported = read_groups(stem + '.power.json')

    # The power report rounds to three digits, so the instances agree with it to 1%.
    for group, key, _ in GROUPS + (('macro', 'Macro', 'macros'),):
        if abs(groups.get(group, 0.0) - reported[key]) > 0.01 * max(reported[key], 1e-3):
            fail(f'{run}: {group} sums to {groups.get(group, 0.0):.3f} mW over instances, {stem}.power.json gives {reported[key]:.3f}')
    missing = sorted(set(macros) - set(macro_mw))
    if missing:
        fail(f'no macro_mw for {missing} in the sign-off configuration')
    return {'window': window, 'coverage': coverage, 'units': units, 'groups': groups,
            'cells': sum(groups.get(group, 0.0) for group, _, _ in GROUPS), 'macros': len(macros),
            'charge': sum(macro_mw[master] for master in macros), 'liberty': liberty, 'vcd': stem + '.vcd'}


def report(entry, run, name, title, what, full, args):
    total = entry['cells'] + entry['charge']
    each = entry['charge'] / max(entry['macros'], 1)
    liberty = entry['liberty']
    parasitics = (f'{args.spef}, extracted from {args.design}' if args.spef
                  else f'none, {args.design} is the synthesized netlist before routing')
    lines = [f'Power of spey_dpc at {title} (estimate)', '', ESTIMATE, '',
             f'Run          +test={run} ({what}), {args.layout}, commit {args.commit}',
             'Corner       typical (TT, 0.7 V, 25 C), the kit\'s *_TT_* Liberty and fakeram7_256x256.lib',
             f'Parasitics   {parasitics}',
             f'Constraints  {args.sdc}, func mode, clk_dsp 709 ps, clk_fab 2.0 ns',
             f'Window       {entry["window"][0]:.1f} to {entry["window"][1]:.1f} ns '
             f'({entry["window"][1] - entry["window"][0]:.1f} ns), power_from_ns and power_to_ns of the run',
             f'Activity     {entry["vcd"]}, the simulator\'s zero-delay trace of {args.netlist} over the window, '
             f'{entry["coverage"]:.1f}% of pins annotated', '',
             f'{"Group":42s} {"mW":>9s} {"share":>7s}']
    for group, _, label in GROUPS:
        value = entry['groups'].get(group, 0.0)
        lines.append(f'{label:42s} {value:9.3f} {100 * value / total:6.1f}%')
    lines.append(f'{"standard cells":42s} {entry["cells"]:9.3f} {100 * entry["cells"] / total:6.1f}%')
    label = f'SRAMs, {entry["macros"]} x {each:.1f} mW'
    lines.append(f'{label:42s} {entry["charge"]:9.3f} {100 * entry["charge"] / total:6.1f}%')
    lines.append(f'{"block estimate":42s} {total:9.3f} {100.0:6.1f}%')

    # which figure is the estimate, and the sign-off way of counting
    lines += ['', f'The block estimate is the standard cells with each SRAM at {each:.1f} mW, the requirements\' '
              f'estimate for one access per cycle ({args.config}, [power] macro_mw). The charge is the same in '
              f'every run, so it bounds the SRAMs of a run with fewer accesses.', '',
              f'The Liberty view of the abstract SRAM gives {liberty["total"]:.3f} mW for the {entry["macros"]} '
              f'(internal {liberty["internal"]:.3f}, switching {liberty["switching"]:.3f}, leakage '
              f'{liberty["leakage"]:.3f} mW), and it is left out. Its internal power is a fixed energy on every '
              f'clock edge, whether the SRAM is accessed or not, so it stands for the same accesses as the charge. '
              f'Sign-off\'s power check adds both and so counts each SRAM twice. Counted that way, this run would '
              f'read {total + liberty["total"]:.3f} mW.'
              + (' Sign-off\'s own figure also differs in its standard cells, because it extracts its own '
                 'parasitics and counts its own activity.' if run == 'workload' else ''), '',
              'Standard cells by unit (top-level instance name), in mW:', '',
              f'{"unit":46s} {"cells":>7s} {"clock":>8s} {"registers":>9s} {"comb.":>8s} {"total":>8s} {"share":>6s}']
    for unit, values in sorted(entry['units'].items(), key=lambda item: -sum(
            item[1][group] for group, _, _ in GROUPS)):
        unit_total = sum(values[group] for group, _, _ in GROUPS)
        lines.append(f'{unit:46s} {values["cells"]:7d} {values["clock"]:8.3f} {values["register"]:9.3f} '
                     f'{values["combinational"]:8.3f} {unit_total:8.3f} {100 * unit_total / entry["cells"]:5.1f}%')
    if run in LIMITS:
        full_total = full['cells'] + full['charge']
        verdict = 'within' if entry['ratio'] <= LIMITS[run] else 'over'
        lines += ['', f'Standard-cell power is {100 * entry["ratio"]:.1f}% of full load ({entry["cells"]:.3f} against '
                  f'{full["cells"]:.3f} mW), {verdict} the specification\'s {100 * LIMITS[run]:.0f}%. The block '
                  f'estimate is {100 * total / full_total:.1f}% of full load\'s, with the same charge for the SRAMs.']
    path = os.path.join(args.out, f'power_{name}.txt')
    with open(path, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    print(f'handoff_power: {title}: cells {entry["cells"]:.3f} mW (clock {entry["groups"].get("clock", 0.0):.3f}, '
          f'registers {entry["groups"].get("register", 0.0):.3f}, combinational '
          f'{entry["groups"].get("combinational", 0.0):.3f}), SRAMs {entry["charge"]:.1f} mW, estimate {total:.3f} mW, '
          f'into {path}')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('runs', nargs=3, metavar='RUN=STEM',
                        help='workload, idle and quarter, each with STEM.log, .trace.log and .vcd of its simulation '
                        'and STEM.annotation.txt, .power.json and .instances.tsv of its power')
    parser.add_argument('--design', required=True, help='the routed database or netlist that the power tool read')
    parser.add_argument('--spef', default='', help='the parasitics that the power tool read, none before routing')
    parser.add_argument('--netlist', required=True, help='the netlist that the runs simulated')
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--config', default='signoff/spey_dpc.toml')
    parser.add_argument('--layout', required=True, help='name of the layout run, or of the netlist before routing')
    parser.add_argument('--commit', required=True)
    parser.add_argument('--coverage', type=float, default=95.0, help='smallest share of annotated pins in percent')
    parser.add_argument('--out', required=True, help='folder for power_full.txt, power_idle.txt, power_partial.txt '
                        'and summary.txt')
    args = parser.parse_args()

    stems = {}
    for item in args.runs:
        run, _, stem = item.partition('=')
        if run not in LIMITS and run != 'workload' or not stem or run in stems:
            fail(f'unread run {item}, give workload=STEM idle=STEM quarter=STEM')
        stems[run] = stem
    try:
        macro_mw = tomllib.load(open(args.config, 'rb'))['power']['macro_mw']
    except (OSError, KeyError, tomllib.TOMLDecodeError):
        fail(f'{args.config}: no [power] macro_mw')

    # figures of each run
    results = {}
    for run, _, _, _ in RUNS:
        results[run] = read_run(run, stems[run], args.coverage, macro_mw)
        print(f'handoff_power: {run} from {stems[run]}.*')
    full = results['workload']
    for entry in results.values():
        entry['ratio'] = entry['cells'] / full['cells']

    # reports
    os.makedirs(args.out, exist_ok=True)
    for run, name, title, what in RUNS:
        report(results[run], run, name, title, what, full, args)

    # ratios against their limits
    parasitics = args.spef or 'no wire parasitics'
    lines = [f'Standard-cell power of spey_dpc against full load, {args.design} with {parasitics} (estimates)', '',
             f'{"run":13s} {"window ns":>19s} {"annotated":>9s} {"cells mW":>9s} {"SRAMs mW":>9s} '
             f'{"estimate mW":>11s} {"ratio":>6s} {"limit":>6s}']
    failures = []
    for run, name, title, _ in RUNS:
        entry = results[run]
        limit = LIMITS.get(run)
        if limit is not None and entry['ratio'] > limit:
            failures.append(f'{title} at {100 * entry["ratio"]:.1f}% of full load, over the {100 * limit:.0f}% limit')
        lines.append(f'{title:13s} {entry["window"][0]:9.1f}-{entry["window"][1]:9.1f} {entry["coverage"]:8.1f}% '
                     f'{entry["cells"]:9.3f} {entry["charge"]:9.3f} {entry["cells"] + entry["charge"]:11.3f} '
                     f'{100 * entry["ratio"]:5.1f}% {"" if limit is None else f"{100 * limit:4.0f}%":>6s}')
    lines.append('')
    lines += [f'handoff_power: FAIL, {failure}' for failure in failures]
    lines.append('handoff_power: FAIL' if failures else
                 'handoff_power: PASS, idle and partial-load standard-cell power within their limits (estimates)')
    path = os.path.join(args.out, 'summary.txt')
    with open(path, 'w') as output:
        output.write('\n'.join(lines) + '\n')
    if failures:
        print('\n'.join(lines))
        return 1
    print(f'handoff_power: PASS, figures in {path}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
