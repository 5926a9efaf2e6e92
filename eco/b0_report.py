import argparse
import collections
import glob
import hashlib
import math
import re
import sys

SPARE = re.compile(r"spare_g(\d+)_([a-z0-9]+)_(\d+)$")
SPARE_ORDER = ("nand2x1", "nor2x1", "invx2", "aoi22x1", "oai21x1", "bufx2", "xor2x2", "tiehix1", "sdfhx1")
SPARE_HEADINGS = ("NAND2", "NOR2", "INV", "AOI22", "OAI21", "BUF", "XOR2", "TIEHI", "SDFH")
PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
SCAN_PINS = ("CLK", "SE", "SI")

CARRY_LINE = re.compile(r"carry (\d+): (\S+) loads (.+); (\S+)/(\w+) off, (\S+)/(\w+) on; "
                        r"group (\d+) ([\d.]+) um from the tie$")
FILL_LINE = re.compile(r"fill grant (\S+) \(of \d+\), unreferenced (\S+(?: or \S+)?|not all of \S+, \S+, \S+) \(of \d+\), "
                       r"reset (\S+) \(of \d+\); group (\d+) at ([\d.]+) ([\d.]+), ([\d.]+) um and ([\d.]+) um "
                       r"from grant and unreferenced; flop (\S+), QN (\S+)$")
STATUS_LINE = re.compile(r"status clear bit (\S+), word 0 take (\S+(?: and \S+)?)( \(inverted\))? \(of \d+\), "
                         r"word bit 1 was (\S+)$")
GROUP_LINE = re.compile(r"group (\d+) at ([\d.]+) ([\d.]+), ([\d.]+(?:, [\d.]+)*) um to clear, take, "
                        r"bit 1 driver, bit 1 flop$")
CROSS_LINE = re.compile(r"status group to the fill group: ([\d.]+) um$")
INVERTER_LINE = re.compile(r"inverter of (\S+): (\S+), group (\d+), ([\d.]+) um from the nearest pin of the net$")

COMPONENT = re.compile(r"    - (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;$")
NET_START = re.compile(r"    - (\S+)((?: \( \S+ \S+ \))*)( \+ .*| ;)?$")
NET_MORE = re.compile(r"      (\( \S+ \S+ \)(?: \( \S+ \S+ \))*)( \+ .*| ;)?$")
NET_ROUTE = re.compile(r"      (\+ |NEW ).*$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")

# output net of each flag gate, by the part of the logic it belongs to
PARTS = (
    ("b0_word0_take_n", "take"),
    ("b0_status_clear_n", "sticky clear"),
    ("b0_sticky_clear", "sticky clear"),
    ("b0_sticky_clear_far", "sticky clear"),
    ("b0_unreferenced_part", "set"),
    ("b0_unreferenced_last", "set"),
    ("b0_late_fill_n", "set"),
    ("b0_late_fill_hold", "hold"),
    ("b0_late_fill_hold_n", "hold"),
    ("b0_late_fill_next", "reset"),
    ("b0_late_fill_far_n", "flag read"),
    ("b0_word_bit1_n", "word bit 1"),
    ("b0_word_bit1", "word bit 1"),
)


class ReportError(Exception):
    pass


def short(cell):
    return cell.replace("_ASAP7_75t_L", "")


def lit(text):
    return f"``{text}``"


def read_edits(path):
    summary = {"carry": {}}
    rows = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines:
        raise ReportError(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip():
            raise ReportError(f"{where}: empty line")
        if "\t" in line:
            fields = line.split("\t")
            if len(fields) != 6:
                raise ReportError(f"{where}: {len(fields)} fields, 6 expected")
            action, inst, cell, pin, old, new = fields
            if action not in ("connect", "disconnect") or not re.fullmatch(r"\w+", cell) or \
                    not re.fullmatch(r"\w+", pin) or not all(fields):
                raise ReportError(f"{where}: malformed edit row")
            if (action == "connect") == (new == "-"):
                raise ReportError(f"{where}: {action} with new net {new}")
            rows.append((action, inst, cell, pin, None if old == "-" else old, None if new == "-" else new))
            continue
        if rows:
            raise ReportError(f"{where}: summary line after the edit rows")
        match = CARRY_LINE.match(line)
        if match:
            index = int(match.group(1))
            if index in summary["carry"]:
                raise ReportError(f"{where}: carry {index} given twice")
            loads = match.group(3).split(" ")
            if not all(re.fullmatch(r"\S+/\w+", load) for load in loads):
                raise ReportError(f"{where}: malformed carry loads")
            summary["carry"][index] = {"net": match.group(2), "loads": loads, "low": match.group(4),
                                       "low_pin": match.group(5), "high": match.group(6),
                                       "high_pin": match.group(7)}
            continue
        match = INVERTER_LINE.match(line)
        if match:
            summary.setdefault("inverters", []).append(match)
            continue
        for key, pattern in (("fill", FILL_LINE), ("status", STATUS_LINE), ("group", GROUP_LINE),
                             ("cross", CROSS_LINE)):
            match = pattern.match(line)
            if match:
                if key in summary:
                    raise ReportError(f"{where}: second {key} line")
                summary[key] = match
                break
        else:
            raise ReportError(f"{where}: line not understood: {line[:80]}")
    for key in ("fill", "status", "group", "cross"):
        if key not in summary:
            raise ReportError(f"{path}: no {key} line in the summary")
    if sorted(summary["carry"]) != list(range(len(summary["carry"]))) or not summary["carry"]:
        raise ReportError(f"{path}: carry lines are not numbered from 0")
    if not rows:
        raise ReportError(f"{path}: no edit rows")
    return summary, rows


def read_lef(paths):
    macros = {}
    macro = pin = None
    for path in paths:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    macros[macro] = {"size": None, "inputs": [], "outputs": []}
                elif macro and words[0] == "SIZE":
                    if len(words) != 5 or words[2] != "BY":
                        raise ReportError(f"{path}:{number}: malformed SIZE")
                    macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    if words[1] == "INPUT":
                        macros[macro]["inputs"].append(pin)
                    elif words[1] == "OUTPUT":
                        macros[macro]["outputs"].append(pin)
                    elif words[1] != "INOUT":
                        raise ReportError(f"{path}:{number}: direction {words[1]}")
                elif macro and words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        if macros[macro]["size"] is None:
                            raise ReportError(f"{path}: macro {macro} has no SIZE")
                        macro = None
    if not macros:
        raise ReportError("no cells in the LEF files")
    return macros


class Def:
    def __init__(self, path, macros, keep, reference=None):
        self.path = path
        self.macros = macros
        self.keep = keep
        self.units = None
        self.places = {} if reference is None else reference.places
        self.reference = reference
        self.nets = {}
        self.pin_net = {}
        components = 0
        digest = hashlib.sha256()
        section = None
        expected = {}
        net = None
        header = []
        with open(path, "rb") as stream:
            for number, raw in enumerate(stream, 1):
                digest.update(raw)
                line = raw.decode().rstrip("\n")
                where = f"{path}:{number}"
                if section is None:
                    match = re.match(r"(COMPONENTS|NETS) (\d+) ;$", line)
                    if match:
                        section = match.group(1)
                        expected[section] = int(match.group(2))
                    elif line.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(line.split()[3])
                    continue
                if line == f"END {section}":
                    if net is not None:
                        raise ReportError(f"{where}: net {net} not closed")
                    found = components if section == "COMPONENTS" else len(self.nets)
                    if found != expected[section]:
                        raise ReportError(f"{path}: {found} {section.lower()}, header says {expected[section]}")
                    section = None
                    continue
                if section == "COMPONENTS":
                    match = COMPONENT.match(line)
                    if not match:
                        raise ReportError(f"{where}: component not understood")
                    name, master, x, y, orient = match.groups()
                    place = (master, int(x), int(y), orient)
                    name = name.replace("\\", "")
                    components += 1
                    if reference is None:
                        self.places[name] = place
                    elif reference.places.get(name) != place:
                        raise ReportError(f"{where}: {name} differs from {reference.path}")
                    continue
                if net is None:
                    match = NET_START.match(line)
                    if not match:
                        raise ReportError(f"{where}: net not understood")
                    net = match.group(1).replace("\\", "")
                    header = [match.group(2)]
                    done = match.group(3) is not None
                elif not done and NET_MORE.match(line):
                    match = NET_MORE.match(line)
                    header.append(" " + match.group(1))
                    done = match.group(2) is not None
                elif not (done and NET_ROUTE.match(line)):
                    raise ReportError(f"{where}: line of net {net} not understood")
                if line.endswith(";"):
                    self.add_net(net, "".join(header), where)
                    net = None
        if section is not None or net is not None:
            raise ReportError(f"{path}: ends inside {section}")
        for section in ("COMPONENTS", "NETS"):
            if section not in expected:
                raise ReportError(f"{path}: no {section} section")
        if not self.units:
            raise ReportError(f"{path}: no UNITS line")
        if reference is not None and (components != len(reference.places) or self.units != reference.units):
            raise ReportError(f"{path}: components or units differ from {reference.path}")
        self.sha256 = digest.hexdigest()

    # Nets are kept as text and parsed when asked for, and only output pins and the pins of kept cells are
    # indexed, to hold the memory of two whole DEFs down.
    def add_net(self, net, text, where):
        if net in self.nets:
            raise ReportError(f"{where}: net {net} given twice")
        text = text.replace("\\", "")
        connections = CONNECTION.findall(text)
        if len(connections) * 4 != len(text.split()):
            raise ReportError(f"{where}: connections of {net} not understood")
        self.nets[net] = text
        for inst, pin in connections:
            if inst == "PIN":
                continue
            master = self.places[inst][0] if inst in self.places else None
            if master is None:
                raise ReportError(f"{where}: net {net} connects to no component {inst}")
            if self.keep(inst) or pin in self.macros.get(master, {}).get("outputs", ()):
                self.pin_net[(inst, pin)] = net

    def connections(self, net):
        if net not in self.nets:
            raise ReportError(f"{self.path}: no net {net}")
        return CONNECTION.findall(self.nets[net])

    def net_of(self, inst, pin):
        if not (self.keep(inst) or pin in self.macros.get(self.places[inst][0], {}).get("outputs", ())):
            raise ReportError(f"pin {inst}/{pin} is not indexed")
        return self.pin_net.get((inst, pin))


class Layout:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros

    def master(self, inst):
        if inst not in self.design.places:
            raise ReportError(f"{self.design.path}: no component {inst}")
        return self.design.places[inst][0]

    def cell(self, inst):
        master = self.master(inst)
        if master not in self.macros:
            raise ReportError(f"{master} of {inst} is not in the LEF files")
        return self.macros[master]

    def center(self, inst):
        master, x, y, orient = self.design.places[inst]
        width, height = self.cell(inst)["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        scale = self.design.units
        return (x / scale + width / 2, y / scale + height / 2)

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.design.connections(net)
                   if inst != "PIN" and pin in self.cell(inst)["outputs"]]
        if len(drivers) != 1:
            raise ReportError(f"{self.design.path}: net {net} has {len(drivers)} drivers")
        return drivers[0]

    def loads(self, net):
        driver = self.driver(net)
        return [item for item in self.design.connections(net) if item != driver]

    # a spare flop's QN may feed the scan chain, through hold buffers, and nothing else
    def scan_path(self, net, depth=8):
        path = []
        for _ in range(depth):
            loads = self.loads(net)
            if len(loads) == 1 and loads[0][1] == "SI":
                return path + [loads[0][0]]
            if len(loads) != 1 or not self.master(loads[0][0]).startswith(("BUF", "HB")):
                return None
            path.append(loads[0][0])
            net = self.design.net_of(loads[0][0], "Y")
            if net is None:
                return None
        return None

    def free(self, inst, group):
        cell = self.cell(inst)
        tied = f"spare_g{group}_tied"
        for pin in cell["inputs"]:
            if pin in SCAN_PINS and self.master(inst).startswith("SDF"):
                continue
            if self.design.net_of(inst, pin) != tied:
                return False
        for pin in cell["outputs"]:
            net = self.design.net_of(inst, pin)
            if net is None or not self.loads(net):
                continue
            if not (pin == "QN" and self.scan_path(net)):
                return False
        return True


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def spot(point):
    return f"{point[0]:.1f}, {point[1]:.1f}"


def ranges(numbers):
    numbers = sorted(numbers)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(str(a) if a == b else f"{a}, {b}" if b == a + 1 else f"{a} to {b}" for a, b in spans)


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        if len(row) != len(header):
            raise ReportError("table row of the wrong width")
        for index, item in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {item}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--a0-def", required=True)
    parser.add_argument("--b0-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        text = report(args)
    except (ReportError, OSError, UnicodeDecodeError, ValueError) as error:
        sys.exit(f"b0 report: {error}")
    with open(args.output, "w") as stream:
        stream.write(text)


def report(args):
    summary, rows = read_edits(args.edits)
    lef_files = sorted({path for pattern in args.lef for path in glob.glob(pattern)})
    if not lef_files:
        raise ReportError(f"no LEF file matches {' '.join(args.lef)}")
    macros = read_lef(lef_files)
    edited = {row[1] for row in rows}

    def keep(inst):
        return inst.startswith("spare_") or inst in edited

    # b0 must hold the cells of a0 in the same places
    a0 = Layout(Def(args.a0_def, macros, keep), macros)
    b0 = Layout(Def(args.b0_def, macros, keep, a0.design), macros)

    # edit rows against the two DEFs
    for action, inst, cell, pin, old, new in rows:
        if a0.master(inst) != cell:
            raise ReportError(f"{inst} is {a0.master(inst)} in the DEF, {cell} in the edits")
        if a0.design.net_of(inst, pin) != old:
            raise ReportError(f"{inst}/{pin} is on {a0.design.net_of(inst, pin) or '-'} in a0, "
                              f"{old or '-'} in the edits")
        if b0.design.net_of(inst, pin) != new:
            raise ReportError(f"{inst}/{pin} is on {b0.design.net_of(inst, pin) or '-'} in b0, "
                              f"{new or '-'} in the edits")

    # spares by group
    groups = collections.defaultdict(lambda: collections.defaultdict(list))
    for inst in a0.design.places:
        match = SPARE.match(inst)
        if match:
            if match.group(2) not in SPARE_ORDER:
                raise ReportError(f"spare {inst} of an unknown type")
            groups[int(match.group(1))][match.group(2)].append(inst)
    if not groups:
        raise ReportError("no spare groups in the a0 DEF")
    for group in groups:
        if f"spare_g{group}_tied" not in a0.design.nets:
            raise ReportError(f"no tie net spare_g{group}_tied in the a0 DEF")
    centers = {}
    for group, kinds in groups.items():
        points = [a0.center(inst) for names in kinds.values() for inst in names]
        centers[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def group_of(inst):
        match = SPARE.match(inst)
        return int(match.group(1)) if match else None

    used = {inst for _, inst, _, _, _, _ in rows if group_of(inst) is not None}
    free_a0 = {inst for kinds in groups.values() for names in kinds.values() for inst in names
               if a0.free(inst, group_of(inst))}
    free_b0 = {inst for kinds in groups.values() for names in kinds.values() for inst in names
               if b0.free(inst, group_of(inst))}
    if used - free_a0:
        raise ReportError(f"spares used by b0 that were not free in a0: {' '.join(sorted(used - free_a0))}")
    if free_b0 != free_a0 - used:
        changed = sorted(free_b0 ^ (free_a0 - used))
        raise ReportError(f"spares free in b0 other than those left by the edits: {' '.join(changed)}")

    out = ["Gate lists", "----------", ""]
    out += [f"This section is generated by ``make b0-doc`` (``eco/b0_report.py``) from the b0 build, "
            f"made from the a0 DEF with sha256 prefix ``{a0.design.sha256[:16]}``. "
            f"Positions are cell centres, and a group's centre is the mean of its spares' centres.", ""]

    # needed-row carry
    out += ["Needed-row carry", "~~~~~~~~~~~~~~~~", ""]
    carry_rows = []
    carry_pins = 0
    carry_gates = set()
    swapped = []
    edit_pins = {(action, inst, pin) for action, inst, _, pin, _, _ in rows}
    for index, carry in sorted(summary["carry"].items()):
        net = carry["net"]
        low, high = a0.driver(net), b0.driver(net)
        if low != (carry["low"], carry["low_pin"]) or high != (carry["high"], carry["high_pin"]):
            raise ReportError(f"drivers of {net} differ from the edit summary")
        if ("disconnect", low[0], low[1]) not in edit_pins or ("connect", high[0], high[1]) not in edit_pins:
            raise ReportError(f"no edit rows for the carry {index}")
        loads = b0.loads(net)
        if sorted(f"{inst}/{pin}" for inst, pin in loads) != sorted(carry["loads"]) or a0.loads(net) != loads:
            raise ReportError(f"loads of {net} differ between the DEFs and the edit summary")
        ports = {re.match(r"g_port\[(\d+)\]", inst).group(1) for inst, _ in loads if inst.startswith("g_port[")}
        if len(ports) != 1:
            raise ReportError(f"loads of {net} are not of one port")
        port = ports.pop()
        if port != str(index):
            swapped.append((index, port))
        carry_pins += len(loads)
        carry_gates |= {inst for inst, _ in loads}
        carry_rows.append([
            lit(net), port,
            ", ".join(f"{lit(inst)} {pin} ({short(b0.master(inst))})" for inst, pin in loads),
            f"{lit(low[0])} {low[1]}", f"{lit(high[0])} {high[1]}",
            f"{distance(a0.center(low[0]), b0.center(high[0])):.1f} um"])
    out += table(["Net", "Port", "Loads", "Driver in a0", "Driver in b0", "Distance"], carry_rows)
    if swapped:
        out += ["Note that the placement numbers the carry ties in the order of the adders' cells, so "
                + " and ".join(f"tie {index} serves port {port}" for index, port in swapped) + ".", ""]
    carry_count = 2 * len(carry_rows) + len(carry_gates)
    out += table(["Item", "Count"], [
        ["carry nets moved from a tie-low to a spare tie-high", str(len(carry_rows))],
        ["logic gates added", "0"],
        ["adder pins whose carry changes level", f"{carry_pins} (on {len(carry_gates)} gates)"],
        ["gates of the change (tie-highs, tie-lows and adder gates), limit 30", str(carry_count)],
    ])
    if carry_count > 30:
        raise ReportError(f"the carry change counts {carry_count} gates, more than 30")

    # late_fill flag
    fill, status = summary["fill"], summary["status"]
    roles = {fill.group(1): "grant", fill.group(3): "reset", status.group(1): "clear bit",
             status.group(4): "word bit 1 in a0"}
    if fill.group(2).startswith("not all of "):
        for net in fill.group(2)[len("not all of "):].split(", "):
            roles[net] = "unreferenced, a factor of its inverse"
    else:
        for net in fill.group(2).split(" or "):
            roles[net] = "unreferenced"
    for factor in status.group(2).split(" and "):
        roles[factor.lstrip("~")] = "take, inverted" if factor.startswith("~") else "take"
    flop, flop_qn = fill.group(9), fill.group(10)
    roles[flop_qn] = "flag, inverted"
    fill_group, status_group = int(fill.group(4)), int(summary["group"].group(1))

    carry_insts = {carry["low"] for carry in summary["carry"].values()} | \
                  {carry["high"] for carry in summary["carry"].values()}
    flag_rows = [row for row in rows if row[1] not in carry_insts]
    by_inst = collections.OrderedDict()
    for action, inst, cell, pin, old, new in flag_rows:
        if action != "connect":
            raise ReportError(f"flag edit of {inst}/{pin} is a {action}")
        by_inst.setdefault(inst, []).append((pin, old, new))
    if flop not in by_inst:
        raise ReportError(f"flag flop {flop} has no edit rows")

    def named(net):
        return f"{lit(net)} ({roles[net]})" if net in roles else lit(net)

    parts = dict(PARTS)
    inst_rows = []
    served = collections.defaultdict(list)
    for inst, pins in by_inst.items():
        group = group_of(inst)
        outputs = [new for pin, _, new in pins if pin in a0.cell(inst)["outputs"]]
        if inst == flop:
            part = "flag flip-flop"
        elif group is None:
            part = "word bit 1"
        elif len(outputs) == 1 and outputs[0] in parts:
            part = parts[outputs[0]]
        elif len(outputs) == 1 and re.fullmatch(r"b0_\w+_n", outputs[0]):
            part = "take"
        else:
            raise ReportError(f"the part of the flag that {inst} serves is not known")
        if group is not None and part not in served[group]:
            served[group].append(part)
        if group is None:
            (pin, old, new), = pins
            wiring = f"{pin} moves from {lit(old)} to {lit(new)}"
        else:
            wiring = ", ".join(f"{pin} {named(new)}" for pin, _, new in pins)
        inst_rows.append([lit(inst), short(a0.master(inst)), part, "none" if group is None else str(group), wiring])
    logic = [inst for inst in by_inst if group_of(inst) is not None and inst != flop]
    out += ["late_fill flag", "~~~~~~~~~~~~~~", ""]
    out += [f"The flag takes {len(logic)} spare gates and the spare scan flip-flop ``{flop}``. "
            f"Every input of a spare in the list was on its group's tie net in a0.", ""]
    out += table(["Instance", "Cell", "Part", "Group", "Pins and nets in b0"], inst_rows)

    # the flag's flop in b0
    flop_rows = []
    for pin in a0.cell(flop)["inputs"] + a0.cell(flop)["outputs"]:
        before, after = a0.design.net_of(flop, pin), b0.design.net_of(flop, pin)
        if after is None:
            raise ReportError(f"pin {pin} of {flop} is unconnected in b0")
        if pin != "QN":
            inst, out_pin = b0.driver(after)
            note = f"driven by {lit(inst)} {out_pin} ({short(b0.master(inst))})"
        else:
            chain = None
            for load, load_pin in b0.loads(after):
                if load_pin == "SI":
                    chain = [load]
                elif b0.master(load).startswith(("BUF", "HB")) and b0.design.net_of(load, "Y"):
                    rest = b0.scan_path(b0.design.net_of(load, "Y"))
                    chain = [load] + rest if rest else None
                if chain:
                    break
            if not chain:
                raise ReportError(f"QN of {flop} does not reach the scan chain in b0")
            note = f"reaches SI of {lit(chain[-1])}" + \
                   (f" through {', '.join(lit(inst) for inst in chain[:-1])}" if len(chain) > 1 else "")
        flop_rows.append([pin, lit(after), "same" if before == after else f"was {lit(before or '-')}", note])
    if all(a0.design.net_of(flop, pin) == b0.design.net_of(flop, pin) for pin in SCAN_PINS + ("QN",)):
        out += ["The flip-flop keeps its clock, scan and output nets from a0.", ""]
    else:
        out += ["Note that the flip-flop's clock, scan or output nets differ from a0.", ""]
    out += table(["Pin", "Net in b0", "In a0", "Note"], flop_rows)

    # groups that serve the flag
    group_rows = []
    joined_rows = []
    for group in sorted(served, key=lambda group: (group != fill_group, group)):
        names = [inst for inst in by_inst if group_of(inst) == group]
        group_rows.append([str(group), spot(centers[group]), ", ".join(served[group]), str(len(names))])
        for inst in names:
            for pin, _, new in by_inst[inst]:
                if new.startswith("b0_") or new.startswith(f"spare_g{group}_"):
                    continue
                driver = b0.driver(new)
                joined_rows.append([lit(new), roles.get(new, ""), f"{lit(driver[0])} {driver[1]}", str(group),
                                    f"{distance(centers[group], b0.center(driver[0])):.1f}"])
    for inst, pins in by_inst.items():
        if group_of(inst) is None:
            for pin, _, new in pins:
                group = group_of(b0.driver(new)[0])
                driver = b0.driver(new)
                joined_rows.append([f"{lit(inst)} {pin}", "word bit 1 flip-flop", f"{lit(driver[0])} {driver[1]}", str(group),
                                    f"{distance(centers[group], b0.center(inst)):.1f}"])
    out += table(["Group", "Centre (um)", "Serves", "Spares used"], group_rows)
    out += ["Each group joins the a0 nets below. The distance is from the group's centre to the net's "
            "driver, or to the flip-flop that it loads.", ""]
    out += table(["Net or pin", "Role", "Driver", "Group", "Distance (um)"], joined_rows)
    for match in summary.get("inverters", []):
        out += [f"The inverter of {lit(match.group(1))}, ``{match.group(2)}``, is taken from group {match.group(3)}, "
                f"{match.group(4)} um from the nearest pin of that net, so that the a0 net takes only a short branch "
                f"and the inverter drives the long wire.", ""]
    crossing = []
    for net in sorted({new for pins in by_inst.values() for _, _, new in pins if new.startswith("b0_")}):
        ends = {group_of(inst) for inst, _ in b0.design.connections(net)} - {None}
        if {fill_group, status_group} <= ends:
            driver = b0.driver(net)
            crossing.append(f"{lit(net)} from {lit(driver[0])}")
    apart = distance(centers[fill_group], centers[status_group])
    out += [f"Groups {fill_group} and {status_group} are {apart:.1f} um apart. "
            f"The nets that cross between them are " + " and ".join(crossing) + ".", ""]

    # spares left
    out += ["Spare groups", "~~~~~~~~~~~~", ""]
    out += [f"The block holds {len(groups)} spare groups. A spare counts as free while its inputs are on its "
            f"group's tie net and its output is unconnected. A spare flip-flop also counts as free while its "
            f"QN feeds only the scan chain. Each entry below gives the spares of a type left after b0, "
            f"of those free in a0.", ""]
    spare_rows = []
    plain = collections.defaultdict(list)
    for group in sorted(groups):
        counts = [(len([inst for inst in groups[group][kind] if inst in free_a0]),
                   len([inst for inst in groups[group][kind] if inst in used])) for kind in SPARE_ORDER]
        if not any(taken for _, taken in counts):
            plain[tuple(counts)].append(group)
            continue
        spare_rows.append((group, counts))
    for counts, members in plain.items():
        spare_rows.append((min(members), counts, members))
    body = []
    for entry in sorted(spare_rows):
        group, counts = entry[0], entry[1]
        label = ranges(entry[2]) if len(entry) > 2 else str(group)
        cells = [str(free) if not taken else f"{free - taken} of {free}" for free, taken in counts]
        total_free = sum(free for free, _ in counts)
        total_used = sum(taken for _, taken in counts)
        cells.append(str(total_free) if not total_used else f"{total_free - total_used} of {total_free}")
        body.append([label] + cells)
    out += table(["Groups"] + list(SPARE_HEADINGS) + ["All"], body)

    # totals
    def area(insts):
        return sum(a0.cell(inst)["size"][0] * a0.cell(inst)["size"][1] for inst in insts)

    logic_cells = []
    for inst, (master, *_) in a0.design.places.items():
        if master.startswith(PHYSICAL):
            continue
        if master not in macros:
            if not master.startswith("fakeram"):
                raise ReportError(f"cell {master} of {inst} is not in the LEF files")
            continue
        logic_cells.append(inst)
    cell_area = area(logic_cells)
    spares = [inst for kinds in groups.values() for names in kinds.values() for inst in names]
    ties = [f"spare_g{group}_tie" for group in groups if f"spare_g{group}_tie" in a0.design.places]
    flops_left = [inst for inst in free_b0 if SPARE.match(inst).group(2) == "sdfhx1"]
    total_rows = []
    for label, insts in (("spares placed", spares), ("free in a0", free_a0), ("used by b0", used),
                         ("left after b0", free_b0)):
        total_rows.append([label, f"{len(insts):,}", f"{area(insts):.1f}", f"{100 * area(insts) / cell_area:.2f}"])
    total_rows.append(["group tie-lows", f"{len(ties):,}", f"{area(ties):.1f}", f"{100 * area(ties) / cell_area:.2f}"])
    out += [f"The shares below are of the block's cell area of {cell_area:,.1f} um2, which counts "
            f"{len(logic_cells):,} standard cells without fillers, decaps, tap cells and macros. "
            f"Of the spares left, {len(flops_left)} are scan flip-flops.", ""]
    out += table(["Spares", "Cells", "Area (um2)", "Share (%)"], total_rows)
    return "\n".join(out).rstrip("\n") + "\n"


if __name__ == "__main__":
    main()
