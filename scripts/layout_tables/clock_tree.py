import argparse
import collections
import re
import statistics

from netlist import Netlist, fail, table, write

parser = argparse.ArgumentParser()
parser.add_argument("--insts", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--cells", required=True, help="tree cells written here for the timer")
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.insts, args.pins)
short = lambda master: master.replace("_ASAP7_75t_L", "")

# walk from each clock port; a clock gate passes the clock on from CLK to GCLK
tree = {}
for clock in ("core_clk", "fab_clk"):
    port_net = next((net for net, driver in netlist.drivers.items() if driver == ("PORT", clock)), None)
    if port_net is None:
        fail(f"no net on the port {clock}")
    cells = {}
    sinks = collections.defaultdict(list)
    stack = [(port_net, None, 0)]
    while stack:
        net, parent, level = stack.pop()
        for inst, pin in netlist.loads[net]:
            master = netlist.master(inst)
            gate = master.startswith("ICG")
            if gate and pin == "CLK" or re.match(r"^(BUF|INV|HB)", master):
                output = "GCLK" if gate else "Y"
                cells[inst] = dict(master=master, level=level + 1, parent=parent, input=pin, output=output)
                stack.append((netlist.outputs[inst][output], inst, level + 1))
            elif inst != "PORT":
                sinks[parent].append(inst)
    tree[clock] = (cells, sinks)


def gated(cells, cell):
    while cell is not None:
        if cells[cell]["master"].startswith("ICG"):
            return True
        cell = cells[cell]["parent"]
    return False


with open(args.cells, "w") as out:
    out.write("clock\tcell\tmaster\tlevel\tparent\tinput\toutput\tregisters\tsrams\tgated\n")
    for clock, (cells, sinks) in tree.items():
        for cell, entry in sorted(cells.items(), key=lambda kv: kv[1]["level"]):
            registers = sum(1 for inst in sinks[cell] if netlist.is_flop(inst))
            srams = sum(1 for inst in sinks[cell] if netlist.is_macro(inst))
            out.write(f"{clock}\t{cell}\t{entry['master']}\t{entry['level']}\t{entry['parent'] or ''}\t"
                      f"{entry['input']}\t{entry['output']}\t{registers}\t{srams}\t{int(gated(cells, cell))}\n")

figures = []
levels = []
for clock, (cells, sinks) in tree.items():
    masters = collections.Counter(entry["master"] for entry in cells.values())
    delay = sum(1 for cell in cells if cell.startswith("fab_delay"))
    buffers = sum(count for master, count in masters.items() if not master.startswith("ICG"))
    gates = [cell for cell, entry in cells.items() if entry["master"].startswith("ICG")]
    for master, count in sorted(masters.items()):
        if not master.startswith("ICG"):
            figures.append((f"{clock} {short(master)}", f"{count:,}"))
    figures.append((f"{clock} delay buffers (fab_delay)", f"{delay:,}"))
    figures.append((f"{clock} buffers", f"{buffers:,}"))
    figures.append((f"{clock} clock gates", f"{len(gates):,}"))
    sram_gates = [cell for cell in gates if any(netlist.is_macro(inst) for inst in sinks[cell])]
    figures.append((f"{clock} clock gates driving an SRAM", f"{len(sram_gates):,}"))
    direct = [sum(1 for inst in sinks[cell] if netlist.is_flop(inst)) for cell in gates]
    direct = [count for count in direct if count]
    figures.append((f"{clock} clock gates driving registers", f"{len(direct):,} ({sum(direct):,} registers)"))

    registers = [(inst, parent) for parent, group in sinks.items() for inst in group if netlist.is_flop(inst)]
    behind = sum(1 for inst, parent in registers if parent is not None and gated(cells, parent))
    figures.append((f"{clock} registers", f"{len(registers):,}, {behind:,} behind a gate"))
    depth = collections.Counter(cells[parent]["level"] if parent else 0 for inst, parent in registers)
    figures.append((f"{clock} registers by cells from the port",
                    ", ".join(f"{count:,} at {level}" for level, count in sorted(depth.items()))))

    # a leaf is a buffer that drives registers or SRAMs
    fanout = [sum(1 for inst in sinks[cell] if netlist.is_flop(inst) or netlist.is_macro(inst))
              for cell in cells if not cells[cell]["master"].startswith("ICG")]
    fanout = [count for count in fanout if count]
    if not fanout:
        fail(f"{clock} has no leaf buffer")
    figures.append((f"{clock} leaves, fanout", f"{len(fanout):,}, mean {statistics.mean(fanout):.1f}, median "
                    f"{statistics.median(fanout):g}, {min(fanout)} to {max(fanout)}, deviation "
                    f"{statistics.pstdev(fanout):.1f}, {fanout.count(max(fanout))} at {max(fanout)}"))

    by_level = collections.defaultdict(collections.Counter)
    for entry in cells.values():
        by_level[entry["level"]][short(entry["master"])] += 1
    for level, counts in sorted(by_level.items()):
        levels.append((clock, level, ", ".join(f"{master} {count}" for master, count in sorted(counts.items()))))

write(args.out, "clock_tree.py", [args.insts, args.pins], [
    table(["Figure", "Value"], figures, "Clock tree cells"),
    table(["Clock", "Level", "Cells"], levels, "Clock cells by level"),
])
