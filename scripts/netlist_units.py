#!/usr/bin/env python3
import collections
import re
import sys

SEQUENTIAL = re.compile(r'(DFF|SDF|ICG|DHL|DLL|ASYNC)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN'}

text = open(sys.argv[1]).read()
top = sys.argv[2] if len(sys.argv) > 2 else 'mre_top'
body = text[text.index('module ' + top):]
instance = re.compile(r'^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\n\s*\);', re.M | re.S)
connection = re.compile(r'\.(\w+)\(([^()]*)\)')

cells = {}
blocks = set()
loads = collections.defaultdict(list)
for match in instance.finditer(body):
    master, name, pins = match.groups()
    if master in ('module', 'input', 'output', 'wire', 'assign'):
        continue
    outputs = []
    for pin, nets in connection.findall(pins):
        for net in re.split(r'[{},]', nets):
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS and not master.startswith('mre_'):
                outputs.append(net)
            else:
                loads[net].append(name)
    cells[name] = (master, outputs)
    if master.startswith('mre_'):
        blocks.add(name)


def unit(name):
    name = name.lstrip('\\')
    if name in blocks:
        return 'block pins'
    parts = name.split('.')
    label = parts[0] if len(parts) > 1 else 'top'
    return re.sub(r'\d+\]', ']', re.sub(r'\d+$', 'N', label))


# A logic cell counts for the unit of the first registers or block pins in
# its fan-out, and a register for the first part of its instance name.
counts = collections.Counter()
for name, (master, outputs) in cells.items():
    if name in blocks:
        continue
    if SEQUENTIAL.match(master):
        counts[(unit(name), 'flops')] += 1
        continue
    seen = set()
    frontier = list(outputs)
    sinks = collections.Counter()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if not loads[net]:
            sinks['output ports'] += 1
        for load in loads[net]:
            if load in blocks or SEQUENTIAL.match(cells[load][0]):
                sinks[unit(load)] += 1
            else:
                frontier.extend(cells[load][1])
    counts[(sinks.most_common(1)[0][0] if sinks else 'unloaded', 'logic')] += 1

print(f"{'unit':<24} {'flops':>7} {'logic':>7}")
for label in sorted({label for label, _ in counts}, key=lambda l: -counts[(l, 'logic')] - counts[(l, 'flops')]):
    print(f"{label:<24} {counts[(label, 'flops')]:>7} {counts[(label, 'logic')]:>7}")
