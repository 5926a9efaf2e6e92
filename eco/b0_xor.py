import sys

import pya

# GDS numbers of M1 to M9 and V1 to V9 in ASAP7; every other layer belongs to the base and must not change
metal_layers = {19, 20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


class Counter(pya.TileOutputReceiver):
    def __init__(self):
        self.pieces = 0
        self.area = 0

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.pieces += obj.count()
        self.area += obj.area()


def read(path):
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"xor: no top cell in {path}")
    return layout, top


base, base_top = read(a_gds)
changed, changed_top = read(b_gds)
if base.dbu != changed.dbu:
    sys.exit(f"xor: database units differ ({base.dbu} and {changed.dbu})")

layers = sorted({(info.layer, info.datatype) for layout in (base, changed) for info in layout.layer_infos()})
processor = pya.TilingProcessor()
processor.dbu = base.dbu
processor.tile_size(40.0, 40.0)
processor.threads = int(threads)
counters = {}
for index, (layer, datatype) in enumerate(layers):
    for name, layout, top in (("a", base, base_top), ("b", changed, changed_top)):
        found = layout.find_layer(layer, datatype)
        if found is None:
            found = layout.layer(layer, datatype)
        processor.input(f"{name}{index}", layout, top.cell_index(), found)
    counters[(layer, datatype)] = Counter()
    processor.output(f"o{index}", counters[(layer, datatype)])
    processor.queue(f"_output(o{index}, a{index} ^ b{index});")
processor.execute("layer xor")

failed = []
with open(report, "w") as out:
    out.write("layer\tdatatype\tclass\tpieces\tarea_um2\n")
    for (layer, datatype), counter in counters.items():
        kind = "metal" if layer in metal_layers else "base"
        area = counter.area * base.dbu * base.dbu
        out.write(f"{layer}\t{datatype}\t{kind}\t{counter.pieces}\t{area:.4f}\n")
        if kind == "base" and counter.pieces:
            failed.append(f"{layer}/{datatype}")
        print(f"xor: {layer}/{datatype} {kind} {counter.pieces} pieces {area:.4f} um2")

if failed:
    print(f"xor: FAIL: base layers differ: {' '.join(failed)}")
    sys.exit(1)
print(f"xor: base layers equal, {sum(1 for (layer, _), c in counters.items() if layer in metal_layers and c.pieces)} metal layers differ")
