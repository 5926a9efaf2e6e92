import argparse

from netlist import fail, table, write

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# routed length of the regular nets, clock nets apart
units = None
length = {"CLOCK": 0.0, "other": 0.0}
count = {"CLOCK": 0, "other": 0}
in_nets = False
statement = []
with open(args.def_file) as stream:
    for line in stream:
        if not in_nets:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            in_nets = line.startswith("NETS ")
            continue
        if line.startswith("END NETS"):
            break
        statement.extend(line.split())
        if not line.rstrip().endswith(";"):
            continue
        tokens, statement = statement, []
        use = "CLOCK" if "USE" in tokens and tokens[tokens.index("USE") + 1] == "CLOCK" else "other"
        count[use] += 1
        point = None
        routing = False
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                point = None
                routing = True
            elif token == "(" and routing:
                x, y = tokens[index + 1], tokens[index + 2]
                x = point[0] if x == "*" else int(x)
                y = point[1] if y == "*" else int(y)
                if point is not None:
                    length[use] += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
            elif token in ("RECT", "VIRTUAL"):
                point = None
if units is None or not in_nets:
    fail(f"no units or no NETS section in {args.def_file}")

body = [("clock nets", f"{count['CLOCK']:,}", f"{length['CLOCK'] / units:,.0f}"),
        ("other signal nets", f"{count['other']:,}", f"{length['other'] / units:,.0f}"),
        ("all signal nets", f"{sum(count.values()):,}", f"{sum(length.values()) / units:,.0f}")]
write(args.out, "wire_length.py", [args.def_file], [table(["Nets", "Nets", "Routed length (um)"], body,
                                                          "Routed wire length")])
