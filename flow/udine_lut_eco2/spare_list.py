#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare list of the ECO top, used spares marked
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('start_list', help="spare list of release 2.0's top")
parser.add_argument('def_file', help="the ECO top's final DEF")
parser.add_argument('connections')
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

# Orientations as the database names them
orients = {'N': 'R0', 'S': 'R180', 'FN': 'MY', 'FS': 'MX', 'W': 'R90', 'E': 'R270', 'FW': 'MXR90', 'FE': 'MYR90'}

# Spares of the start, unchanged in place and master
rows = [line.split() for line in open(args.start_list) if line.strip() and not line.startswith('#')]
text = open(args.def_file).read()
components = {}
for match in re.finditer(r'^    - (\S+) (\S+)(?: \+ \w+ \w+)* \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)', text, re.M):
    components[match.group(1).replace('\\', '')] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                      orients[match.group(5)])

# A used spare is named by the net that its output drives
outputs = {'Y', 'QN'}
used = {}
for line in open(args.connections):
    if line.strip() and not line.startswith('#'):
        inst, pin, net = line.split()
        if inst.startswith('spare_') and pin in outputs:
            used[inst] = net

with open(args.output, 'w') as out:
    out.write('# Spare cells of udine_lut after the release 2.1 ECO, written by flow/udine_lut_eco2/spare_list.py\n')
    out.write('# instance group region function master x_um y_um orient dont_touch layers use\n')
    for row in rows:
        name, master, x_um, y_um, orient = row[0], row[4], float(row[5]), float(row[6]), row[7]
        if name not in components:
            raise SystemExit(f'spare_list: {name} is not in {args.def_file}')
        now = components[name]
        if (now[0], now[1], now[2], now[3]) != (master, round(x_um * 1000), round(y_um * 1000), orient):
            raise SystemExit(f'spare_list: {name} moved or changed master: {now}')
        out.write('%-28s %-20s %-10s %-6s %-22s %9.3f %9.3f %-3s %s %s %s\n'
                  % (name, row[1], row[2], row[3], master, x_um, y_um, orient, row[8], row[9], used.pop(name, '-')))
if used:
    raise SystemExit(f'spare_list: used cells not in the start list: {sorted(used)}')
