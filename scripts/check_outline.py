#!/usr/bin/env python3
import argparse
import collections
import re

from scan_shift import CheckError, read_def, read_lef, run

LOGIC_CLASSES = ('CORE', 'CORE TIEHIGH', 'CORE TIELOW')


def read_netlist(path):
    modules = collections.defaultdict(list)
    module = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == 'module':
            module = re.match(r'\\?[^\s(]+', words[1]).group(0)
            continue
        if words[0] == 'endmodule':
            module = None
            continue
        match = re.match(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(', line)
        if module and match and match.group(1) not in ('input', 'output', 'inout', 'wire', 'assign', 'reg'):
            modules[module].append(match.group(1))
    if not modules:
        raise CheckError('%s holds no module' % path)
    return modules


# every flop as its scan twin of the same drive, and module instances counted through the hierarchy
def synthesized_area(modules, top, cells, depth=0):
    if depth > 20:
        raise CheckError('the hierarchy of %s is too deep' % top)
    cell_area = 0.0
    macro_area = 0.0
    for master in modules[top]:
        if master in modules:
            cells_inside, macros_inside = synthesized_area(modules, master, cells, depth + 1)
            cell_area += cells_inside
            macro_area += macros_inside
            continue
        twin = re.sub(r'^DFFHQNx(\d)_', r'SDFHx\1_', master)
        cell = cells.get(twin)
        if cell is None:
            raise CheckError('no LEF view of %s in the synthesized netlist' % twin)
        area = cell['width'] * cell['height']
        if cell['class'].startswith('BLOCK'):
            macro_area += area
        else:
            cell_area += area
    return cell_area, macro_area


def check(args):
    cells = read_lef(args.lef)
    design = read_def(args.def_path)
    units = design['units']
    if not design['rows']:
        raise CheckError('%s has no rows' % args.def_path)

    die = [value / units for value in design['die']]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    low_x = min(row['x'] for row in design['rows']) / units
    low_y = min(row['y'] for row in design['rows']) / units
    high_x = max(row['x'] + row['count'] * row['step'] for row in design['rows']) / units
    high_y = max(row['y'] / units + cells[row['site']]['height'] for row in design['rows'])
    core_width = high_x - low_x
    core_height = high_y - low_y
    core_area = core_width * core_height
    aspect = core_width / core_height

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        raise CheckError('%s has no module %s' % (args.netlist, args.top))
    cell_area, macro_area = synthesized_area(modules, args.top, cells)
    starting = 100.0 * (cell_area + macro_area) / core_area

    placed_area = 0.0
    for component in design['components'].values():
        cell = cells.get(component['master'])
        if cell is None:
            raise CheckError('no LEF view of %s' % component['master'])
        if cell['class'] in LOGIC_CLASSES or cell['class'].startswith('BLOCK'):
            placed_area += cell['width'] * cell['height']
    now = 100.0 * placed_area / core_area

    lines = [
        'die %.3f x %.3f um, %.1f um2' % (die_width, die_height, die_width * die_height),
        'core %.3f x %.3f um at (%.3f, %.3f), %.1f um2, aspect %.3f' % (
            core_width, core_height, low_x, low_y, core_area, aspect),
        'synthesized cells with scan flops %.1f um2, macros %.1f um2, starting utilization %.2f%%' % (
            cell_area, macro_area, starting),
        'cells and macros in the layout %.1f um2, utilization %.2f%%' % (placed_area, now),
    ]
    with open(args.report, 'w') as handle:
        handle.write(''.join(line + '\n' for line in lines))
    for line in lines:
        print('check_outline: %s' % line)

    failures = []
    if abs(aspect - args.aspect) > args.aspect_tolerance * args.aspect:
        failures.append('core aspect %.3f is not within %.0f%% of %.1f' % (
            aspect, 100 * args.aspect_tolerance, args.aspect))
    if abs(starting - args.utilization) > args.utilization_tolerance:
        failures.append('starting utilization %.2f%% is not within %.1f points of %.1f%%' % (
            starting, args.utilization_tolerance, args.utilization))
    if low_x < die[0] or low_y < die[1] or high_x > die[2] or high_y > die[3]:
        failures.append('the core reaches outside the die')
    for failure in failures:
        print('check_outline: %s' % failure)
    if failures:
        if len(failures) > 1:
            raise CheckError('%d faults, the first: %s' % (len(failures), failures[0]))
        raise CheckError(failures[0])
    print('check_outline: PASS: core %.1f x %.1f um, aspect %.2f, starting utilization %.2f%%' % (
        core_width, core_height, aspect, starting))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--top', default='refx')
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--aspect', type=float, default=4.0)
    parser.add_argument('--aspect-tolerance', type=float, default=0.05)
    parser.add_argument('--utilization', type=float, default=46.0)
    parser.add_argument('--utilization-tolerance', type=float, default=0.5)
    args = parser.parse_args()
    run('check_outline', check, args)


if __name__ == '__main__':
    main()
