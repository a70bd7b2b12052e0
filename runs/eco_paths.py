#!/usr/bin/env python3
# ============================================================================
# eco_paths.py : path table of the release 2.1 ECO
# ============================================================================

# Reads the summaries of make eco-timing (build/udine_lut_eco2/timing) for
# release 2.0's top and the ECO's, before wiring (placement estimate) and
# after (extraction), and prints the worst slack to each new endpoint and
# through each touched net as a table.

import argparse
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument('timing', help='folder of the eco-timing runs')
args = parser.parse_args()

RUNS = [('base', '6_final', 'placement'), ('eco2', '1_patch', 'placement'),
        ('base', '6_final', 'extraction'), ('eco2', '6_final', 'extraction')]
HEADS = ['2.0 est.', '2.1 est.', '2.0 ext.', '2.1 ext.']


def read(path):
    table = {}
    mode = None
    for line in open(path):
        head = re.match(r'(\w+)\s+(slow|fast)\s+(max|min)', line)
        if head:
            mode = head.group(1)
            continue
        item = re.match(r'\s+(to|through)\s+(\S+)\s+(\S+)', line)
        if item:
            value = None if item.group(3) == '-' else float(item.group(3))
            key = item.group(2)
            previous = table.get(key)
            if value is not None and (previous is None or value < previous[0]):
                table[key] = (value, mode)
            elif key not in table:
                table[key] = (None, mode)
    return table


def column(period, check):
    cells = []
    for variant, stage, parasitics in RUNS:
        folder = os.path.join(args.timing, f'{variant}_{stage}_{parasitics}_{period}')
        files = ['func_slow.txt'] if check == 'setup' else ['func_fast.txt', 'shift_fast.txt', 'capture_fast.txt']
        merged = {}
        for name in files:
            path = os.path.join(folder, name)
            if not os.path.exists(path):
                raise SystemExit(f'eco_paths: {path} is missing')
            for key, (value, mode) in read(path).items():
                if key not in merged or (value is not None and (merged[key][0] is None or value < merged[key][0])):
                    merged[key] = (value, mode)
        cells.append(merged)
    return cells


def table(period, check):
    cells = column(period, check)
    keys = list(cells[-1])
    width = max(len(key) for key in keys)
    rule = '=' * width + '  ' + '  '.join('=' * 8 for _ in HEADS)
    print(rule)
    print(f'{"Endpoint or net":<{width}}  ' + '  '.join(f'{head:>8}' for head in HEADS))
    print(rule)
    for key in keys:
        values = []
        for run in cells:
            value = run.get(key, (None, None))[0]
            values.append(f'{value:8.1f}' if value is not None else f'{"-":>8}')
        print(f'{key:<{width}}  ' + '  '.join(values))
    print(rule)


for period in ('833.333', '941.176'):
    print(f'\nSetup slack in ps at SS, clk period {period} ps:\n')
    table(period, 'setup')
print('\nHold slack in ps at FF, worst of func, shift and capture (the same at both periods):\n')
table('833.333', 'hold')
