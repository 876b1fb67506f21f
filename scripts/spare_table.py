#!/usr/bin/env python3
# spare groups of a placed or routed DEF, as a table for the integration notes

import re
import sys
from collections import defaultdict

if len(sys.argv) != 2:
    sys.exit('usage: spare_table.py DEF')
text = open(sys.argv[1]).read()
units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
groups = defaultdict(list)
for name, master, x, y in re.findall(r'- (spare_\d+_\w+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text):
    groups[name.split('_')[1]].append((name, master.replace('_ASAP7_75t_L', ''), int(x) / units, int(y) / units))
if len(groups) == 0:
    sys.exit(f'spare_table: FAIL, no spare cells in {sys.argv[1]}')

# one row per group: its box and its cells in order
print('.. list-table::')
print('   :header-rows: 1')
print('')
print('   * - Group')
print('     - Lowest cell origin (um)')
print('     - Highest cell origin (um)')
for group in sorted(groups):
    members = groups[group]
    xs = [m[2] for m in members]
    ys = [m[3] for m in members]
    print(f'   * - spare_{group}')
    print(f'     - {min(xs):.3f}, {min(ys):.3f}')
    print(f'     - {max(xs):.3f}, {max(ys):.3f}')
cells = sorted(groups)[0]
print('')
print('Cells of each group, by name: ' + ', '.join(f'{m[0].split("_", 2)[2]} {m[1]}' for m in sorted(groups[cells])))
