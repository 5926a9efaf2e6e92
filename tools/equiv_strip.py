import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--remove-port", action="append", default=[])
parser.add_argument("--renames", help="lines of an instance name and its new name")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# port list of the top
header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit(f"equiv_strip: no module {args.top} in {args.netlist}")
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if port not in args.remove_port]
missing = set(args.remove_port) - set(ports)
if missing:
    sys.exit(f"equiv_strip: {args.top} has no port {', '.join(sorted(missing))}")
text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

# the removed outputs stay as nets
for port in args.remove_port:
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    text, count = declaration.subn(r"\1wire\2" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv_strip: no output declaration of {port}")

# instances renamed after the registers that they hold
def instance(name):
    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        name = "\\" + name + " "
    return re.compile(r"^(\s*[A-Za-z_][A-Za-z0-9_$]*\s+)" + re.escape(name) + r"\s*\(", re.M), name

renames = []
if args.renames:
    with open(args.renames) as stream:
        renames = [line.split() for line in stream if line.strip()]
for old, new in renames:
    old_pattern = instance(old)[0]
    new_pattern, new_name = instance(new)
    if new_pattern.search(text):
        sys.exit(f"equiv_strip: an instance is already named {new}")
    text, count = old_pattern.subn(lambda match: match.group(1) + new_name.rstrip() + " (", text)
    if count != 1:
        sys.exit(f"equiv_strip: {count} instances named {old}")

with open(args.output, "w") as result:
    result.write(text)
