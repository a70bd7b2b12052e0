#!/usr/bin/env python3
# ============================================================================
# splice_def.py : routed ECO nets into the patched DEF
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('patched', help='DEF with every held wire, touched nets unrouted')
parser.add_argument('routed', help='DEF of the routing session')
parser.add_argument('--nets', required=True, help='list of the touched nets')
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()

touched = [line.split()[0] for line in open(args.nets) if line.strip()]


def section(text, name):
    match = re.search(r'\n%s (\d+) ;\n(.*?)\nEND %s\n' % (name, name), text, re.S)
    if not match:
        raise SystemExit(f'splice_def: no {name} section')
    return match


def entries(body):
    found = {}
    for match in re.finditer(r'^    - (\S+) .*?;$', body, re.S | re.M):
        found[match.group(1).replace('\\', '')] = match.group(0)
    return found


patched = open(args.patched).read()
routed = open(args.routed).read()

# Nets
patched_nets = section(patched, 'NETS')
routed_nets = entries(section(routed, 'NETS').group(2))
body = patched_nets.group(2)
old_entries = entries(body)
for name in touched:
    if name not in old_entries or name not in routed_nets:
        raise SystemExit(f'splice_def: net {name} missing from a DEF')
    if '+ ROUTED' in old_entries[name]:
        raise SystemExit(f'splice_def: net {name} is still wired in the patched DEF')
    if '+ ROUTED' not in routed_nets[name]:
        raise SystemExit(f'splice_def: net {name} was not routed')
    body = body.replace(old_entries[name], routed_nets[name], 1)
spliced = patched[:patched_nets.start(2)] + body + patched[patched_nets.end(2):]

# Vias that the router added
routed_vias = section(routed, 'VIAS') if '\nVIAS ' in routed else None
if routed_vias:
    new_vias = entries(routed_vias.group(2))
    if '\nVIAS ' in spliced:
        vias = section(spliced, 'VIAS')
        known = entries(vias.group(2))
        added = [text for name, text in new_vias.items() if name not in known]
        if added:
            count = int(vias.group(1)) + len(added)
            text = vias.group(2) + '\n' + '\n'.join(added)
            spliced = spliced[:vias.start()] + f'\nVIAS {count} ;\n{text}\nEND VIAS\n' + spliced[vias.end():]
    elif new_vias:
        raise SystemExit('splice_def: the router added vias and the patched DEF has no VIAS section')

open(args.output, 'w').write(spliced)
print(f'splice_def: {len(touched)} nets spliced into {args.output}')
