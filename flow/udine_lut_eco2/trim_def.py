#!/usr/bin/env python3
# ============================================================================
# trim_def.py : listed wiring taken off nets of the patched DEF
# ============================================================================

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument('patched', help='DEF written after the pins moved')
parser.add_argument('trims', help='net and shape on each line')
parser.add_argument('-o', '--output', required=True)
args = parser.parse_args()


def normal(text):
    return ' '.join(text.split())


trims = {}
for line in open(args.trims):
    if not line.strip() or line.startswith('#'):
        continue
    net, shape = line.split(None, 1)
    trims.setdefault(net, []).append(normal(shape))
if not trims:
    raise SystemExit('trim_def: no trims listed')

text = open(args.patched).read()
nets = re.search(r'\nNETS \d+ ;\n(.*?)\nEND NETS\n', text, re.S)
if not nets:
    raise SystemExit('trim_def: no NETS section')
body = nets.group(1)

for net, shapes in trims.items():
    match = re.search(r'^    - %s .*?;$' % re.escape(net), body, re.S | re.M)
    if not match:
        raise SystemExit(f'trim_def: no net {net}')
    entry = match.group(0)

    # One shape per line, the first behind + ROUTED
    lines = entry.split('\n')
    kept = []
    removed = []
    for line in lines:
        stripped = line.strip().rstrip(';').strip()
        shape = re.sub(r'^(\+ ROUTED|NEW) ', '', stripped)
        if re.match(r'^(\+ ROUTED|NEW) ', stripped) and normal(shape) in shapes:
            removed.append(normal(shape))
            continue
        kept.append(line)
    for shape in shapes:
        count = removed.count(shape)
        if count != 1:
            raise SystemExit(f'trim_def: {net} holds {count} copies of "{shape}", expected one')

    # The first kept shape takes + ROUTED, and the entry still ends with ;
    routed = [i for i, line in enumerate(kept) if re.match(r'^\s*(\+ ROUTED|NEW) ', line)]
    if not routed:
        raise SystemExit(f'trim_def: {net} would lose all its wiring')
    first = routed[0]
    kept[first] = re.sub(r'^(\s*)NEW ', r'\1+ ROUTED ', kept[first])
    if not kept[-1].rstrip().endswith(';'):
        kept[-1] = kept[-1].rstrip() + ' ;'
    trimmed = '\n'.join(kept)
    body = body.replace(entry, trimmed, 1)
    print(f'trim_def: {net} loses {len(removed)} shapes')

with open(args.output, 'w') as out:
    out.write(text[:nets.start(1)] + body + text[nets.end(1):])
