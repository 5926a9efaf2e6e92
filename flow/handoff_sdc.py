import argparse
import re
import sys

HELPER = "/opt/signoff/sdc.tcl"
FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall", "-network_latency_included",
         "-source_latency_included"}
NUMBER = re.compile(r"-?\d+(\.\d+)?$")
TIMING_SET = re.compile(r"set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$")
PORT_DELAY = re.compile(r"(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(.*)$")


def fail(source, number, line, why):
    sys.exit(f"handoff_sdc: {source}:{number}: {why}: {line.strip()}")


def read_arrivals(path):
    arrivals = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if len(fields) != 2 or not NUMBER.match(fields[1]):
                sys.exit(f"handoff_sdc: {path}: cannot read '{line.strip()}'")
            if float(fields[1]) <= 0:
                sys.exit(f"handoff_sdc: {path}: {fields[0]} has no clock tree ({fields[1]} ps)")
            arrivals[fields[0]] = float(fields[1])
    return arrivals


def resolve(source, arrivals, corner):
    clocks = {}
    driver_note = False
    out = []
    with open(source) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()

            if text == f"source {HELPER}":
                out.append("# The helper propagated every clock once the tree was built, so they are propagated here.\n")
                out.append("set_propagated_clock [all_clocks]\n")
                continue

            if text.startswith("set_driving_cell"):
                if not driver_note:
                    out.append("# The top's own cells drive the ports, so no driving cell is set. The timing views were\n")
                    out.append("# written without one too, since a driver on the clock port adds its delay to every arc.\n")
                    driver_note = True
                continue

            match = TIMING_SET.match(text)
            if match:
                name, clock = match.groups()
                if clock not in arrivals:
                    fail(source, number, line, f"no mean arrival of {clock} at {corner}")
                clocks[name] = clock
                arrival = arrivals[clock]
                out.append(f"# Port delays on {clock} count from the mean clock arrival at the block's registers, which is\n")
                out.append(f"# {arrival:.1f} ps after the edge at the {clock} port at {corner} in the routed, extracted layout. That\n")
                out.append("# arrival is folded into every delay on this clock below: added to inputs, taken off outputs.\n")
                continue

            match = PORT_DELAY.match(text)
            if match:
                command, name, rest = match.groups()
                if name not in clocks:
                    fail(source, number, line, f"${name} is not set from at_mean_arrival")
                clock = clocks[name]
                words = rest.split()
                for index, word in enumerate(words):
                    if word in FLAGS:
                        continue
                    if not NUMBER.match(word):
                        fail(source, number, line, "no delay value")
                    shift = arrivals[clock] if command == "set_input_delay" else -arrivals[clock]
                    words[index] = f"{float(word) + shift:.1f}"
                    break
                else:
                    fail(source, number, line, "no delay value")
                out.append(f"{command} -clock {clock} {' '.join(words)}\n")
                continue

            if re.search(r"at_mean_arrival|mean_clock_arrival|clock_arrival|reference_pin|\{\*\}|/opt/signoff", text):
                fail(source, number, line, "needs the sign-off helper and cannot be resolved")
            if text.startswith("source "):
                fail(source, number, line, "sources another file")
            out.append(line)

    if not clocks:
        sys.exit(f"handoff_sdc: {source}: no port delay counts from a mean clock arrival")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdc")
    parser.add_argument("arrivals")
    parser.add_argument("corner")
    parser.add_argument("output")
    args = parser.parse_args()

    lines = resolve(args.sdc, read_arrivals(args.arrivals), args.corner)
    with open(args.output, "w") as out:
        out.write(lines[0])
        out.write(f"# hand-off constraints for the {args.corner} corner, resolved from {args.sdc} by flow/handoff_sdc.py\n")
        out.writelines(lines[1:])


if __name__ == "__main__":
    main()
