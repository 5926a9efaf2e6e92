#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CLASSES = [
    'port inputs and outputs',
    'crossing FIFOs',
    'fill path',
    'tag to data',
    'return bus',
    'write bus',
    'grant and round-robin loop',
    'gate check and wake-up',
    'other',
]


def unit(name):
    if name is None:
        return ''
    return name


def classify(start, end, start_clock, end_clock, start_is_port, end_is_port):
    if start_is_port or end_is_port:
        return 'port inputs and outputs'
    if start_clock != end_clock or re.search(r'u_(request|beat)_fifo', start + end):
        return 'crossing FIFOs'
    if start.startswith('u_miss') or re.match(r'u_miss\.fill', end):
        return 'fill path'
    bank_start = re.match(r'g_bank\[(\d+)\]\.u_bank', start)
    bank_end = re.match(r'g_bank\[(\d+)\]\.u_bank', end)
    if bank_start and bank_end and bank_start.group(1) == bank_end.group(1):
        return 'tag to data'
    if bank_start:
        return 'return bus'
    if re.search(r'u_write_intake\.g_entry\[\d+\]\.line', start):
        return 'write bus'
    if 'u_arbiter' in end or 'u_arbiter' in start or end.startswith('g_bank'):
        return 'grant and round-robin loop'
    if re.search(r'u_gate|u_wait_queue', start + end):
        return 'gate check and wake-up'
    return 'other'


def instance(pin):
    return pin.rsplit('/', 1)[0] if '/' in pin else pin


def parse(path):
    text = open(path).read()
    blocks = re.split(r'\n(?=Startpoint: )', text)
    paths = []
    for block in blocks:
        if not block.startswith('Startpoint: '):
            continue
        start = re.search(r'^Startpoint: (\S+)\s*\n?\s*\((.*?)\)', block, re.M | re.S)
        end = re.search(r'^Endpoint: (\S+)\s*\n?\s*\((.*?)\)', block, re.M | re.S)
        slack = re.search(r'^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)', block, re.M)
        if not (start and end and slack):
            raise SystemExit('path_classes: FAIL: unparsed path in %s:\n%s' % (path, block[:400]))
        start_clock = re.search(r'clocked by (\S+)\)?', start.group(2).replace('\n', ' '))
        end_clock = re.search(r'clocked by (\S+)\)?', end.group(2).replace('\n', ' '))
        start_is_port = 'input port' in start.group(2)
        end_is_port = 'output port' in end.group(2)
        lines = block.split('\n')
        rows = []
        for line in lines:
            match = re.match(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)', line)
            if match:
                rows.append((float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
                continue
            match = re.match(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(in\)', line)
            if match:
                rows.append((float(match.group(1)), float(match.group(2)), match.group(4), 'port'))
        arrival_end = [i for i, line in enumerate(lines) if 'data arrival time' in line]
        if not arrival_end:
            raise SystemExit('path_classes: FAIL: no data arrival time in a path of %s' % path)
        # launch: rows up to the start register's clock pin, data after it
        start_name = start.group(1)
        launch_latency = 0.0
        data_rows = []
        capture_latency = 0.0
        # an input port's data starts after its external delay, which follows the reference clock's path
        seen_start = False
        arrival_index = arrival_end[0]
        for line_number, line in enumerate(lines):
            if start_is_port and not seen_start:
                seen_start = 'input external delay' in line
                continue
            match = re.match(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)', line) \
                or re.match(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\(in\)', line)
            if not match:
                continue
            delay, time, pin = float(match.group(1)), float(match.group(2)), match.group(4)
            master = match.group(5) if match.lastindex >= 5 else 'port'
            if line_number > arrival_index:
                continue
            if not seen_start:
                if instance(pin) == start_name:
                    launch_latency = time
                    seen_start = True
                continue
            data_rows.append((delay, time, pin, master))
        # capture: the end register's clock pin, less its edge, uncertainty and pessimism credit
        capture_pin = re.search(r'^\s*(?:-?[\d.]+\s+)?(-?[\d.]+)\s+[v^]\s+%s/\S+\s+\(' % re.escape(end.group(1)),
                                '\n'.join(lines[arrival_index + 1:]), re.M)
        edges = re.findall(r'^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)', block, re.M)
        if capture_pin and len(edges) >= 2:
            capture_latency = float(capture_pin.group(1)) - float(edges[1][1])
            for label in ('clock uncertainty', 'clock reconvergence pessimism'):
                found = re.search(r'^\s*(-?[\d.]+)\s+-?[\d.]+\s+%s' % label, '\n'.join(lines[arrival_index + 1:]), re.M)
                if found:
                    capture_latency -= float(found.group(1))
        cell = wire = 0.0
        slvt = cells = 0
        previous = None
        for delay, time, pin, master in data_rows:
            if previous is not None and instance(pin) == instance(previous):
                cell += delay
                cells += 1
                if master.endswith('_SL'):
                    slvt += 1
            else:
                wire += delay
            previous = pin
        paths.append({
            'slack': float(slack.group(1)),
            'start': start_name,
            'end': end.group(1),
            'class': classify(start_name, end.group(1), start_clock and start_clock.group(1),
                              end_clock and end_clock.group(1), start_is_port, end_is_port),
            'cell': cell,
            'wire': wire,
            'skew': capture_latency - launch_latency if not (start_is_port or end_is_port) else 0.0,
            'cells': cells,
            'slvt': slvt,
        })
    return paths


def parse_signoff(path):
    # sign-off's timing table: one row per endpoint, its slack in ns, the end pin and the start pin
    paths = []
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip('\n').split('\t')
            if fields[:3] != ['slack', 'max', 'setup']:
                continue
            if len(fields) < 7:
                raise SystemExit('path_classes: FAIL: unparsed row in %s: %s' % (path, line.strip()))
            end_pin, start_pin = fields[5], fields[6]
            start_is_port = '/' not in start_pin
            end_is_port = '/' not in end_pin
            start, end = instance(start_pin), instance(end_pin)
            paths.append({
                'slack': 1000.0 * float(fields[4]),
                'start': start,
                'end': end,
                'class': classify(start, end, None, None, start_is_port, end_is_port),
                'cell': 0.0, 'wire': 0.0, 'skew': 0.0, 'cells': 0, 'slvt': 0,
            })
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('--signoff', action='store_true', help="the report is sign-off's timing table")
    parser.add_argument('--bins', default='-100,-50,-25,0,25,50,100,150')
    parser.add_argument('--tsv')
    args = parser.parse_args()
    paths = parse_signoff(args.report) if args.signoff else parse(args.report)
    if not paths:
        raise SystemExit('path_classes: FAIL: no path in %s' % args.report)
    edges = [float(value) for value in args.bins.split(',')]
    by_class = defaultdict(list)
    for path in paths:
        by_class[path['class']].append(path)
    header = ['class', 'endpoints', 'worst'] + ['<%g' % edge for edge in edges] \
        + ['cell', 'wire', 'skew', 'cells', 'slvt', 'worst start', 'worst end']
    print('\t'.join(header))
    for name in CLASSES:
        group = by_class.get(name, [])
        if not group:
            print('\t'.join([name, '0'] + ['-'] * (len(header) - 2)))
            continue
        worst = min(group, key=lambda path: path['slack'])
        counts = [sum(1 for path in group if path['slack'] < edge) for edge in edges]
        print('\t'.join([name, str(len(group)), '%.1f' % worst['slack']] + [str(count) for count in counts]
                        + ['%.1f' % worst['cell'], '%.1f' % worst['wire'], '%.1f' % worst['skew'],
                           str(worst['cells']), str(worst['slvt']), worst['start'], worst['end']]))
    if args.tsv:
        with open(args.tsv, 'w') as stream:
            stream.write('slack\tclass\tcell\twire\tskew\tcells\tslvt\tstart\tend\n')
            for path in sorted(paths, key=lambda path: path['slack']):
                stream.write('%.2f\t%s\t%.2f\t%.2f\t%.2f\t%d\t%d\t%s\t%s\n' % (
                    path['slack'], path['class'], path['cell'], path['wire'], path['skew'], path['cells'],
                    path['slvt'], path['start'], path['end']))


if __name__ == '__main__':
    sys.exit(main())
