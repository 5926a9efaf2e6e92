#!/usr/bin/env python3
import argparse
import collections
import re

from scan_shift import CheckError, read_def, read_lef, run

LOGIC_CLASSES = ('CORE', 'CORE TIEHIGH', 'CORE TIELOW')


def check(args):
    cells = read_lef(args.lef)
    design = read_def(args.def_path)
    flavors = collections.Counter()
    for name, component in design['components'].items():
        cell = cells.get(component['master'])
        if cell is None:
            raise CheckError('no LEF view of %s (instance %s)' % (component['master'], name))
        if cell['class'] not in LOGIC_CLASSES:
            continue
        match = re.search(r'_ASAP7_75t_(\w+)$', component['master'])
        if not match:
            raise CheckError('%s is no ASAP7 cell of a known flavor' % component['master'])
        flavors[match.group(1)] += 1
    total = sum(flavors.values())
    if not total:
        raise CheckError('%s holds no logic cell' % args.def_path)
    share = 100.0 * flavors['SL'] / total
    print('check_vt: %s' % ', '.join('%s %d' % (flavor, count) for flavor, count in sorted(flavors.items())))
    if share > args.limit:
        raise CheckError('SLVT is %.1f%% of %d cells, over %.0f%%' % (share, total, args.limit))
    print('check_vt: PASS: SLVT is %.1f%% of %d cells, limit %.0f%%' % (share, total, args.limit))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--limit', type=float, default=35.0)
    args = parser.parse_args()
    run('check_vt', check, args)


if __name__ == '__main__':
    main()
