import argparse
import collections
import re

from netlist import Netlist, fail, is_hold, table, write

parser = argparse.ArgumentParser()
parser.add_argument("--insts", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.insts, args.pins)


def end_kind(inst, pin):
    if inst == "PORT":
        return "output port"
    master = netlist.master(inst)
    if netlist.is_flop(inst):
        return f"flop {pin}"
    if master == "fakeram_256x128":
        return "data SRAM " + re.sub(r"\[.*", "", pin)
    if master == "fakeram7_128x64":
        return "tag SRAM " + re.sub(r"\[.*", "", pin)
    if master.startswith("ICG"):
        return f"clock gate {pin}"
    return "logic"


# a port, a flop or an SRAM straight through buffers, or logic
def source_kind(net):
    while True:
        inst, pin = netlist.drivers[net]
        if inst == "PORT":
            return "port " + re.sub(r"\[.*", "", pin)
        if netlist.is_flop(inst):
            return "flop"
        if netlist.is_macro(inst):
            return "SRAM"
        if not re.match(r"^(BUF|INV|HB)", netlist.master(inst)):
            return "logic"
        net = netlist.inputs[inst]["A"]


# A chain starts at a hold<N> cell whose input is driven by anything else and follows every load.
cells = [name for name in netlist.masters if is_hold(name)]
heads = [name for name in cells if not is_hold(netlist.drivers[netlist.inputs[name]["A"]][0])]
end_pins = collections.Counter()
chain_ends = collections.defaultdict(lambda: [0, 0])
lengths = collections.Counter()
sources = collections.Counter()
for head in heads:
    members = 0
    ends = []
    stack = [head]
    while stack:
        cell = stack.pop()
        members += 1
        for inst, pin in netlist.loads[netlist.outputs[cell]["Y"]]:
            if is_hold(inst):
                stack.append(inst)
            else:
                ends.append(end_kind(inst, pin))
    kinds = sorted(set(ends)) or ["no load"]
    label = " and ".join(kinds)
    chain_ends[label][0] += 1
    chain_ends[label][1] += members
    lengths[min(members, 4)] += 1
    end_pins.update(ends)
    sources[(label, source_kind(netlist.inputs[head]["A"]))] += 1
if sum(chain_ends[label][1] for label in chain_ends) != len(cells):
    fail("the hold chains do not cover every hold<N> cell")

body = [(kind, f"{count:,}") for kind, count in end_pins.most_common()]
body.append(("total", f"{sum(end_pins.values()):,}"))
pins = table(["End pin", "Pins"], body, f"End pins of {len(heads):,} chains of {len(cells):,} hold<N> cells")
body = [(label, f"{chains:,}", f"{members:,}") for label, (chains, members) in
        sorted(chain_ends.items(), key=lambda kv: -kv[1][0])]
ends = table(["Chain ends on", "Chains", "Cells"], body, "Chains by end")
body = [("4 or more" if length == 4 else length, f"{count:,}") for length, count in sorted(lengths.items())]
spread = table(["Cells in the chain", "Chains"], body, "Chain length")
body = [(label, source, f"{count:,}") for (label, source), count in
        sorted(sources.items(), key=lambda kv: (kv[0][0], -kv[1]))]
fed = table(["Chain ends on", "Fed from", "Chains"], body, "Chain sources")
write(args.out, "hold_chains.py", [args.insts, args.pins], [pins, ends, spread, fed])
