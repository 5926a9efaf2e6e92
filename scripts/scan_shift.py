#!/usr/bin/env python3
import argparse
import glob
import json
import os
import random
import re
import signal
import sys

PATTERN_BITS = 128
CHAINS = 8
TIME_LIMIT = 1800
BUFFERS = ('BUF', 'HB')
INVERTERS = ('INV', 'CKINV')


class CheckError(Exception):
    pass


def read_lef(paths):
    cells = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' or (words[0] == 'SITE' and len(words) == 2):
                name = words[1]
                cells[name] = {'width': 0.0, 'height': 0.0, 'class': '', 'pins': {}}
            elif name is None:
                continue
            elif words[0] == 'CLASS' and pin is None:
                cells[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif words[0] == 'SIZE':
                cells[name]['width'] = float(words[1])
                cells[name]['height'] = float(words[3])
            elif words[0] == 'PIN':
                pin = words[1]
            elif words[0] == 'DIRECTION' and pin is not None:
                cells[name]['pins'][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return cells


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(';'):
            yield ' '.join(text)
            text = []
    if text:
        raise CheckError('unterminated statement: %s' % ' '.join(text)[:120])


def read_def(path):
    design = {'components': {}, 'nets': {}, 'pins': {}, 'rows': [], 'blockages': [], 'die': None, 'units': None}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == 'END' and words[1:2] == [section]:
                    parse_section(design, section, body)
                    section = None
                    body = []
                elif body is not None:
                    body.append(line.strip())
                continue
            if words[0] in ('COMPONENTS', 'NETS', 'PINS', 'BLOCKAGES'):
                section = words[0]
            elif words[0] in ('SPECIALNETS', 'VIAS', 'REGIONS', 'GROUPS', 'NONDEFAULTRULES', 'PROPERTYDEFINITIONS',
                              'FILLS', 'SCANCHAINS', 'STYLES', 'SLOTS', 'PINPROPERTIES'):
                section = words[0]
                body = None
            elif words[0] == 'UNITS':
                design['units'] = int(words[3])
            elif words[0] == 'DIEAREA':
                numbers = [int(word) for word in words if re.fullmatch(r'-?\d+', word)]
                design['die'] = numbers
            elif words[0] == 'ROW':
                design['rows'].append({'site': words[2], 'x': int(words[3]), 'y': int(words[4]),
                                       'count': int(words[7]), 'step': int(words[11])})
            elif words[0] not in ('VERSION', 'DIVIDERCHAR', 'BUSBITCHARS', 'DESIGN', 'TECHNOLOGY', 'HISTORY',
                                  'TRACKS', 'GCELLGRID', 'END'):
                raise CheckError('unparsed line in %s: %s' % (path, line.strip()[:120]))
    if section:
        raise CheckError('%s ends inside its %s section' % (path, section))
    if design['units'] is None or design['die'] is None:
        raise CheckError('%s has no UNITS or DIEAREA line' % path)
    return design


def parse_section(design, section, body):
    if body is None:
        return
    for statement in statements(body):
        words = statement.split()
        if words[0] != '-':
            raise CheckError('unparsed %s line: %s' % (section, statement[:120]))
        name = words[1]
        if section == 'BLOCKAGES':
            if name == 'PLACEMENT' and '+ SOFT' not in statement and '+ PARTIAL' not in statement:
                for box in re.findall(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement):
                    design['blockages'].append(tuple(int(value) for value in box))
            continue
        if section == 'COMPONENTS':
            place = re.search(r'\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
            component = {'master': words[2], 'x': None, 'y': None, 'orient': None, 'status': 'UNPLACED'}
            if place:
                component.update(status=place.group(1), x=int(place.group(2)), y=int(place.group(3)),
                                 orient=place.group(4))
            design['components'][name] = component
        elif section == 'NETS':
            head = statement.split('+', 1)[0]
            pins = re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
            design['nets'][name] = pins
        elif section == 'PINS':
            net = re.search(r'\+ NET (\S+)', statement)
            direction = re.search(r'\+ DIRECTION (\S+)', statement)
            design['pins'][name] = {'net': net.group(1) if net else None,
                                    'direction': direction.group(1) if direction else None}


def def_name(name):
    return name.replace('\\', '')


class Netlist:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.pins_of = {}
        self.loads = {}
        self.driver = {}
        for net, pins in design['nets'].items():
            loads = []
            for inst, pin in pins:
                if inst == 'PIN':
                    port = design['pins'].get(pin)
                    if port is None:
                        raise CheckError('net %s names a missing port %s' % (net, pin))
                    if port['direction'] == 'INPUT':
                        self.driver[net] = ('PIN', pin)
                    else:
                        loads.append(('PIN', pin))
                    continue
                component = design['components'].get(inst)
                if component is None:
                    raise CheckError('net %s names a missing instance %s' % (net, inst))
                self.pins_of.setdefault(inst, {})[pin] = net
                direction = self.direction(component['master'], pin)
                if direction == 'OUTPUT':
                    self.driver[net] = (inst, pin)
                else:
                    loads.append((inst, pin))
            self.loads[net] = loads

    def master(self, inst):
        return self.design['components'][inst]['master']

    def direction(self, master, pin):
        cell = self.cells.get(master)
        if cell is None:
            raise CheckError('no LEF view of %s' % master)
        if pin not in cell['pins']:
            raise CheckError('%s has no pin %s' % (master, pin))
        return cell['pins'][pin]

    def output_net(self, inst):
        outputs = [net for pin, net in self.pins_of.get(inst, {}).items()
                   if self.direction(self.master(inst), pin) == 'OUTPUT']
        return outputs[0] if len(outputs) == 1 else None

    def is_flop(self, inst):
        return self.master(inst).startswith('SDFH')

    def port_net(self, port):
        entry = self.design['pins'].get(port)
        if entry is None or entry['net'] is None:
            raise CheckError('port %s is missing or unconnected' % port)
        return entry['net']

    # the next SI pin or scan_out port behind a net, through buffers and inverters
    def scan_successors(self, net):
        found = []
        frontier = [(net, 0, [])]
        seen = set()
        while frontier:
            net, inverted, through = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == 'PIN':
                    if pin.startswith('scan_out'):
                        found.append(('port', pin, inverted, through))
                    continue
                master = self.master(inst)
                if self.is_flop(inst):
                    if pin == 'SI':
                        found.append(('flop', inst, inverted, through))
                elif master.startswith(BUFFERS) or master.startswith(INVERTERS):
                    out = self.output_net(inst)
                    if out is not None:
                        flip = 1 if master.startswith(INVERTERS) else 0
                        frontier.append((out, inverted ^ flip, through + [inst]))
        return found

    def trace(self, chain):
        port = 'scan_in[%d]' % chain
        net = self.port_net(port)
        flops = []
        inverted = 0
        cells_between = 0
        place = port
        while True:
            found = self.scan_successors(net)
            if not found:
                raise CheckError('chain %d stops after %s, which feeds no SI pin and no scan_out' % (chain, place))
            if len(found) > 1:
                names = ', '.join(def_name(item[1]) for item in found[:4])
                raise CheckError('chain %d forks after %s into %s' % (chain, def_name(place), names))
            kind, name, flip, through = found[0]
            inverted ^= flip
            cells_between += len(through)
            if kind == 'port':
                if name != 'scan_out[%d]' % chain:
                    raise CheckError('chain %d ends on %s' % (chain, name))
                return {'chain': chain, 'flops': flops, 'length': len(flops),
                        'inverted': (inverted + len(flops)) % 2, 'buffers': cells_between}
            if name in flops:
                raise CheckError('chain %d loops back to %s' % (chain, def_name(name)))
            flops.append(name)
            net = self.pins_of.get(name, {}).get('QN')
            if net is None:
                raise CheckError('chain %d stops at %s, whose QN is open' % (chain, def_name(name)))
            place = name


def trace_design(def_path, lef_paths):
    cells = read_lef(lef_paths)
    design = read_def(def_path)
    netlist = Netlist(design, cells)
    chains = [netlist.trace(chain) for chain in range(CHAINS)]
    return netlist, chains


# Kit models are renamed to every flavor, and own models replace kit cells of the same name. Fill, decap and tap
# cells that the kit leaves without a model get an empty one.
def write_cell_models(kit_dir, own_models, cells, path):
    owned = set()
    for model in own_models:
        owned |= set(re.findall(r'^\s*module\s+(\w+)', open(model).read(), re.M))
    sources = sorted(glob.glob(os.path.join(kit_dir, 'asap7sc7p5t_*.v')))
    if not sources:
        raise CheckError('no cell models in %s' % kit_dir)
    sources.append(os.path.join(kit_dir, 'empty.v'))
    seen = set()
    parts = ['`timescale 1ns/10ps\n']
    for source in sources:
        text = open(source).read()
        for kind, name, body in re.findall(r'^\s*(primitive|module)\s+(\w+)(.*?)^\s*end\1', text, re.M | re.S):
            if kind == 'primitive':
                if name not in seen:
                    seen.add(name)
                    parts.append('primitive %s%sendprimitive\n' % (name, body))
                continue
            for flavor in ('L', 'SL', 'R'):
                cell = re.sub(r'_ASAP7_75t_R$', '_ASAP7_75t_' + flavor, name)
                if cell not in seen and cell not in owned:
                    seen.add(cell)
                    parts.append('module %s%sendmodule\n' % (cell, body))
    for cell, view in sorted(cells.items()):
        if view['class'] in ('CORE SPACER', 'CORE WELLTAP') and cell not in seen and cell not in owned:
            parts.append('module %s;\nendmodule\n' % cell)
    with open(path, 'w') as handle:
        handle.write(''.join(parts))


def prepare(args):
    netlist, chains = trace_design(args.def_path, args.lef)
    flops = [name for name, component in netlist.design['components'].items()
             if component['master'].startswith('SDFH')]
    plain = [name for name, component in netlist.design['components'].items()
             if component['master'].startswith(('DFF', 'SDFL', 'DHL', 'DLL'))]
    if plain:
        raise CheckError('%d flops or latches have no scan input (first %s)' % (len(plain), def_name(plain[0])))
    on_chains = sum(chain['length'] for chain in chains)
    for chain in chains:
        print('scan_shift: chain %d traced, %d flops, %d buffers, %s at scan_out' % (
            chain['chain'], chain['length'], chain['buffers'], 'inverted' if chain['inverted'] else 'true'))
    if on_chains != len(flops):
        missing = sorted(set(flops) - {name for chain in chains for name in chain['flops']})
        raise CheckError('%d of %d scan flops are on no chain (first %s)' % (
            len(flops) - on_chains, len(flops), def_name(missing[0]) if missing else '?'))

    os.makedirs(args.out, exist_ok=True)
    generator = random.Random(7)
    patterns = [format(generator.getrandbits(PATTERN_BITS), '0%db' % PATTERN_BITS) for _ in range(CHAINS)]
    with open(os.path.join(args.out, 'patterns.mem'), 'w') as handle:
        handle.write(''.join(pattern + '\n' for pattern in patterns))
    write_cell_models(args.kit_models, args.model, netlist.cells, os.path.join(args.out, 'cells.v'))
    cycles = max(chain['length'] for chain in chains) + PATTERN_BITS + 4
    files = [os.path.abspath(args.bench), os.path.abspath(os.path.join(args.out, 'cells.v'))]
    files += [os.path.abspath(model) for model in args.model]
    files.append(os.path.abspath(args.netlist))
    files += ['+patterns=%s' % os.path.abspath(os.path.join(args.out, 'patterns.mem')),
              '+cycles=%d' % cycles]
    with open(os.path.join(args.out, 'files.f'), 'w') as handle:
        handle.write('\n'.join(files) + '\n')
    expected = {'cycles': cycles, 'patterns': patterns,
                'chains': [{key: chain[key] for key in ('chain', 'length', 'inverted')} for chain in chains]}
    with open(os.path.join(args.out, 'expected.json'), 'w') as handle:
        json.dump(expected, handle, indent=1)
    print('scan_shift: %d scan flops, all on the %d chains; %d shift cycles' % (len(flops), CHAINS, cycles))


def judge(args):
    expected = json.load(open(os.path.join(args.out, 'expected.json')))
    samples = []
    ended = False
    for line in open(args.log):
        match = re.match(r'shift (\d+) ([01xzXZ]{8})$', line.strip())
        if match:
            if int(match.group(1)) != len(samples):
                raise CheckError('shift cycle %s out of order in %s' % (match.group(1), args.log))
            samples.append(match.group(2).lower())
        elif line.startswith('scan_shift: end of shift'):
            ended = True
    if not ended or len(samples) != expected['cycles']:
        raise CheckError('the simulation ended after %d of %d shift cycles' % (len(samples), expected['cycles']))

    failures = []
    for chain in expected['chains']:
        index = chain['chain']
        stream = ''.join(sample[CHAINS - 1 - index] for sample in samples)
        pattern = expected['patterns'][index]
        flipped = pattern.translate(str.maketrans('01', '10'))
        want = flipped if chain['inverted'] else pattern
        true_at = stream.find(pattern)
        flipped_at = stream.find(flipped)
        if true_at >= 0 and (flipped_at < 0 or true_at <= flipped_at):
            measured, inverted = true_at, 0
        elif flipped_at >= 0:
            measured, inverted = flipped_at, 1
        else:
            measured, inverted = None, None
        if measured is None:
            print('scan_shift: chain %d, %d flops traced, pattern not seen' % (index, chain['length']))
        else:
            print('scan_shift: chain %d, %d flops traced, pattern out after %d cycles, %s' % (
                index, chain['length'], measured, 'inverted' if inverted else 'true'))
        if measured is None:
            failures.append('chain %d: the pattern never came out at scan_out[%d]' % (index, index))
        elif measured != chain['length']:
            failures.append('chain %d: shift length %d, but %d flops were traced' % (index, measured, chain['length']))
        elif stream[measured:measured + PATTERN_BITS] != want:
            failures.append('chain %d: the pattern came out %s, expected %s' % (
                index, 'inverted' if inverted else 'true', 'inverted' if chain['inverted'] else 'true'))
    for failure in failures:
        print('scan_shift: %s' % failure)
    if failures:
        raise CheckError(failures[0] if len(failures) == 1 else '%d of %d chains failed' % (len(failures), CHAINS))
    total = sum(chain['length'] for chain in expected['chains'])
    print('scan_shift: PASS: %d chains, %d flops, every pattern out intact at its traced length' % (CHAINS, total))


# every way out but a pass ends in one FAIL line and exit 1
def run(name, function, args):
    def expired(signum, frame):
        raise CheckError('timed out after %d s' % TIME_LIMIT)
    signal.signal(signal.SIGALRM, expired)
    signal.alarm(TIME_LIMIT)
    try:
        function(args)
    except CheckError as error:
        print('%s: FAIL: %s' % (name, error))
        sys.exit(1)
    except Exception as error:
        print('%s: FAIL: cannot run: %s: %s' % (name, type(error).__name__, error))
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    first = commands.add_parser('prepare')
    first.add_argument('--def', dest='def_path', required=True)
    first.add_argument('--lef', nargs='+', required=True)
    first.add_argument('--netlist', required=True)
    first.add_argument('--bench', required=True)
    first.add_argument('--kit-models', required=True)
    first.add_argument('--model', nargs='*', default=[])
    first.add_argument('--out', required=True)
    second = commands.add_parser('judge')
    second.add_argument('--out', required=True)
    second.add_argument('--log', required=True)
    args = parser.parse_args()
    run('scan_shift', prepare if args.command == 'prepare' else judge, args)


if __name__ == '__main__':
    main()
