import argparse
import csv
import re
import sys

MACRO = "refx"
GRID_UM = 0.001


class CheckFailed(Exception):
    pass


def near(first, second):
    return abs(first - second) <= GRID_UM / 2 + 1e-9


def read_pin_order(path):
    pins = {}
    with open(path) as lines:
        rows = csv.DictReader(line for line in lines if not line.startswith("#"))
        if rows.fieldnames != ["edge", "port", "layer", "x_um", "y_um"]:
            raise CheckFailed(f"{path}: unexpected columns {rows.fieldnames}")
        for row in rows:
            pins.setdefault(row["port"], []).append((row["layer"], float(row["x_um"]), float(row["y_um"])))
    if not pins:
        raise CheckFailed(f"{path}: no pins")
    return pins


def read_def(path):
    units = None
    die = None
    pins = {}
    layers = set()
    section = None
    pin = None
    layer_word = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+|LAYER)\s+(\w+)")
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise CheckFailed(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = [number / units for number in numbers]
            elif words[0] in ("PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                pin = None
            elif section == "PINS":
                if words[0] == "-":
                    direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
                    special = "SPECIAL" in words
                    pin = {"name": words[1], "direction": direction, "special": special, "shapes": [], "layer": None}
                    pins.setdefault(words[1], []).append(pin)
                elif words[:2] == ["+", "LAYER"]:
                    numbers = [int(word) for word in words[3:] if re.fullmatch(r"-?\d+", word)]
                    pin["layer"] = words[2]
                    pin["box"] = numbers
                    layers.add(words[2])
                elif words[0] == "+" and words[1] in ("PLACED", "FIXED"):
                    x, y = int(words[3]), int(words[4])
                    if words[6] != "N":
                        raise CheckFailed(f"{path}: pin {pin['name']} has orientation {words[6]}")
                    box = pin["box"]
                    pin["shapes"].append((pin["layer"], [(box[0] + x) / units, (box[1] + y) / units,
                                                         (box[2] + x) / units, (box[3] + y) / units]))
            elif section in ("NETS", "SPECIALNETS"):
                layers.update(layer_word.findall(line))
    if die is None or not pins:
        raise CheckFailed(f"{path}: no DIEAREA or no PINS")
    return die, pins, layers


def read_lef(path):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    obstructions = {}
    block = None
    layer = None
    inside = False
    with open(path) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if not words or words[0] == "#":
                continue
            if words[0] == "MACRO":
                inside = words[1] == MACRO
                continue
            if not inside:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN":
                block = pins.setdefault(words[1], {"direction": None, "shapes": []})
            elif words[0] == "OBS":
                block = obstructions
            elif words[0] == "END" and len(words) > 1 and words[1] == MACRO:
                inside = False
            elif words[0] == "DIRECTION" and block is not obstructions:
                block["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                if block is obstructions:
                    obstructions.setdefault(layer, 0)
                    obstructions[layer] += 1
                else:
                    block["shapes"].append((layer, numbers))
    if size is None:
        raise CheckFailed(f"{path}: no MACRO {MACRO} with a SIZE")
    return size, origin, pins, obstructions


def routing_layers(tech_lef):
    names = []
    name = None
    with open(tech_lef) as lines:
        for line in lines:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
            elif words[:2] == ["TYPE", "ROUTING"] and name:
                names.append(name)
    return names


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def check_lef(args):
    faults = []
    order = read_pin_order(args.pins)
    die, def_pins, def_layers = read_def(args.def_file)
    size, origin, lef_pins, obstructions = read_lef(args.lef)

    width, height = die[2] - die[0], die[3] - die[1]
    if not (near(size[0], width) and near(size[1], height)):
        faults.append(f"SIZE {size[0]:.3f} BY {size[1]:.3f} differs from the DIEAREA {width:.3f} x {height:.3f}")
    if origin != (0.0, 0.0) or die[0] != 0 or die[1] != 0:
        faults.append(f"the outline does not start at 0 0 (LEF ORIGIN {origin}, DIEAREA {die[:2]})")

    signal = {name for name, entries in def_pins.items() if not any(entry["special"] for entry in entries)}
    for name in sorted(signal - set(order)):
        faults.append(f"{name} is in the DEF but not in the pin order")
    for name in sorted(set(order) - signal):
        faults.append(f"{name} is in the pin order but not among the DEF's signal pins")
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append(f"{name} is missing from the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append(f"{name} is in the LEF but not in the DEF")

    compared = 0
    misplaced = {"DEF": [], "pin order": []}
    for name in sorted(set(def_pins) & set(lef_pins)):
        entries = def_pins[name]
        lef_pin = lef_pins[name]
        if lef_pin["direction"] != entries[0]["direction"]:
            faults.append(f"{name}: direction {lef_pin['direction']} in the LEF, {entries[0]['direction']} in the DEF")
        def_shapes = sorted((layer, *centre(box)) for entry in entries for layer, box in entry["shapes"])
        lef_shapes = sorted((layer, *centre(box)) for layer, box in lef_pin["shapes"])
        if entries[0]["special"]:
            if {shape[0] for shape in lef_shapes} != {shape[0] for shape in def_shapes}:
                faults.append(f"{name}: layers {sorted({s[0] for s in lef_shapes})} in the LEF, "
                              f"{sorted({s[0] for s in def_shapes})} in the DEF")
            continue
        references = {"DEF": def_shapes, "pin order": sorted(order.get(name, []))}
        for source, shapes in references.items():
            if len(shapes) != len(lef_shapes) or any(
                    a[0] != b[0] or not near(a[1], b[1]) or not near(a[2], b[2]) for a, b in zip(lef_shapes, shapes)):
                found = ", ".join(f"{s[0]} {s[1]:.3f} {s[2]:.3f}" for s in lef_shapes) or "no shape"
                wanted = ", ".join(f"{s[0]} {s[1]:.3f} {s[2]:.3f}" for s in shapes) or "no shape"
                misplaced[source].append(f"{name}: {found} in the LEF, {wanted} in the {source}")
        compared += 1
    faults += misplaced["DEF"] + misplaced["pin order"]

    used = [layer for layer in routing_layers(args.tech_lef) if layer in def_layers]
    for layer in used:
        if not obstructions.get(layer):
            faults.append(f"no obstruction on {layer}, which the layout routes on")

    print(f"check_handoff lef: {len(lef_pins)} LEF pins, {compared} signal pins compared with the DEF and "
          f"{args.pins}")
    print(f"check_handoff lef: SIZE {size[0]:.3f} BY {size[1]:.3f}, DIEAREA {width:.3f} x {height:.3f}")
    layers = {}
    for name in signal & set(lef_pins):
        for layer, _ in lef_pins[name]["shapes"]:
            layers[layer] = layers.get(layer, 0) + 1
    print("check_handoff lef: signal pins by layer: " + ", ".join(f"{k} {v}" for k, v in sorted(layers.items())))
    print("check_handoff lef: obstructions on " + ", ".join(f"{k} ({v})" for k, v in sorted(obstructions.items())))
    return faults


def write_wrapper(args):
    header = []
    with open(args.netlist) as lines:
        in_list = True
        for line in lines:
            if in_list:
                in_list = ");" not in line
            elif line.strip() and not re.match(r"\s*(input|output|inout)\b", line):
                break
            header.append(line)
    text = "".join(header)
    ports = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.M)
    if not ports:
        raise CheckFailed(f"{args.netlist}: no port declarations")
    with open(args.output, "w") as out:
        out.write(f"module {args.top} ({', '.join(name for _, _, name in ports)});\n")
        for direction, width, name in ports:
            out.write(f"  {direction} {width or ''}{name};\n")
        out.write(f"  {MACRO} u_{MACRO} ({', '.join(f'.{name}({name})' for _, _, name in ports)});\n")
        out.write("endmodule\n")
    print(f"check_handoff wrapper: {len(ports)} ports of {MACRO} in {args.output}")
    return []


def read_figures(path):
    figures = {}
    complete = False
    with open(path) as lines:
        for line in lines:
            fields = line.rstrip("\n").split("\t")
            if fields == ["end"]:
                complete = True
            elif fields[0] == "port":
                continue
            elif len(fields) == 5:
                port, kind, clock, value, slack = fields
                figures[(port, kind)] = (clock, float(value), float(slack))
            else:
                raise CheckFailed(f"{path}: cannot read '{line.strip()}'")
    if not complete:
        raise CheckFailed(f"{path}: the timing session did not finish")
    return figures


def read_logs(paths, corner):
    faults = []
    own = (".sdc", ".spef", "refx.v", "refx_model_top", f"refx_{corner}.lib")
    for path in paths:
        with open(path) as lines:
            for line in lines:
                lowered = line.lower()
                if re.search(r"\berror\b|not found|no such", lowered) or (
                        "warning" in lowered and any(name in line for name in own)):
                    faults.append(f"{path}: {line.strip()}")
    return faults


def compare_timing(args):
    faults = read_logs(args.logs, args.corner.split()[0])
    model = read_figures(args.model)
    flat = read_figures(args.flat)
    names = {"setup": "setup", "hold": "hold", "out_max": "clock-to-out max", "out_min": "clock-to-out min"}
    rows = []
    for key in sorted(set(model) | set(flat)):
        port, kind = key
        if key not in model:
            faults.append(f"{port} {names[kind]}: timed flat ({flat[key][1]:.1f} ps) but not in the model")
            continue
        if key not in flat:
            faults.append(f"{port} {names[kind]}: in the model ({model[key][1]:.1f} ps) but not timed flat")
            continue
        if model[key][0] != flat[key][0]:
            faults.append(f"{port} {names[kind]}: clock {model[key][0]} in the model, {flat[key][0]} flat")
        difference = model[key][1] - flat[key][1]
        rows.append((port, kind, flat[key][0], model[key][1], flat[key][1], difference, flat[key][2]))
        pessimism = -difference if kind == "out_min" else difference
        if pessimism < -args.optimistic or pessimism > args.pessimistic:
            faults.append(f"{port} {names[kind]}: {model[key][1]:.1f} ps in the model, {flat[key][1]:.1f} ps flat")
    if not rows:
        faults.append("no port was timed in both sessions")

    print(f"check_handoff timing {args.corner}: {len(rows)} figures compared, the model at most "
          f"{args.optimistic:g} ps optimistic and {args.pessimistic:g} ps pessimistic")
    print(f"{'port':<22} {'figure':<17} {'clock':<9} {'model':>8} {'flat':>8} {'diff':>7} {'slack':>8}")
    shown = []
    for kind in names:
        of_kind = [row for row in rows if row[1] == kind]
        shown += sorted(of_kind, key=lambda row: -abs(row[5]))[:args.rows]
        shown += sorted(of_kind, key=lambda row: row[6])[:args.rows]
    seen = set()
    for row in shown:
        if row[:2] in seen:
            continue
        seen.add(row[:2])
        port, kind, clock, modelled, timed, difference, slack = row
        print(f"{port:<22} {names[kind]:<17} {clock:<9} {modelled:8.1f} {timed:8.1f} {difference:7.1f} {slack:8.1f}")
    for kind in names:
        of_kind = [row for row in rows if row[1] == kind]
        if of_kind:
            worst = max(of_kind, key=lambda row: abs(row[5]))
            print(f"check_handoff timing {args.corner}: {names[kind]}: {len(of_kind)} ports, largest difference "
                  f"{worst[5]:+.1f} ps at {worst[0]}, worst flat slack {min(row[6] for row in of_kind):.1f} ps")
    return faults


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    lef = commands.add_parser("lef")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--pins", required=True)
    lef.add_argument("--def", dest="def_file", required=True)
    lef.add_argument("--tech-lef", required=True)
    lef.set_defaults(run=check_lef)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    wrapper.set_defaults(run=write_wrapper)

    timing = commands.add_parser("timing")
    timing.add_argument("--model", required=True)
    timing.add_argument("--flat", required=True)
    timing.add_argument("--corner", required=True)
    timing.add_argument("--optimistic", type=float, required=True)
    timing.add_argument("--pessimistic", type=float, required=True)
    timing.add_argument("--logs", nargs="*", default=[])
    timing.add_argument("--rows", type=int, default=3)
    timing.set_defaults(run=compare_timing)

    args = parser.parse_args()
    try:
        faults = args.run(args)
    except (CheckFailed, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_handoff {args.command}: FAIL: {error}")
        return 1
    for fault in faults[:20]:
        print(f"check_handoff {args.command}: {fault}")
    if len(faults) > 20:
        print(f"check_handoff {args.command}: and {len(faults) - 20} more")
    if faults:
        print(f"check_handoff {args.command}: FAIL: {len(faults)} faults")
        return 1
    print(f"check_handoff {args.command}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
