#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--design', required=True)
    parser.add_argument('--depth', type=int, required=True)
    parser.add_argument('--models', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    design = json.load(open(args.design))
    os.makedirs(args.out, exist_ok=True)

    # the top's copy with the queue depth as its default, since the bench may not override a parameter
    files = []
    changed = 0
    for path in design['files']:
        if os.path.basename(path) == '%s.v' % design['top']:
            text = open(path).read()
            text, changed = re.subn(r'parameter WAIT_DEPTH = \d+', 'parameter WAIT_DEPTH = %d' % args.depth, text)
            path = os.path.join(args.out, os.path.basename(path))
            open(path, 'w').write(text)
        files.append(path)
    if changed != 1:
        sys.exit('bench_depth: FAIL: no single WAIT_DEPTH default in the top of %s' % args.design)

    with open(os.path.join(args.out, 'files.f'), 'w') as handle:
        handle.write('\n'.join(design['bench']['files'] + files + args.models) + '\n')

    rows = [row for row in design['bench']['plusargs'] if '+test=workload' in row.split()]
    if len(rows) != 1:
        sys.exit('bench_depth: FAIL: %d workload runs in %s' % (len(rows), args.design))
    print('%s +wait_depth=%d' % (rows[0], args.depth))


if __name__ == '__main__':
    main()
