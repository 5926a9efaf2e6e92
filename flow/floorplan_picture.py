#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy as np

WHITE = np.array([255, 255, 255], dtype=float)
INK = (25, 25, 25)
MACRO_FILL = (226, 231, 238)
MACRO_EDGE = (40, 48, 60)
STRAP = (70, 90, 200)
SCAN = (120, 120, 120)

# units in legend order, the last for every cell that no unit claims
UNITS = [
    ('core port 0', r'g_port\[0\]\.', (31, 119, 180)),
    ('core port 1', r'g_port\[1\]\.', (23, 190, 207)),
    ('core port 2', r'g_port\[2\]\.', (148, 103, 189)),
    ('core port 3', r'g_port\[3\]\.', (227, 119, 194)),
    ('crossbar and arbiters', r'u_xbar\.', (214, 39, 40)),
    ('bank logic', r'g_bank\[\d+\]\.', (255, 127, 14)),
    ('miss unit and AXI side', r'u_miss\.', (44, 160, 44)),
    ('scheduler, consumer table', r'u_(scheduler|consumers)\.', (140, 86, 75)),
    ('parser, slot table, status', r'u_(parser|slots|status)\.', (188, 189, 34)),
    ('progress gate', r'u_gate\.', (20, 20, 20)),
    ('buffers, clock tree, spares', None, (150, 150, 150)),
]
SUPPORT = len(UNITS) - 1

# Synthesized and remapped gates carry no instance path. They take the unit that most of their neighbours on
# a net have.
ANONYMOUS = re.compile(r'^(_\d+_|remap\d+)$')
FILL = re.compile(r'^(FILLER|DECAP|TAPCELL)')

# clock and scan pins and wide nets join cells of every unit
SKIP_PINS = {'CLK', 'SI', 'SE'}
FANOUT_LIMIT = 40

PIN_GROUPS = [
    (r'cp0_', 'cp0', UNITS[0][2]),
    (r'cp1_', 'cp1', UNITS[1][2]),
    (r'cp2_', 'cp2', UNITS[2][2]),
    (r'cp3_', 'cp3', UNITS[3][2]),
    (r'cfg_', 'cfg', UNITS[8][2]),
    (r'axi_', 'axi', UNITS[6][2]),
    (r'(core|fab)_(clk|rst_n)$', None, INK),
    (r'scan_', None, SCAN),
]


def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == 'MACRO':
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == 'SIZE':
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    component = re.compile(r'^\s+- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
    stripe = re.compile(r'(?:ROUTED|NEW) (M8|M9) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)')
    connection = re.compile(r'\( (\S+) (\S+) \)')
    design = {'components': [], 'pins': [], 'straps': [], 'nets': [], 'regions': []}
    section = None
    pin = None
    net = None
    with open(path) as stream:
        for line in stream:
            if section == 'NETS':
                if line.startswith('    - '):
                    net = [name.replace('\\', '') for name, port in connection.findall(line)
                           if port not in SKIP_PINS]
                    design['nets'].append(net)
                elif line.startswith('      ('):
                    net.extend(name.replace('\\', '') for name, port in connection.findall(line)
                               if port not in SKIP_PINS)
                elif line.startswith('END NETS'):
                    section = None
                continue
            if line.startswith('END '):
                section = None
                continue
            words = line.split()
            if not words:
                continue
            if words[0] in ('REGIONS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
                section = words[0]
            elif words[0] == 'UNITS':
                design['dbu'] = float(words[3])
            elif words[0] == 'DIEAREA':
                design['die'] = [int(words[i]) for i in (2, 3, 6, 7)]
            elif section == 'REGIONS' and words[0] == '-':
                design['regions'].append((words[1], [int(words[i]) for i in (3, 4, 7, 8)]))
            elif section == 'COMPONENTS':
                match = component.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    design['components'].append((name.replace('\\', ''), master, int(x), int(y), orient))
            elif section == 'PINS':
                if words[0] == '-':
                    pin = {'name': words[1]}
                    design['pins'].append(pin)
                elif words[0] == '+' and words[1] in ('PLACED', 'FIXED'):
                    pin['at'] = (int(words[3]), int(words[4]))
            elif section == 'SPECIALNETS':
                match = stripe.search(line)
                if match:
                    layer, width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == '*' else x2
                    y2 = y1 if y2 == '*' else y2
                    design['straps'].append((layer, int(width), int(x1), int(y1), int(x2), int(y2)))
    return design


def classify(design, sizes):
    patterns = [re.compile(pattern) for _, pattern, _ in UNITS[:SUPPORT]]
    cells = []
    macros = []
    missing = set()
    for name, master, x, y, orient in design['components']:
        if FILL.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        if orient in ('E', 'W', 'FE', 'FW'):
            width, height = height, width
        if master.startswith('fakeram'):
            bank = re.match(r'g_bank\[(\d+)\]', name)
            macros.append((name, bank.group(1) if bank else '?', x, y, width, height))
            continue
        unit = SUPPORT
        if ANONYMOUS.match(name):
            unit = -1
        else:
            for index, pattern in enumerate(patterns):
                if pattern.match(name):
                    unit = index
                    break
        cells.append((name, x, y, width, height, unit))
    if missing:
        sys.exit('floorplan_picture: no LEF size for %s' % ', '.join(sorted(missing)))
    return cells, macros


def attribute(cells, nets):
    index = {cell[0]: number for number, cell in enumerate(cells)}
    unit = np.array([cell[5] for cell in cells], dtype=int)
    sources = []
    targets = []
    for net in nets:
        if len(net) < 2 or len(net) > FANOUT_LIMIT:
            continue
        members = [index[name] for name in net if name in index]
        for target in members:
            if unit[target] != -1:
                continue
            for source in members:
                if source != target:
                    sources.append(source)
                    targets.append(target)
    sources = np.array(sources, dtype=int)
    targets = np.array(targets, dtype=int)

    # spread unit names out from the named cells, one net hop a round
    while True:
        known = (unit[sources] >= 0) & (unit[sources] != SUPPORT) & (unit[targets] == -1)
        if not known.any():
            break
        votes = np.zeros((len(cells), SUPPORT))
        np.add.at(votes, (targets[known], unit[sources[known]]), 1)
        reached = votes.sum(axis=1) > 0
        unit[reached] = votes[reached].argmax(axis=1)
    orphans = int((unit == -1).sum())
    unit[unit == -1] = SUPPORT
    return unit, orphans


class Canvas:
    def __init__(self, width, height):
        self.rgb = np.tile(WHITE, (height, width, 1))
        self.width = width
        self.height = height

    def blend(self, mask, colour, top=0, left=0):
        height, width = mask.shape
        rows = slice(max(top, 0), min(top + height, self.height))
        columns = slice(max(left, 0), min(left + width, self.width))
        part = mask[rows.start - top:rows.stop - top, columns.start - left:columns.stop - left, None]
        self.rgb[rows, columns] = self.rgb[rows, columns] * (1 - part) + np.array(colour, dtype=float) * part

    def box(self, left, top, right, bottom, colour, alpha=1.0):
        left, top = int(round(left)), int(round(top))
        right, bottom = max(int(round(right)), left + 1), max(int(round(bottom)), top + 1)
        self.blend(np.full((bottom - top, right - left), alpha), colour, top, left)

    def frame(self, left, top, right, bottom, colour, line=1):
        self.box(left, top, right, top + line, colour)
        self.box(left, bottom - line, right, bottom, colour)
        self.box(left, top, left + line, bottom, colour)
        self.box(right - line, top, right, bottom, colour)

    def dashes(self, left, top, right, bottom, colour, dash=4):
        for x in range(int(left), int(right), 2 * dash):
            self.box(x, top, min(x + dash, right), top + 1, colour)
            self.box(x, bottom - 1, min(x + dash, right), bottom, colour)
        for y in range(int(top), int(bottom), 2 * dash):
            self.box(left, y, left + 1, min(y + dash, bottom), colour)
            self.box(right - 1, y, right, min(y + dash, bottom), colour)

    def write_png(self, path):
        pixels = np.clip(np.rint(self.rgb), 0, 255).astype(np.uint8).reshape(self.height, self.width * 3)
        rows = np.hstack([np.zeros((self.height, 1), dtype=np.uint8), pixels])
        header = struct.pack('>IIBBBBB', self.width, self.height, 8, 2, 0, 0, 0)
        chunks = [(b'IHDR', header), (b'IDAT', zlib.compress(rows.tobytes(), 9)), (b'IEND', b'')]
        with open(path, 'wb') as stream:
            stream.write(b'\x89PNG\r\n\x1a\n')
            for kind, data in chunks:
                stream.write(struct.pack('>I', len(data)) + kind + data)
                stream.write(struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff))


class Lettering:
    def __init__(self):
        self.generator = db.TextGenerator.default_generator()

    def mask(self, text, height, vertical=False):
        region = self.generator.text(text, 0.001)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        box = region.bbox()
        step = int(round(800 / height))
        columns = box.width() // step + 3
        rows = box.height() // step + 3
        origin = db.Point(box.left - step, box.bottom - step)
        area = region.rasterize(origin, db.Vector(step, step), db.Vector(step, step), columns, rows)
        return np.clip(np.array(area)[::-1] / float(step * step), 0, 1)

    def write(self, canvas, text, x, y, height, colour=INK, anchor='left', vertical=False):
        mask = self.mask(text, height, vertical)
        rows, columns = mask.shape
        left = x - columns / 2 if anchor == 'center' else x
        canvas.blend(mask, colour, int(round(y - rows / 2)), int(round(left)))


def blur(stack, radius):
    span = 2 * radius + 1
    padded = np.pad(stack, ((0, 0), (radius, radius), (radius, radius)))
    height, width = stack.shape[1:]
    total = np.zeros_like(stack)
    for row in range(span):
        for column in range(span):
            total += padded[:, row:row + height, column:column + width]
    return total / span ** 2


class Plot:
    def __init__(self, design, width_px):
        self.dbu = design['dbu']
        self.left, self.bottom, self.right, self.top = (value / self.dbu for value in design['die'])
        self.margin = 44
        self.offset = 66
        self.scale = (width_px - 2 * self.margin) / (self.right - self.left)
        self.width = int(round((self.right - self.left) * self.scale))
        self.height = int(round((self.top - self.bottom) * self.scale))

    def x(self, x):
        return self.margin + (x - self.left) * self.scale

    def y(self, y):
        return self.offset + (self.top - y) * self.scale


def draw_placement(canvas, plot, cells, unit):
    dbu = plot.dbu
    x = np.array([cell[1] / dbu + cell[3] / 2 for cell in cells])
    y = np.array([cell[2] / dbu + cell[4] / 2 for cell in cells])
    area = np.array([cell[3] * cell[4] for cell in cells])
    columns = np.clip(((x - plot.left) * plot.scale).astype(int), 0, plot.width - 1)
    rows = np.clip(((plot.top - y) * plot.scale).astype(int), 0, plot.height - 1)
    pixels = plot.width * plot.height
    flat = unit * pixels + rows * plot.width + columns
    stack = np.bincount(flat, weights=area, minlength=len(UNITS) * pixels)
    stack = blur(stack.reshape(len(UNITS), plot.height, plot.width), 2)
    density = stack.sum(axis=0) * plot.scale ** 2

    # buffers count for less, so that a unit shows through the hold padding around it
    weight = np.ones(len(UNITS))
    weight[SUPPORT] = 0.5
    dominant = (stack * weight[:, None, None]).argmax(axis=0)
    level = np.digitize(density, [0.04, 0.2, 0.4, 0.6])
    strength = np.array([0.0, 0.3, 0.5, 0.7, 0.9])[level]
    palette = np.array([colour for _, _, colour in UNITS], dtype=float)
    colour = WHITE + (palette[dominant] - WHITE) * strength[..., None]
    canvas.rgb[plot.offset:plot.offset + plot.height, plot.margin:plot.margin + plot.width] = colour


def draw_straps(canvas, plot, straps):
    for layer, width, x1, y1, x2, y2 in straps:
        half = width / plot.dbu / 2
        left, right = min(x1, x2) / plot.dbu - half, max(x1, x2) / plot.dbu + half
        bottom, top = min(y1, y2) / plot.dbu - half, max(y1, y2) / plot.dbu + half
        canvas.box(plot.x(left), plot.y(top), plot.x(right), plot.y(bottom), STRAP, 0.10)


def draw_fences(canvas, plot, regions):
    for name, (x1, y1, x2, y2) in regions:
        left, right = plot.x(x1 / plot.dbu), plot.x(x2 / plot.dbu)
        canvas.dashes(left, plot.y(y2 / plot.dbu), right, plot.y(y1 / plot.dbu), INK)


def draw_macros(canvas, plot, lettering, macros):
    for name, bank, x, y, width, height in macros:
        left, bottom = x / plot.dbu, y / plot.dbu
        box = (plot.x(left), plot.y(bottom + height), plot.x(left + width), plot.y(bottom))
        canvas.box(*box, MACRO_FILL)
        canvas.frame(*box, MACRO_EDGE, 2)
        middle_x = (box[0] + box[2]) / 2
        middle_y = (box[1] + box[3]) / 2
        if 'tag' in name:
            lettering.write(canvas, 'TAG', middle_x, middle_y - 7, 10, MACRO_EDGE, 'center')
            lettering.write(canvas, bank, middle_x, middle_y + 7, 10, MACRO_EDGE, 'center')
        else:
            label = 'BANK %s DATA %s' % (bank, 'HIGH' if name.endswith('high') else 'LOW')
            lettering.write(canvas, label, middle_x, middle_y, 12, MACRO_EDGE, 'center', vertical=True)


def draw_regions(canvas, plot, lettering, macros):
    groups = []
    for name, bank, x, y, width, height in sorted(macros, key=lambda macro: macro[2]):
        left, right = x / plot.dbu, x / plot.dbu + width
        if groups and left - groups[-1][1] < 20:
            groups[-1][1] = max(groups[-1][1], right)
            groups[-1][2].add(bank)
        else:
            groups.append([left, right, {bank}])
    edges = [plot.left] + [edge for group in groups for edge in group[:2]] + [plot.right]
    names = []
    for number, group in enumerate(groups):
        banks = sorted(group[2])
        names.append('CENTER' if number else 'WEST END')
        names.append(('BANKS ' if len(banks) > 1 else 'BANK ') + ' AND '.join(banks))
    names.append('EAST END')
    for number, label in enumerate(names):
        left = plot.x(edges[number]) + 2
        right = plot.x(edges[number + 1]) - 2
        canvas.box(left, 24, right, 25, MACRO_EDGE)
        canvas.box(left, 24, left + 1, 30, MACRO_EDGE)
        canvas.box(right - 1, 24, right, 30, MACRO_EDGE)
        lettering.write(canvas, label, (left + right) / 2, 13, 10, MACRO_EDGE, 'center')


def draw_pins(canvas, plot, lettering, pins):
    north, south = plot.offset - 3, plot.offset + plot.height + 3
    west, east = plot.margin - 3, plot.margin + plot.width + 3
    groups = {}
    for pin in pins:
        if 'at' not in pin or pin['name'] in ('VDD', 'VSS'):
            continue
        label, colour = None, INK
        for pattern, group_label, group_colour in PIN_GROUPS:
            if re.match(pattern, pin['name']):
                label, colour = group_label, group_colour
                break
        x, y = pin['at'][0] / plot.dbu, pin['at'][1] / plot.dbu
        distances = {'south': y - plot.bottom, 'north': plot.top - y,
                     'west': x - plot.left, 'east': plot.right - x}
        side = min(distances, key=distances.get)
        length = 12 if colour == INK else 8
        px, py = plot.x(x), plot.y(y)
        if side == 'north':
            canvas.box(px, north - length, px + 1, north, colour)
        elif side == 'south':
            canvas.box(px, south, px + 1, south + length, colour)
        elif side == 'west':
            canvas.box(west - length, py, west, py + 1, colour)
        else:
            canvas.box(east, py, east + length, py + 1, colour)
        if label:
            groups.setdefault((label, side), []).append((px, py))

    for (label, side), places in groups.items():
        px = sum(place[0] for place in places) / len(places)
        py = sum(place[1] for place in places) / len(places)
        if side == 'north':
            lettering.write(canvas, label.upper(), px, north - 20, 12, INK, 'center')
        elif side == 'south':
            lettering.write(canvas, label.upper(), px, south + 19, 12, INK, 'center')
        elif side == 'west':
            lettering.write(canvas, label.upper(), west - 19, py, 12, INK, 'center', vertical=True)
        else:
            lettering.write(canvas, label.upper(), east + 19, py, 12, INK, 'center', vertical=True)


def draw_legend(canvas, plot, lettering, top):
    left = plot.margin
    column_width = plot.width / 4
    for number, (label, _, colour) in enumerate(UNITS):
        x = left + (number // 4) * column_width
        y = top + (number % 4) * 20
        canvas.box(x, y, x + 16, y + 12, colour, 0.8)
        lettering.write(canvas, label.upper(), x + 24, y + 6, 10)
    x = left + 2 * column_width
    canvas.box(x, top + 60, x + 16, top + 72, WHITE)
    canvas.dashes(x, top + 60, x + 16, top + 72, INK, 3)
    lettering.write(canvas, 'PLACEMENT REGION', x + 24, top + 66, 10)
    x = left + 3 * column_width
    canvas.box(x, top, x + 16, top + 12, MACRO_FILL)
    canvas.frame(x, top, x + 16, top + 12, MACRO_EDGE, 2)
    lettering.write(canvas, 'SRAM MACRO', x + 24, top + 6, 10)
    canvas.box(x, top + 20, x + 16, top + 32, STRAP, 0.25)
    lettering.write(canvas, 'M8 AND M9 SUPPLY STRAPS', x + 24, top + 26, 10)
    canvas.box(x + 7, top + 40, x + 9, top + 52, INK)
    lettering.write(canvas, 'CLOCK AND RESET PINS', x + 24, top + 46, 10)
    canvas.box(x + 7, top + 60, x + 9, top + 72, SCAN)
    lettering.write(canvas, 'SCAN PINS', x + 24, top + 66, 10)
    width, height = plot.right - plot.left, plot.top - plot.bottom
    caption = 'SIGNAL PINS TAKE THE COLOUR OF THEIR UNIT.  DIE %.1f X %.1f UM.' % (width, height)
    lettering.write(canvas, caption, left, top + 92, 10)


def draw(design, cells, unit, macros, out, width_px):
    plot = Plot(design, width_px)
    legend_top = plot.offset + plot.height + 40
    canvas = Canvas(width_px, legend_top + 104)
    lettering = Lettering()

    draw_placement(canvas, plot, cells, unit)
    draw_straps(canvas, plot, design['straps'])
    draw_fences(canvas, plot, design['regions'])
    draw_macros(canvas, plot, lettering, macros)
    right, bottom = plot.margin + plot.width, plot.offset + plot.height
    canvas.frame(plot.margin - 1, plot.offset - 1, right + 1, bottom + 1, INK)
    draw_regions(canvas, plot, lettering, macros)
    draw_pins(canvas, plot, lettering, design['pins'])
    draw_legend(canvas, plot, lettering, legend_top)

    canvas.write_png(out)
    return canvas.width, canvas.height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--width', type=int, default=1400)
    args = parser.parse_args()

    sizes = read_lef(args.lef)
    design = read_def(args.def_path)
    cells, macros = classify(design, sizes)
    unit, orphans = attribute(cells, design['nets'])
    width, height = draw(design, cells, unit, macros, args.out, args.width)

    counts = np.bincount(unit, minlength=len(UNITS))
    for (label, _, _), count in zip(UNITS, counts):
        print('floorplan_picture: %-36s %7d cells' % (label, count))
    print('floorplan_picture: %d macros, %d gates reached no named cell' % (len(macros), orphans))
    print('floorplan_picture: wrote %s, %d x %d px' % (args.out, width, height))


if __name__ == '__main__':
    main()
