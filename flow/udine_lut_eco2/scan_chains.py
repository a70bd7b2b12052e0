#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : top chain list with the ECO's flops linked in
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('chains')
parser.add_argument('connections')
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

# Chains as lists of instances
header = []
chains = {}
ports = {}
current = None
for line in open(args.chains):
    if line.startswith('#'):
        header.append(line.rstrip('\n'))
    elif line.startswith('chain '):
        fields = line.split()
        current = int(fields[1])
        ports[current] = (fields[2], fields[3])
        chains[current] = []
    elif line.strip():
        chains[current].append(line.split()[2])

# A spare flop joins a chain where the connections move the SI pin of a
# chain flop onto the spare's QN net
connections = [line.split() for line in open(args.connections) if line.strip() and not line.startswith('#')]
qn_nets = {net: inst for inst, pin, net in connections if pin == 'QN'}
inserted = 0
for inst, pin, net in connections:
    if pin != 'SI' or net not in qn_nets:
        continue
    spare = qn_nets[net]
    hits = [(index, flops.index(inst)) for index, flops in chains.items() if inst in flops]
    if len(hits) != 1:
        raise SystemExit(f'scan_chains: {inst} is in {len(hits)} chains')
    index, position = hits[0]
    if position == 0:
        raise SystemExit(f'scan_chains: {inst} takes scan_in; no flop ahead of it to follow')
    spare_si = [n for i, p, n in connections if i == spare and p == 'SI']
    before = chains[index][position - 1]
    if not spare_si:
        raise SystemExit(f'scan_chains: {spare} has no SI connection')
    chains[index].insert(position, spare)
    inserted += 1
    print(f'scan_chains: {spare} joins chain {index} at position {position}, after {before}')

if not inserted:
    raise SystemExit('scan_chains: no spare flop joins a chain')

lengths = [len(flops) for flops in chains.values()]
if max(lengths) > 1.1 * min(lengths):
    raise SystemExit(f'scan_chains: lengths {lengths} differ by more than 10%')

with open(args.output, 'w') as out:
    out.write('\n'.join(header[:1]) + ', with the ECO\'s flops linked in by scan_chains.py\n')
    out.write('\n'.join(header[1:]) + '\n')
    for index in sorted(chains):
        flops = chains[index]
        out.write(f'chain {index} {ports[index][0]} {ports[index][1]} {len(flops)} {len(flops) % 2}\n')
        for position, inst in enumerate(flops):
            out.write(f'{position} {position % 2} {inst}\n')
print('scan_chains: lengths', ' '.join(str(n) for n in lengths))
