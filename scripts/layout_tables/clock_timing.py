import argparse
import collections
import statistics

from netlist import Netlist, fail, rows, table, write

parser = argparse.ArgumentParser()
parser.add_argument("--insts", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--cells", required=True)
parser.add_argument("--arrivals", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

netlist = Netlist(args.insts, args.pins)
cells = {row["cell"]: row for row in rows(args.cells)}
arrival = {}
slew = {}
for row in rows(args.arrivals):
    key = (row["pin"].replace("\\", ""), row["corner"], row["clock"])
    arrival[key] = (float(row["early_ps"]) + float(row["late_ps"])) / 2
    slew[key] = float(row["slew_ps"])
corners = ("SS", "TT", "FF")


def at(pin, corner, clock):
    if (pin, corner, clock) not in arrival:
        fail(f"no {clock} arrival at {pin}, {corner}, in {args.arrivals}")
    return arrival[(pin, corner, clock)]


def clock_cell(inst):
    cell = netlist.drivers[netlist.inputs[inst]["CLK"]][0]
    return cell if cell in cells else None


summary = []
paths = []
for clock in ("core_clk", "fab_clk"):
    registers = [inst for inst in netlist.masters if netlist.is_flop(inst) and clock_cell(inst)
                 and cells[clock_cell(inst)]["clock"] == clock]
    for corner in corners:
        times = [at(f"{inst}/CLK", corner, clock) for inst in registers]
        worst = max(registers, key=lambda inst: slew[(f"{inst}/CLK", corner, clock)])
        slews = [slew[(f"{inst}/CLK", corner, clock)] for inst in registers]
        summary.append((clock, corner, "flop clock pins", f"{len(registers):,}",
                        f"{statistics.mean(times):.1f} ({min(times):.1f} to {max(times):.1f})",
                        f"{statistics.mean(slews):.1f}, {max(slews):.1f} at {worst}"))
        srams = [inst for inst in netlist.masters if netlist.is_macro(inst) and (f"{inst}/clk", corner, clock) in arrival]
        if srams:
            times = [at(f"{inst}/clk", corner, clock) for inst in srams]
            slews = [slew[(f"{inst}/clk", corner, clock)] for inst in srams]
            summary.append((clock, corner, "SRAM clock pins", len(srams),
                            f"{statistics.mean(times):.1f} ({min(times):.1f} to {max(times):.1f})",
                            f"{statistics.mean(slews):.1f}, {max(slews):.1f}"))

    # wire and cell delay over every flop, from the port to the clock pin
    for corner in ("SS", "FF"):
        wire = cell_delay = 0.0
        for inst in registers:
            down = at(f"{inst}/CLK", corner, clock)
            cell = clock_cell(inst)
            while cell:
                entry = cells[cell]
                at_out = at(f"{cell}/{entry['output']}", corner, clock)
                at_in = at(f"{cell}/{entry['input']}", corner, clock)
                wire += down - at_out
                cell_delay += at_out - at_in
                down = at_in
                cell = entry["parent"]
            wire += down - at(clock, corner, clock)
        summary.append((clock, corner, "wire share of the insertion delay", "",
                        f"{100 * wire / (wire + cell_delay):.0f}%", ""))

    # the ungated flop nearest the mean arrival at SS, followed from the port
    mean = statistics.mean(at(f"{inst}/CLK", "SS", clock) for inst in registers)
    ungated = [inst for inst in registers if cells[clock_cell(inst)]["gated"] == "0"]
    if not ungated:
        fail(f"{clock} has no ungated flop")
    typical = min(ungated, key=lambda inst: (abs(at(f"{inst}/CLK", "SS", clock) - mean), inst))
    chain = []
    cell = clock_cell(typical)
    while cell:
        chain.append(cell)
        cell = cells[cell]["parent"]
    previous = {corner: at(clock, corner, clock) for corner in ("SS", "FF")}
    for cell in reversed(chain):
        entry = cells[cell]
        line = [clock, cell, entry["master"].replace("_ASAP7_75t_L", "")]
        for corner in ("SS", "FF"):
            at_in = at(f"{cell}/{entry['input']}", corner, clock)
            at_out = at(f"{cell}/{entry['output']}", corner, clock)
            line.append(f"{at_in - previous[corner]:.1f}, {at_out - at_in:.1f}, {at_out:.1f}")
            previous[corner] = at_out
        paths.append(line)
    line = [clock, f"{typical}/CLK", f"{len(chain)} cells"]
    for corner in ("SS", "FF"):
        pin_at = at(f"{typical}/CLK", corner, clock)
        line.append(f"{pin_at - previous[corner]:.1f}, none, {pin_at:.1f}")
    paths.append(line)

write(args.out, "clock_timing.py", [args.insts, args.pins, args.cells, args.arrivals], [
    table(["Clock", "Corner", "Pins", "Count", "Arrival, mean (min to max) (ps)", "Slew, mean and worst (ps)"],
          summary, "Clock arrival and slew"),
    table(["Clock", "Cell", "Master", "SS wire, cell, arrival (ps)", "FF wire, cell, arrival (ps)"],
          paths, "Clock path to the typical flop"),
])
