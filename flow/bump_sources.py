#!/usr/bin/env python3
import argparse
import math
import re

BUMP_PITCH = 50.0
PAD = 16.0
POINT_STEP = 3.6
STRAP_LAYER = 'M9'

COMMENT = '''\
# Supply enters at the chip's bumps: a 50 um grid for each net, VSS half a pitch east of VDD, with 16 um pads.
# Each pad feeds every M9 strap of its net that lies wholly under it, at points 3.6 um apart along the strap.
# flow/bump_sources.py writes this table from the power stage's DEF: run it again whenever the outline or the
# M9 straps move.
'''


def read_def(path):
    units = 1000.0
    rows = []
    straps = {}
    net = None
    in_special = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            elif line.startswith('ROW '):
                fields = line.split()
                rows.append((float(fields[3]), float(fields[4]), int(fields[7]), float(fields[11])))
            elif line.startswith('SPECIALNETS'):
                in_special = True
            elif line.startswith('END SPECIALNETS'):
                in_special = False
            elif in_special:
                match = re.match(r'\s*-\s+(\S+)', line)
                if match:
                    net = match.group(1)
                match = re.search(r'\b%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)'
                                  % STRAP_LAYER, line)
                if match and net:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == '*' else x2
                    if x1 == x2:
                        straps.setdefault(net, set()).add((float(x1) / units, float(width) / units))
    if not rows:
        raise SystemExit('bump_sources: no rows in %s' % path)
    heights = sorted({row[1] for row in rows})
    row_height = heights[1] - heights[0]
    core = (min(row[0] for row in rows) / units,
            heights[0] / units,
            max(row[0] + row[2] * row[3] for row in rows) / units,
            (heights[-1] + row_height) / units)
    return core, straps


def sources(core, straps, net, shift):
    low_x, low_y, high_x, high_y = core
    columns = max(1, round((high_x - low_x) / BUMP_PITCH))
    rows = max(1, round((high_y - low_y) / BUMP_PITCH))
    middle_x = (low_x + high_x) / 2 + shift
    middle_y = (low_y + high_y) / 2
    steps = int(math.floor(PAD / 2 / POINT_STEP))
    points = []
    for column in range(columns):
        center_x = middle_x + (column - (columns - 1) / 2) * BUMP_PITCH
        under = sorted(x for x, width in straps[net] if abs(x - center_x) + width / 2 <= PAD / 2)
        if not under:
            raise SystemExit('bump_sources: no %s strap of %s lies under the pad at x %.3f' % (STRAP_LAYER, net, center_x))
        for row in range(rows):
            center_y = middle_y + (row - (rows - 1) / 2) * BUMP_PITCH
            for x in under:
                for step in range(-steps, steps + 1):
                    y = center_y + step * POINT_STEP
                    if low_y <= y <= high_y:
                        points.append((x, y))
    return points


def table(core, straps):
    lines = [COMMENT.rstrip('\n'), '[power]']
    counts = []
    for net, shift in (('VDD', -BUMP_PITCH / 4), ('VSS', BUMP_PITCH / 4)):
        if net not in straps:
            raise SystemExit('bump_sources: no %s straps on %s' % (STRAP_LAYER, net))
        points = sources(core, straps, net, shift)
        counts.append(len(points))
        lines.append('sources.%s = [' % net)
        for index in range(0, len(points), 3):
            lines.append('    ' + ' '.join('["%s", %.3f, %.3f],' % (STRAP_LAYER, x, y)
                                           for x, y in points[index:index + 3]))
        lines.append(']')
    return '\n'.join(lines) + '\n', counts


def update(config, text):
    with open(config) as handle:
        lines = handle.read().split('\n')
    header = lines.index('[power]')
    start = header
    while start > 0 and lines[start - 1].startswith('#'):
        start -= 1
    end = header + 1
    while end < len(lines) and not lines[end].startswith('['):
        end += 1
    tail = lines[end:]
    if tail:
        text += '\n'
    with open(config, 'w') as handle:
        handle.write('\n'.join(lines[:start] + text.split('\n')[:-1] + tail) + ('' if tail else '\n'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--config', required=True)
    args = parser.parse_args()
    core, straps = read_def(args.def_path)
    text, counts = table(core, straps)
    update(args.config, text)
    print('bump_sources: core %.3f %.3f %.3f %.3f, %d VDD and %d VSS points' % (*core, *counts))


if __name__ == '__main__':
    main()
