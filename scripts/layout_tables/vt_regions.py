import argparse
import collections
import re

from netlist import fail, instances, is_fill, table, write

parser = argparse.ArgumentParser()
parser.add_argument("--insts", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

cells = instances(args.insts)

# regions west to east, bounded by the two macro groups
rows = {}
with open(args.insts) as stream:
    header = stream.readline().rstrip("\n").split("\t")
    for line in stream:
        fields = dict(zip(header, line.rstrip("\n").split("\t")))
        rows[fields["instance"].replace("\\", "")] = float(fields["x_um"])
macros = sorted((rows[name], name) for name, (master, area) in cells.items() if master.startswith("fakeram"))
if len(macros) != 12:
    fail(f"{len(macros)} SRAM macros found, 12 expected")
west_start, west_end = macros[0][0], macros[5][0] + 16.72
east_start, east_end = macros[6][0], macros[11][0] + 16.72
regions = [("west end", -1e9, west_start), ("west macro group", west_start, west_end),
           ("center", west_end, east_start), ("east macro group", east_start, east_end),
           ("east end", east_end, 1e9)]

counts = collections.defaultdict(collections.Counter)
for name, (master, area) in cells.items():
    if master.startswith("fakeram") or is_fill(master):
        continue
    flavor = re.search(r"_ASAP7_75t_(\w+)$", master)
    if not flavor:
        fail(f"{master} is no ASAP7 cell of a known flavor")
    x = rows[name]
    region = next(label for label, low, high in regions if low <= x < high)
    counts[region][flavor.group(1)] += 1
    counts["block"][flavor.group(1)] += 1

body = []
for label in [region[0] for region in regions] + ["block"]:
    total = sum(counts[label].values())
    slvt = counts[label]["SL"]
    body.append([label, f"{total:,}", f"{slvt:,}", f"{100.0 * slvt / total:.1f}%" if total else "-"])
write(args.out, "vt_regions.py", [args.insts],
      [table(["Region", "Logic cells", "SLVT", "Share"], body)])
