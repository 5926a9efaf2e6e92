#!/usr/bin/env python3
import re
import sys


def read_trace(path):
    text = open(path).read()
    if 'error trace' not in text:
        sys.exit('trace_loop: FAIL: no error trace in %s' % path)
    text = text[text.index('error trace'):]
    steps = re.split(r'\n(?=Startstate|Rule ")', text)[1:]
    rules = []
    states = []
    for step in steps:
        lines = step.strip().split('\n')
        rules.append(lines[0])
        state = dict(states[-1]) if states else {}
        for line in lines[1:]:
            if ':' in line and not line.startswith('-'):
                name, value = line.split(':', 1)
                state[name.strip()] = value.strip()
        states.append(state)
    return rules, states


def main():
    rules, states = read_trace(sys.argv[1])
    watch = 'waited'
    first = {}
    best = None
    for index, state in enumerate(states):
        if state.get('offer[0]', 'offer_none') == 'offer_none' or (index > 0 and int(state[watch]) < int(states[index - 1][watch])):
            first = {}
        key = tuple(sorted((name, value) for name, value in state.items() if name != watch))
        if key in first:
            start = first[key]
            if int(state[watch]) > int(states[start][watch]) and (best is None or index - start < best[1] - best[0]):
                best = (start, index)
        else:
            first[key] = index
    if best is None:
        sys.exit('trace_loop: FAIL: the trace of %d cycles does not come back to a state' % (len(states) - 1))
    start, end = best
    print('trace_loop: the state after cycle %d comes back after cycle %d, with port 0 waiting throughout and %s %s to %s'
          % (start, end, watch, states[start][watch], states[end][watch]))
    for rule in rules[start + 1:end + 1]:
        print('  ' + rule)


if __name__ == '__main__':
    main()
