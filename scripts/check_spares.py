#!/usr/bin/env python3
import argparse
import collections
import re

import numpy

from scan_shift import BUFFERS, CHAINS, INVERTERS, CheckError, Netlist, def_name, read_def, read_lef, run

LOGIC_CLASSES = ('CORE', 'CORE TIEHIGH', 'CORE TIELOW')
SPARE = re.compile(r'^spare_g(\d+)_(.+)$')
KINDS = (
    ('scan flop', ('SDFH',)),
    ('nand', ('NAND',)),
    ('nor', ('NOR',)),
    ('inverter', ('INV',)),
    ('and-or-invert', ('AOI', 'OAI')),
)


# the port behind a pin, through buffers, inverters and clock gates
def source_port(netlist, net):
    for _ in range(200):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == 'PIN':
            return pin
        master = netlist.master(inst)
        pins = netlist.pins_of.get(inst, {})
        if master.startswith('ICG'):
            net = pins.get('CLK')
        elif master.startswith(BUFFERS) or master.startswith(INVERTERS):
            net = pins.get('A')
        else:
            return None
        if net is None:
            return None
    return None


def check(args):
    cells = read_lef(args.lef)
    design = read_def(args.def_path)
    netlist = Netlist(design, cells)
    units = design['units']
    failures = []

    # areas
    cell_area = 0.0
    spare_area = 0.0
    groups = collections.defaultdict(list)
    for name, component in design['components'].items():
        cell = cells.get(component['master'])
        if cell is None:
            raise CheckError('no LEF view of %s' % component['master'])
        if cell['class'] not in LOGIC_CLASSES:
            continue
        area = cell['width'] * cell['height']
        cell_area += area
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append(name)
            if match.group(2) != 'tie':
                spare_area += area
    if not groups:
        raise CheckError('%s holds no spare group (no spare_g<N>_ instance)' % args.def_path)
    share = 100.0 * spare_area / cell_area
    print('check_spares: %d groups, %.1f um2 of spares in %.1f um2 of cells, %.2f%%' % (
        len(groups), spare_area, cell_area, share))
    if share < args.area_share:
        failures.append('spares are %.2f%% of the cell area, under %.1f%%' % (share, args.area_share))

    # mix of each group
    for group, names in sorted(groups.items()):
        masters = [design['components'][name]['master'] for name in names]
        for kind, prefixes in KINDS:
            if not any(master.startswith(prefixes) for master in masters):
                failures.append('group %d has no %s' % (group, kind))
    mix = collections.Counter(re.sub(r'_ASAP7_75t_\w+$', '', design['components'][name]['master'])
                              for names in groups.values() for name in names)
    print('check_spares: mix %s' % ', '.join('%s %d' % item for item in sorted(mix.items())))

    # spare flops clocked, enabled and on a chain
    on_chain = set()
    for chain in range(CHAINS):
        on_chain.update(netlist.trace(chain)['flops'])
    spare_flops = [name for names in groups.values() for name in names
                   if design['components'][name]['master'].startswith('SDFH')]
    for name in spare_flops:
        pins = netlist.pins_of.get(name, {})
        clock = source_port(netlist, pins['CLK']) if 'CLK' in pins else None
        if clock not in ('core_clk', 'fab_clk'):
            failures.append('spare flop %s has no clock (CLK from %s)' % (def_name(name), clock))
        enable = source_port(netlist, pins['SE']) if 'SE' in pins else None
        if enable != 'scan_en':
            failures.append('spare flop %s has SE from %s, not scan_en' % (def_name(name), enable))
        if name not in on_chain:
            failures.append('spare flop %s is on no scan chain' % def_name(name))
    print('check_spares: %d spare flops, %d on chains' % (len(spare_flops), len(on_chain & set(spare_flops))))

    # distance from every site to the nearest group, each group taken as the box around its cells
    boxes = []
    for names in groups.values():
        low_x = low_y = float('inf')
        high_x = high_y = float('-inf')
        for name in names:
            component = design['components'][name]
            if component['x'] is None:
                raise CheckError('spare cell %s is not placed' % def_name(name))
            cell = cells[component['master']]
            x = component['x'] / units
            y = component['y'] / units
            low_x = min(low_x, x)
            low_y = min(low_y, y)
            high_x = max(high_x, x + cell['width'])
            high_y = max(high_y, y + cell['height'])
        boxes.append((low_x, low_y, high_x, high_y))
    boxes = numpy.array(boxes)
    extent = boxes[:, 2:] - boxes[:, :2]
    print('check_spares: the widest group spans %.1f um, the tallest %.1f um' % tuple(extent.max(axis=0)))
    if not design['rows']:
        raise CheckError('%s has no rows' % args.def_path)
    blockages = [tuple(value / units for value in box) for box in design['blockages']]
    worst = (0.0, None, None)
    sites = 0
    far = 0
    for row in design['rows']:
        step = row['step'] / units
        x = row['x'] / units + step * (numpy.arange(row['count']) + 0.5)
        if row['site'] not in cells:
            raise CheckError('no LEF view of site %s' % row['site'])
        y = row['y'] / units + cells[row['site']]['height'] / 2
        free = numpy.ones(len(x), dtype=bool)
        for low_x, low_y, high_x, high_y in blockages:
            if low_y <= y <= high_y:
                free &= (x < low_x) | (x > high_x)
        x = x[free]
        if not len(x):
            continue
        column = x[:, None]
        dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - column, column - boxes[None, :, 2]), 0.0)
        dy = numpy.maximum(numpy.maximum(boxes[:, 1] - y, y - boxes[:, 3]), 0.0)[None, :]
        distance = numpy.sqrt(dx * dx + dy * dy).min(axis=1)
        index = int(distance.argmax())
        if distance[index] > worst[0]:
            worst = (float(distance[index]), float(x[index]), y)
        sites += len(x)
        far += int((distance > args.reach).sum())
    distance, x, y = worst
    print('check_spares: %d free sites, farthest at (%.1f, %.1f) um is %.1f um from a group' % (sites, x, y, distance))
    if distance > args.reach:
        failures.append('%d sites lie over %.0f um from a group, the farthest %.1f um at (%.1f, %.1f) um' % (
            far, args.reach, distance, x, y))

    for failure in failures:
        print('check_spares: %s' % failure)
    if failures:
        if len(failures) > 1:
            raise CheckError('%d faults, the first: %s' % (len(failures), failures[0]))
        raise CheckError(failures[0])
    print('check_spares: PASS: %d groups, %.2f%% of the cell area, farthest site %.1f um' % (
        len(groups), share, distance))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--area-share', type=float, default=1.5)
    parser.add_argument('--reach', type=float, default=30.0)
    args = parser.parse_args()
    run('check_spares', check, args)


if __name__ == '__main__':
    main()
