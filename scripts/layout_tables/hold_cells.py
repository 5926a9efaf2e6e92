import argparse
import collections
import re

from netlist import instances, is_fill, is_hold, table, write

parser = argparse.ArgumentParser()
parser.add_argument("--final", required=True)
parser.add_argument("--stages", nargs="+", required=True, help="STAGE=INSTANCE_TABLE, earliest first")
parser.add_argument("--out", required=True)
args = parser.parse_args()

final = instances(args.final)
stages = [pair.split("=", 1) for pair in args.stages]
present = {stage: instances(path) for stage, path in stages}

standard = {name: value for name, value in final.items() if not is_fill(value[0]) and not value[0].startswith("fakeram")}
cell_area = sum(area for master, area in standard.values())
holds = {name: value for name, value in standard.items() if is_hold(name)}
hold_area = sum(area for master, area in holds.values())

# every cell of an HB master, and the cells that the repair named hold<N>
by_master = collections.defaultdict(lambda: [0, 0.0, 0])
for name, (master, area) in standard.items():
    if master.startswith("HB") or is_hold(name):
        entry = by_master[master]
        entry[0] += master.startswith("HB")
        entry[1] += area if master.startswith("HB") else 0.0
        entry[2] += is_hold(name)
body = [(master.replace("_ASAP7_75t_L", ""), f"{cells:,}", f"{area:,.1f}", f"{named:,}")
        for master, (cells, area, named) in sorted(by_master.items())]
hb_cells = sum(entry[0] for entry in by_master.values())
hb_area = sum(entry[1] for entry in by_master.values())
body.append(("all HB cells", f"{hb_cells:,}", f"{hb_area:,.1f}", ""))
body.append(("cells named hold<N>", f"{len(holds):,}", f"{hold_area:,.1f}", f"{len(holds):,}"))
body.append(("standard cells", f"{len(standard):,}", f"{cell_area:,.1f}", ""))
body.append(("hold<N> share of cell area", "", f"{100 * hold_area / cell_area:.1f}%", ""))
masters = table(["Master", "HB cells", "HB area (um2)", "Named hold<N>"], body, "Hold cells by master")

# HB cells that carry other names
others = collections.Counter()
for name, (master, area) in standard.items():
    if master.startswith("HB") and not is_hold(name):
        others[(re.sub(r"\d+$", "", name), master.replace("_ASAP7_75t_L", ""))] += 1
body = [(f"``{prefix}``", master, f"{count:,}") for (prefix, master), count in sorted(others.items(), key=lambda kv: -kv[1])]
renamed = table(["Name", "Master", "Cells"], body, "HB cells with other names")

# each hold<N> cell of the final database by the first stage database that holds it
first = collections.Counter()
for name in holds:
    first[next((stage for stage, cells in present.items() if name in cells), "final only")] += 1
body = []
for stage, cells in present.items():
    named = sum(1 for name in cells if is_hold(name))
    body.append((stage, f"{named:,}", f"{first[stage]:,}"))
body.append(("final", f"{len(holds):,}", f"{first['final only']:,}"))
staged = table(["Database", "hold<N> cells held", "First held here, still in final"], body, "Hold cells by stage")

write(args.out, "hold_cells.py", [args.final] + [path for stage, path in stages], [masters, renamed, staged])
