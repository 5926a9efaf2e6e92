import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--edits", required=True)
parser.add_argument("--record", required=True)
parser.add_argument("--register", action="append", required=True, metavar="SOURCE=NET")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# register record of synthesis
record = {}
with open(args.record) as stream:
    for line in stream:
        if line.startswith("#") or not line.strip():
            continue
        source, fate, instance = line.rstrip("\n").split("\t")[:3]
        if fate == "kept":
            record[source] = instance
kept = set(record.values())

# flops of the edit list by the net on their data pin
loads = {}
with open(args.edits) as stream:
    for line in stream:
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[0] == "connect" and fields[3] == "D":
            loads.setdefault(fields[5], []).append(fields[1])

names = []
for pair in args.register:
    source, _, net = pair.partition("=")
    flops = loads.get(net, [])
    if len(flops) != 1:
        sys.exit(f"equiv_registers: {len(flops)} data pins joined to {net} in {args.edits}")
    if source not in record:
        sys.exit(f"equiv_registers: {source} is no kept register of {args.record}")
    if flops[0] in kept:
        sys.exit(f"equiv_registers: {flops[0]} already holds a register of {args.record}")
    names.append(f"{flops[0]}\t{record[source]}\n")

with open(args.output, "w") as stream:
    stream.writelines(names)
