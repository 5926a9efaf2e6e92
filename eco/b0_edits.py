import argparse
import collections
import glob
import gzip
import itertools
import math
import random
import re
import sys
import zlib

RESET = "u_core_reset.third_n$_DFF_P_"
READ_ERROR = "u_miss.read_error$_DFF_P_"
ERROR_FLAG = "u_status.read_error_flag$_DFFE_PP_"
WORD_BIT0 = "u_status.cfg_sts_data[0]$_DFFE_PP_"
WORD_BIT1 = "u_status.cfg_sts_data[1]$_DFFE_PP_"
FILL_SECOND = "u_xbar.fill_second$_DFF_P_"
CLEAR_BIT = "u_parser.payload_low[8]$_DFF_P_"
STATUS_VALID = "u_parser.status_valid$_DFFE_PP_"
WORD_VALID = "u_status.word_valid$_DFFE_PP_"
UNREFERENCED = "u_miss.fill_unreferenced"
SPARE_TYPES = ("nand2x1", "nor2x1", "invx2", "aoi22x1", "oai21x1", "bufx2", "xor2x2", "tiehix1", "sdfhx1")


def load_functions(lib_dir):
    functions = {}
    files = [path for group in ("INVBUF", "SIMPLE", "AO", "OA")
             for path in glob.glob(f"{lib_dir}/asap7sc7p5t_{group}_LVT_SS_nldm_2*.lib.gz")]
    files.append(f"{lib_dir}/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell_match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text):
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            for pin_match in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s{4}\}', body, re.S):
                function = re.search(r'function\s*:\s*"([^"]*)"', pin_match.group(2))
                if function and re.search(r"direction\s*:\s*output", pin_match.group(2)):
                    functions.setdefault(cell_match.group(1), {})[pin_match.group(1)] = function.group(1)
    return functions


def read_netlist(path):
    text = open(path).read()
    insts = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", body, re.S):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\").strip()
        insts[name.lstrip("\\")] = (cell, pins)
    return insts


def read_places(def_path):
    places = {}
    scale = 1000.0
    inside = False
    statement = ""
    with open(def_path) as stream:
        for line in stream:
            units = re.match(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if units:
                scale = float(units.group(1))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                # Cells added by repair carry "+ SOURCE TIMING" ahead of their place, and a component may span lines.
                statement += line
                if not statement.rstrip().endswith(";"):
                    continue
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 statement, re.S)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)) / scale, int(match.group(3)) / scale)
                statement = ""
    return places


class Design:
    def __init__(self, netlist, lib_dir):
        self.insts = read_netlist(netlist)
        functions = load_functions(lib_dir)
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.sources = []
        self.source_key = {}
        self.constants = {}
        gates = []
        for name, (cell, pins) in self.insts.items():
            outputs = functions.get(cell, {})
            for pin, net in pins.items():
                if pin in outputs or (cell.startswith("fakeram") and pin.endswith("_out")):
                    for bit in re.findall(r"[^\s{},]+", net):
                        self.driver[bit.lstrip("\\")] = (name, pin)
                        if cell.startswith("fakeram"):
                            self.sources.append(bit.lstrip("\\"))
                else:
                    self.loads[net].append((name, pin))
            for pin, expression in outputs.items():
                if pin not in pins:
                    continue
                out = pins[pin]
                if cell.startswith(("SDF", "DFF", "ICG")):
                    self.sources.append(out)
                    self.source_key[out] = name
                elif cell.startswith("TIEHI"):
                    self.constants[out] = 1
                elif cell.startswith("TIELO"):
                    self.constants[out] = 0
                else:
                    inputs = {p: pins.get(p) for p in re.findall(r"\b([A-Za-z_]\w*)\b", expression)}
                    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    code = re.sub(r"\b([A-Za-z_]\w*)\b", r'v["\1"]', code)
                    gates.append((out, compile(code, cell, "eval"), inputs))
        known = {gate[0] for gate in gates} | set(self.sources) | set(self.constants)
        self.inputs = sorted({net for gate in gates for net in gate[2].values() if net and net not in known})
        by_output = {gate[0]: gate for gate in gates}
        users = collections.defaultdict(list)
        waiting = {}
        for gate in gates:
            needs = {net for net in gate[2].values() if net in by_output}
            waiting[gate[0]] = len(needs)
            for net in needs:
                users[net].append(gate[0])
        ready = [net for net, count in waiting.items() if count == 0]
        self.order = []
        while ready:
            net = ready.pop()
            self.order.append(by_output[net])
            for user in users[net]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(self.order) != len(gates):
            sys.exit(f"b0 edits: {len(gates) - len(self.order)} gates sit on a combinational loop")

    def cone(self, net, depth):
        found = set()
        edge = {net}
        for _ in range(depth):
            following = set()
            for each in edge:
                if each not in self.driver:
                    continue
                name, pin = self.driver[each]
                cell, pins = self.insts[name]
                if cell.startswith(("SDF", "DFF", "ICG", "TIE", "fakeram")):
                    continue
                following |= {other for key, other in pins.items() if key != pin}
            found |= following
            edge = following
        return sorted(found)

    # clock port behind a flop, through the tree's buffers, inverters and gates
    def clock_root(self, name):
        net = self.insts[name][1].get("CLK")
        for _ in range(64):
            if net not in self.driver:
                return net
            inst = self.driver[net][0]
            cell, pins = self.insts[inst]
            net = pins.get("CLK", pins.get("A"))
        return None

    def flop(self, name):
        if name not in self.insts:
            sys.exit(f"b0 edits: no register {name} in the a0 netlist")
        pins = self.insts[name][1]
        return pins["QN"], pins["D"]

    # Each block of 256 patterns has its own bias (and-ing or or-ing extra random words), so that wide
    # and-terms such as a decoded status index are exercised.
    def simulate(self, force=(), flip=(), seed=1):
        biases = (0, 1, 2, 3, 4, -1, -2, -3, -4, 0, 2, 4, -2, -4, 3, -3, 5, -5, 6, -6)
        width = 256 * len(biases)
        self.mask = (1 << width) - 1
        values = {}
        for net in self.sources + self.inputs:
            rng = random.Random(zlib.crc32(self.source_key.get(net, net).encode()) ^ seed)
            word = 0
            for block, bias in enumerate(biases):
                bits = rng.getrandbits(256)
                for _ in range(abs(bias)):
                    bits = bits & rng.getrandbits(256) if bias > 0 else bits | rng.getrandbits(256)
                word |= bits << (256 * block)
            values[net] = word
        for net, level in self.constants.items():
            values[net] = self.mask if level else 0
        for net, level in dict(force).items():
            values[net] = self.mask if level else 0
        for net in flip:
            values[net] ^= self.mask
        force = dict(force)
        for out, code, inputs in self.order:
            if out in force:
                values[out] = self.mask if force[out] else 0
            else:
                values[out] = eval(code, {}, {"v": {pin: values.get(net, 0) for pin, net in inputs.items()}}) & self.mask
        return values


def matches(design, target, runs, polarity=(0, 1)):
    first = runs[0]
    found = []
    for net, value in first.items():
        for inverted in polarity:
            if (value ^ (design.mask if inverted else 0)) == target and all(run.get(net) == value for run in runs[1:]):
                found.append((net, inverted))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    design = Design(args.netlist, args.lib_dir)
    places = read_places(args.def_path)

    reset_qn = design.flop(RESET)[0]
    error_qn = design.flop(READ_ERROR)[0]
    flag_qn, flag_d = design.flop(ERROR_FLAG)
    bit0_d = design.flop(WORD_BIT0)[1]
    bit1_d = design.flop(WORD_BIT1)[1]
    second_d = design.flop(FILL_SECOND)[1]

    # a net driven from a port sits at the mean of its loads
    def where(net):
        name = design.driver.get(net, (None,))[0]
        if name in places:
            return places[name]
        spots = [places[load] for load, _ in design.loads.get(net, []) if load in places]
        if not spots:
            sys.exit(f"b0 edits: neither the driver nor a load of {net} is placed in {args.def_path}")
        return (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    # A new input branches off the a0 net at its pin nearest the spare, not at the driver.
    def reach(net, spot):
        names = [name for name, _ in design.loads.get(net, [])] + [design.driver.get(net, (None,))[0]]
        spots = [places[name] for name in names if name in places] or [where(net)]
        return min(distance(pin, spot) for pin in spots)

    # reset copies, grant and unreferenced on free patterns
    free = design.simulate()
    reset_free = design.simulate(flip=[reset_qn])
    resets = [net for net, inverted in matches(design, free[reset_qn], [free], (0,))]
    grant_seen = free[second_d]
    grants = [(net, inverted) for net, inverted in matches(design, grant_seen, [free], (0,))]
    for net, value in free.items():
        if (value & ~free[reset_qn] & design.mask) == grant_seen and reset_free.get(net) == value and value != grant_seen:
            grants.append((net, 0))
    # Repair can rebuild the cone of the kept net under other names. The net is then found by its function in the
    # synthesized netlist, with registers of the same name given the same random states.
    if UNREFERENCED in free:
        unreferenced = matches(design, free[UNREFERENCED], [free], (0,))
    else:
        reference = Design(args.reference, args.lib_dir)
        seen = reference.simulate()
        if UNREFERENCED not in seen:
            sys.exit(f"b0 edits: no net {UNREFERENCED} in the a0 netlist or in {args.reference}")
        unreferenced = matches(design, seen[UNREFERENCED], [free], (0,))
        if not unreferenced:
            # or two nets whose OR it is, for one OAI21 with the grant
            target = seen[UNREFERENCED]
            parts = [net for net, value in free.items() if value and value & ~target == 0 and net in design.driver]
            pairs = [(first, second) for index, first in enumerate(parts) for second in parts[index + 1:]
                     if free[first] | free[second] == target]
            unreferenced = pairs
        if not unreferenced:
            # or three nets whose AND is its complement, where repair merged it with the nets that it meets into
            # one gate (fill_alloc, with fill_error): the NAND of two of them and the inverse of the third are two
            # nets whose OR it is. The three are sought behind the net that stands for the gate it drove.
            complement = ~target & design.mask
            merged = [net for load, _ in reference.loads.get(UNREFERENCED, [])
                      for pin, out in reference.insts[load][1].items() if out in seen and pin in ("Y", "CON", "SN")
                      for net, _ in matches(design, seen[out], [free])]
            factors = sorted({net for each in merged for net in design.cone(each, 2)
                              if net in free and net in design.driver and free[net] & complement == complement
                              and free[net] != design.mask})
            unreferenced = [(first, second, third) for first, second, third in itertools.combinations(factors, 3)
                            if free[first] & free[second] & free[third] == complement]

    # Status take of word 0 (status_valid, word register empty, index 0), from the registers that form it: one net,
    # or two nets of the word 0 mux whose AND it is.
    valid_qn = design.flop(STATUS_VALID)[0]
    word_qn = design.flop(WORD_VALID)[0]
    index_qn = [design.flop(f"u_parser.payload_low[{bit}]$_DFF_P_")[0] for bit in range(8)]
    take_seen = ~free[valid_qn] & free[word_qn]
    for net in index_qn:
        take_seen &= free[net]
    takes = [((net, 2),) for net, inverted in matches(design, take_seen, [free], (1,))]
    takes += [((net, 0),) for net, inverted in matches(design, take_seen, [free], (0,))]
    if not takes:
        factors = []
        for net in design.cone(bit0_d, 6):
            value = free.get(net)
            for inverted in (0, 1):
                if value is not None and (value ^ (design.mask if inverted else 0)) & take_seen == take_seen:
                    factors.append((net, inverted, value ^ (design.mask if inverted else 0)))
        for index, first in enumerate(factors):
            for second in factors[index + 1:]:
                if first[0] != second[0] and first[2] & second[2] == take_seen:
                    takes.append(((first[0], first[1]), (second[0], second[1])))

    takes.sort(key=lambda factors: (sum(inverted == 1 for _, inverted in factors),
                                    sum(distance(where(net), places[WORD_BIT1]) for net, _ in factors)))

    # Clear bit of the status request: its payload register, else as seen through the read_error flag with reset
    # low, no error, the flag set and the take pair held high. The sticky clear itself is often merged into the
    # flag's own gate.
    clears = []
    if CLEAR_BIT in design.insts:
        clears = [(design.flop(CLEAR_BIT)[0], 1)]
    elif takes and takes[0][0][1] != 2:
        force = {reset_qn: 0, error_qn: 1, flag_qn: 0}
        force.update({net: 1 - inverted for net, inverted in takes[0]})
        held = design.simulate(force)
        moved = design.simulate(force, flip=[flag_qn, error_qn])
        clears = [item for item in matches(design, ~held[flag_d] & design.mask, [held, moved])
                  if item[0] not in [net for net, _ in takes[0]]]

    for label, found in (("reset", resets), ("fill grant", grants), ("fill_unreferenced", unreferenced),
                         ("status clear bit", clears), ("word 0 take", takes)):
        if not found:
            sys.exit(f"b0 edits: no net found for the {label}")

    # free spares by group
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for name, (cell, pins) in design.insts.items():
        match = re.match(r"spare_g(\d+)_([a-z0-9]+)_\d+$", name)
        if not match or match.group(2) not in SPARE_TYPES:
            continue
        outputs = [net for pin, net in pins.items() if pin in ("Y", "H", "QN")]
        tied = f"spare_g{match.group(1)}_tied"
        if all(net == tied for pin, net in pins.items() if pin not in ("Y", "H", "QN", "CLK", "SE", "SI")) and \
                (match.group(2) == "sdfhx1" or not any(design.loads.get(net) for net in outputs)):
            groups[int(match.group(1))][match.group(2)].append(name)
    centers = {}
    for group, kinds in groups.items():
        spots = [places[name] for names in kinds.values() for name in names if name in places]
        centers[group] = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))

    def take_spare(group, kind):
        names = sorted(groups[group][kind], key=lambda name: int(name.rsplit("_", 1)[1]))
        if not names:
            sys.exit(f"b0 edits: group {group} has no free {kind}")
        groups[group][kind].remove(names[0])
        return names[0]

    def usable_groups(need, among=None):
        return [g for g in centers if (among is None or g in among)
                and all(len(groups[g][kind]) >= count for kind, count in need.items())]

    def nearest_group(anchors, need, among=None):
        return min(usable_groups(need, among), key=lambda g: sum(distance(centers[g], anchor) for anchor in anchors))

    edits = []
    lines = []

    # An inverter that reads an a0 net sits in the spare group nearest that net's pins, so that the net takes only
    # a short branch. A long branch to a far group slowed one such net past the slew limit at the slow corner
    # (five of its pins at 0.345 to 0.349 ns against 0.32), and the inverter's own output drives the long wire.
    def near_inverter(net, out):
        group = min(usable_groups({"invx2": 1}), key=lambda g: reach(net, centers[g]))
        inverter = take_spare(group, "invx2")
        lines.append(f"inverter of {net}: {inverter}, group {group}, "
                     f"{reach(net, places[inverter]):.1f} um from the nearest pin of the net")
        edits.extend([("connect", inverter, "A", net), ("connect", inverter, "Y", out)])
        return out

    # carry of each needed-row adder to a spare tie-high
    for index in range(4):
        tie = f"spare_carry_tie_{index}"
        net = f"spare_carry_{index}"
        if tie not in design.insts:
            sys.exit(f"b0 edits: no {tie} in the a0 netlist")
        spot = places[tie]
        group = min((g for g in centers if groups[g]["tiehix1"]), key=lambda g: distance(centers[g], spot))
        high = take_spare(group, "tiehix1")
        carry_pins = design.loads[net]
        edits.append(("disconnect", tie, "L", ""))
        edits.append(("connect", high, "H", net))
        lines.append(f"carry {index}: {net} loads {' '.join(f'{n}/{p}' for n, p in carry_pins)}; "
                     f"{tie}/L off, {high}/H on; group {group} {distance(places[high], spot):.1f} um from the tie")

    # The fill grant comes late in the cycle, so the flag's flop and set logic sit beside the grant and the
    # unreferenced driver. Only the sticky clear (from registers) and the flag itself cross the block.
    single = isinstance(unreferenced[0][1], int)
    factored = not single and len(unreferenced[0]) == 3
    if single:
        unreferenced_nets = [unreferenced[0][0]]
    else:
        unreferenced_nets = list(min(unreferenced, key=lambda nets: sum(distance(where(nets[0]), where(net))
                                                                      for net in nets[1:])))
    unreferenced_at = where(unreferenced_nets[0])
    core_flops = {g for g in groups if any(design.clock_root(name) == "core_clk" for name in groups[g]["sdfhx1"])}
    need = {"nand2x1": int(single or factored), "oai21x1": 2 - int(single), "invx2": 1 + int(factored), "nor2x1": 1,
            "bufx2": 1, "sdfhx1": 1}

    # Repair can carry a copy of the grant across the block through buffers to a far load. The copy and the group
    # are therefore chosen together, for the shortest branches to the grant and unreferenced nets.
    def fill_branches(choice):
        group, net = choice
        return reach(net, centers[group]) + sum(reach(each, centers[group]) for each in unreferenced_nets)

    fill_group, grant_net = min(((group, net) for group in usable_groups(need, core_flops) for net, _ in grants),
                                key=fill_branches)
    grant_at = where(grant_net)
    reset_net = min(resets, key=lambda net: reach(net, centers[fill_group]))

    flop = min((name for name in groups[fill_group]["sdfhx1"] if design.clock_root(name) == "core_clk"),
               key=lambda name: int(name.rsplit("_", 1)[1]))
    groups[fill_group]["sdfhx1"].remove(flop)
    flop_qn = design.insts[flop][1]["QN"]
    fill_gate = take_spare(fill_group, "nand2x1" if single else "oai21x1")
    hold = take_spare(fill_group, "oai21x1")
    hold_inverter = take_spare(fill_group, "invx2")
    reset_gate = take_spare(fill_group, "nor2x1")
    flag_buffer = take_spare(fill_group, "bufx2")

    # word 0 take, sticky clear and word bit 1 beside the status register
    take_factors = takes[0]
    direct = take_factors[0][1] == 2
    inversions = sum(inverted == 1 for _, inverted in take_factors)
    clear_net, clear_inverted = min(clears, key=lambda item: (1 - item[1], distance(where(item[0]), places[WORD_BIT1])))
    anchors = [where(clear_net)] + [where(net) for net, _ in take_factors] + [where(bit1_d), places[WORD_BIT1]]
    need = {"nand2x1": int(not direct), "nor2x1": 1, "bufx2": 1, "oai21x1": 1, "invx2": 1}
    status_group = nearest_group(anchors, need)
    clear_gate = take_spare(status_group, "nor2x1")
    clear_buffer = take_spare(status_group, "bufx2")
    read_gate = take_spare(status_group, "oai21x1")
    bit_inverter = take_spare(status_group, "invx2")
    if not clear_inverted:
        clear_net = near_inverter(clear_net, "b0_status_clear_n")

    # flop QN holds the flag inverted, so that it can be held and read through OAI21 gates
    if direct:
        take_net = take_factors[0][0]
    else:
        take_gate = take_spare(status_group, "nand2x1")
        inputs = []
        for net, inverted in take_factors:
            if inverted:
                net = near_inverter(net, f"b0_{net}_n")
            inputs.append(net)
        edits += [("connect", take_gate, "A", inputs[0]), ("connect", take_gate, "B", inputs[-1]),
                  ("connect", take_gate, "Y", "b0_word0_take_n")]
        take_net = "b0_word0_take_n"
    edits += [
        ("connect", clear_gate, "A", take_net), ("connect", clear_gate, "B", clear_net),
        ("connect", clear_gate, "Y", "b0_sticky_clear"),
        ("connect", clear_buffer, "A", "b0_sticky_clear"), ("connect", clear_buffer, "Y", "b0_sticky_clear_far"),
    ]
    if single:
        edits += [("connect", fill_gate, "A", grant_net), ("connect", fill_gate, "B", unreferenced_nets[0])]
    elif factored:
        part_gate = take_spare(fill_group, "nand2x1")
        last_inverter = take_spare(fill_group, "invx2")
        edits += [("connect", part_gate, "A", unreferenced_nets[0]), ("connect", part_gate, "B", unreferenced_nets[1]),
                  ("connect", part_gate, "Y", "b0_unreferenced_part"),
                  ("connect", last_inverter, "A", unreferenced_nets[2]),
                  ("connect", last_inverter, "Y", "b0_unreferenced_last"),
                  ("connect", fill_gate, "A1", "b0_unreferenced_part"), ("connect", fill_gate, "A2", "b0_unreferenced_last"),
                  ("connect", fill_gate, "B", grant_net)]
    else:
        edits += [("connect", fill_gate, "A1", unreferenced_nets[0]), ("connect", fill_gate, "A2", unreferenced_nets[1]),
                  ("connect", fill_gate, "B", grant_net)]
    edits += [
        ("connect", fill_gate, "Y", "b0_late_fill_n"),
        ("connect", hold, "A1", flop_qn), ("connect", hold, "A2", "b0_sticky_clear_far"), ("connect", hold, "B", "b0_late_fill_n"),
        ("connect", hold, "Y", "b0_late_fill_hold"),
        ("connect", hold_inverter, "A", "b0_late_fill_hold"), ("connect", hold_inverter, "Y", "b0_late_fill_hold_n"),
        ("connect", reset_gate, "A", reset_net), ("connect", reset_gate, "B", "b0_late_fill_hold_n"),
        ("connect", reset_gate, "Y", "b0_late_fill_next"),
        ("connect", flop, "D", "b0_late_fill_next"),
        ("connect", flag_buffer, "A", flop_qn), ("connect", flag_buffer, "Y", "b0_late_fill_far_n"),
        ("connect", bit_inverter, "A", bit1_d), ("connect", bit_inverter, "Y", "b0_word_bit1_n"),
        ("connect", read_gate, "A1", take_net), ("connect", read_gate, "A2", "b0_late_fill_far_n"),
        ("connect", read_gate, "B", "b0_word_bit1_n"),
        ("connect", read_gate, "Y", "b0_word_bit1"),
        ("connect", WORD_BIT1, "D", "b0_word_bit1"),
    ]

    lines.append(f"fill grant {grant_net} (of {len(grants)}), unreferenced {('not all of ' + ', '.join(unreferenced_nets)) if factored else ' or '.join(unreferenced_nets)} (of {len(unreferenced)}), reset {reset_net} (of {len(resets)}); "
                 f"group {fill_group} at {centers[fill_group][0]:.1f} {centers[fill_group][1]:.1f}, "
                 f"{distance(centers[fill_group], grant_at):.1f} um and {distance(centers[fill_group], unreferenced_at):.1f} um from grant and unreferenced; "
                 f"flop {flop}, QN {flop_qn}")
    lines.append(f"status clear bit {clear_net}, word 0 take {' and '.join(('~' if inverted == 1 else '') + net for net, inverted in take_factors)}{' (inverted)' if direct else ''} (of {len(takes)}), "
                 f"word bit 1 was {bit1_d}")
    lines.append(f"group {status_group} at {centers[status_group][0]:.1f} {centers[status_group][1]:.1f}, "
                 + ", ".join(f"{distance(centers[status_group], anchor):.1f}" for anchor in anchors) + " um to clear, take, bit 1 driver, bit 1 flop")
    lines.append(f"status group to the fill group: {distance(centers[status_group], centers[fill_group]):.1f} um")

    with open(args.tcl, "w") as stream:
        stream.write("set b0_edits {\n")
        for action, inst, pin, net in edits:
            stream.write(f"    {{{action} {{{inst}}} {pin} {{{net}}}}}\n")
        stream.write("}\n")
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
        for action, inst, pin, net in edits:
            cell = design.insts[inst][0] if inst in design.insts else "?"
            before = design.insts[inst][1].get(pin, "-") if inst in design.insts else "-"
            stream.write(f"{action}\t{inst}\t{cell}\t{pin}\t{before}\t{net or '-'}\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
