#!/usr/bin/env python3
# design description of the patched copy, with paths from the project's root

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('copy', help='folder of the patched copy')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    prefix = args.copy.rstrip('/') + '/'
    with open(prefix + 'design.json') as handle:
        design = json.load(handle)
    design['files'] = [prefix + path for path in design['files']]
    design['inc'] = [prefix + path for path in design['inc']]
    bench = design['bench']
    bench['files'] = [prefix + path for path in bench['files']]
    bench['inc'] = [prefix + path for path in bench['inc']]
    bench['data'] = [prefix + path for path in bench['data']]
    # The bench reads its vectors from the copy, since the patch may change them.
    bench['plusargs'] = [f'{run} +cases={prefix}tests/cases/' for run in bench['plusargs']]
    design['spec'] = prefix + design['spec']
    design['model'] = prefix + design['model']
    with open(args.out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')
    print(f'eco_design: wrote {args.out} for {prefix}')


if __name__ == '__main__':
    main()
