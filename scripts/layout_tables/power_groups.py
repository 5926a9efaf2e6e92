import argparse
import collections
import json
import re
import tomllib

from netlist import Netlist, clean, fail, is_fill, is_hold, rows, table, write

parser = argparse.ArgumentParser()
parser.add_argument("--insts", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--power", required=True, help="instance table of the sign-off power check")
parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
parser.add_argument("--limits", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.insts, args.pins)
cells = {row["cell"]: row for row in rows(args.cells)}
with open(args.limits, "rb") as stream:
    stated = tomllib.load(stream).get("power", {}).get("macro_mw", {})
with open(args.report) as stream:
    signoff_mw = json.load(stream)["figures"].get("power_mw")
if signoff_mw is None:
    fail(f"no power_mw in {args.report}")

UNITS = (("bank arbiters", r"u_xbar\.g_bank\[\d\]\.u_arbiter\."),
         ("wait queues", r"g_port\[\d\]\.u_port\.u_wait_queue\."),
         ("block walkers", r"g_port\[\d\]\.u_port\.u_block_walker\."),
         ("return paths", r"g_port\[\d\]\.u_port\.u_return_path\."),
         ("write intakes", r"g_port\[\d\]\.u_port\.u_write_intake\."),
         ("bank copies of the tables", r"g_bank\[\d\]\.u_bank\.(prot_live|prot_row|slot_gen)\["),
         ("banks", r"g_bank\[\d\]\.u_bank\."),
         ("fill beat buffers", r"u_miss\.g_beat0\["),
         ("crossing FIFOs", r"u_miss\.u_(beat|request)_fifo\."),
         ("miss unit, other", r"u_miss\."),
         ("slot table", r"u_slots\."),
         ("consumer table", r"u_consumers\."))


def group_of(name, master):
    if master.startswith("fakeram"):
        return "SRAM macros, Liberty"
    if name.startswith("spare_"):
        return "spares"
    if name in cells:
        return "clock gates" if master.startswith("ICG") else "clock buffers"
    if master.startswith("SDFH"):
        return "flip-flops"
    if is_hold(name) or name.startswith("sync_hold_"):
        return "hold cells"
    if re.match(r"^(rebuffer|load_slew)\d+$", name):
        return "repair buffers"
    if re.match(r"^(input|output)\d+$", name) or name.startswith("scan_out_buffer"):
        return "port buffers"
    if is_fill(master):
        return "fill and taps"
    return "other logic"


def unit_of(name):
    return next((label for label, pattern in UNITS if re.match(pattern, name)), "others")


groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
macros = []
stated_mw = 0.0
for row in rows(args.power):
    name, master = clean(row["instance"]), row["cell"]
    parts = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
    group = group_of(name, master)
    entry = groups[group]
    entry[0] += 1
    for index, value in enumerate(parts):
        entry[index + 1] += value
    if master.startswith("fakeram"):
        if master not in stated:
            fail(f"{args.limits} states no power for {master}")
        stated_mw += stated[master]
        macros.append((name, master, *(f"{value:.2f}" for value in parts), f"{stated[master]:.1f}"))
    if group == "flip-flops":
        unit = units[unit_of(name)]
        clock_cell = netlist.drivers[netlist.inputs[name]["CLK"]][0]
        unit[0] += 1
        unit[1] += cells.get(clock_cell, {}).get("gated") == "1"
        unit[2] += parts[0]
        unit[3] += sum(parts)
if not groups:
    fail(f"no instances in {args.power}")

body = [(group, f"{count:,}", f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.2f}",
         f"{internal + switching + leakage:.2f}")
        for group, (count, internal, switching, leakage) in sorted(groups.items(), key=lambda kv: -sum(kv[1][1:]))]
table_mw = sum(sum(entry[1:]) for entry in groups.values())
body.append(("SRAM macros, stated figures", len(macros), "", "", "", f"{stated_mw:.2f}"))
body.append(("total", "", *(f"{sum(entry[index] for entry in groups.values()):.2f}" for index in (1, 2, 3)),
             f"{table_mw + stated_mw:.2f}"))
body.append(("total of the sign-off run", "", "", "", "", f"{signoff_mw:.2f}"))
summary = table(["Group (mW)", "Cells", "Internal", "Switching", "Leakage", "Total"], body, "Power by group at TT")
flops = [(unit, f"{count:,}", f"{gated:,}", f"{internal:.2f}", f"{total:.2f}")
         for unit, (count, gated, internal, total) in sorted(units.items(), key=lambda kv: -kv[1][3])]
flops.append(("total", *(f"{sum(entry[index] for entry in units.values()):,}" for index in (0, 1)),
              *(f"{sum(entry[index] for entry in units.values()):.2f}" for index in (2, 3))))
write(args.out, "power_groups.py", [args.power, args.report, args.limits, args.insts, args.pins, args.cells], [
    summary,
    table(["SRAM", "Master", "Internal", "Switching", "Leakage", "Stated"], sorted(macros), "SRAM macros (mW)"),
    table(["Unit", "Flops", "Behind a gate", "Internal (mW)", "Total (mW)"], flops, "Flip-flops by unit"),
])
