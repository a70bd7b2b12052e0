#!/usr/bin/env python3
# ============================================================================
# check_eco.py : mask, chain and spare lists of a metal-only ECO
# ============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def fail(message):
    print(f"check_eco: {message}", file=sys.stderr)
    sys.exit(1)


def read_lines(path):
    try:
        return Path(path).read_text().splitlines()
    except OSError:
        fail(f"{path} is missing")


def layer_set(text):
    layers = set()
    for part in text.split(","):
        match = re.fullmatch(r"([A-Z]+)(\d+)(?:-\1(\d+))?", part.strip())
        if not match:
            fail(f"layer range '{part}' is not written as M1-M7 or V1")
        first = int(match.group(2))
        last = int(match.group(3) or first)
        layers |= {f"{match.group(1)}{level}" for level in range(first, last + 1)}
    return layers


def layer_order(name):
    match = re.fullmatch(r"([MV])(\d+)", name)
    return (int(match.group(2)), match.group(1)) if match else (99, name)


# ----------------------------------------------------------------------------
# Mask list
# ----------------------------------------------------------------------------

# Rows whose GDS column is '-' count cells, instances and arrays. Via cells
# are placed as instances, so those rows change with every via layer and are
# not judged.
def check_masks(path, gds, allowed):
    lines = read_lines(path)
    if not lines or f"Masks of {gds} against " not in lines[0]:
        fail(f"{path} is not a mask list of {gds}")

    changed, layers = [], 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 5 or fields[2] not in ("changed", "unchanged")
                or not fields[3].isdigit() or not re.fullmatch(r"\d+\.\d+", fields[4])):
            fail(f"{path}, line {number}: '{line}' is not a mask row")
        name, layer, status = fields[:3]
        if layer == "-":
            continue
        layers += 1
        if status == "changed":
            base = name.split(".")[0]
            if base not in allowed:
                fail(f"{path}: {name} ({layer}) changed, outside the metal-only layers")
            changed.append(name)

    if layers == 0:
        fail(f"{path} lists no layer")
    if not changed:
        fail(f"{path} changes no mask")
    changed.sort(key=layer_order)
    return f"Masks changed: {' '.join(changed)}, {layers - len(changed)} of {layers} layers unchanged"


# ----------------------------------------------------------------------------
# Spare list
# ----------------------------------------------------------------------------

def check_spares(path):
    lines = read_lines(path)
    header = [line for line in lines if line.startswith("# instance ")]
    if not header or header[0].split()[-1] != "use":
        fail(f"{path} has no use column")
    columns = len(header[0].split()) - 1

    used, flops = Counter(), {}
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != columns:
            fail(f"{path}, line {number}: {len(fields)} columns, the header gives {columns}")
        instance, function, use = fields[0], fields[3], fields[-1]
        if function == "flop":
            flops[instance] = use
        if use != "-":
            used[function] += 1

    cells = sum(1 for line in lines if line.strip() and not line.startswith("#"))
    if not used:
        fail(f"{path} lists no used spare")
    kinds = ", ".join(f"{function} {count}" for function, count in sorted(used.items()))
    return flops, f"Spares used: {sum(used.values())} of {cells} ({kinds})"


# ----------------------------------------------------------------------------
# Chain list against the netlist
# ----------------------------------------------------------------------------

# Every scan flop of the netlist is either on a chain or an unused spare,
# which stays off the chains.
def check_chains(path, netlist, flops):
    chains, place = [], {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "chain" and len(fields) == 6 and fields[4].isdigit():
            chains.append({"index": fields[1], "length": int(fields[4]), "parity": fields[5], "flops": []})
        elif len(fields) == 3 and fields[0].isdigit() and chains:
            chain = chains[-1]
            if int(fields[0]) != len(chain["flops"]) or fields[1] != str(int(fields[0]) % 2):
                fail(f"{path}, line {number}: position {fields[0]} with parity {fields[1]} out of order")
            if fields[2] in place:
                fail(f"{path}: {fields[2]} lies on chain {place[fields[2]]} and chain {chain['index']}")
            place[fields[2]] = chain["index"]
            chain["flops"].append(fields[2])
        else:
            fail(f"{path}, line {number}: '{line}' is no chain or position")

    if not chains:
        fail(f"{path} lists no chain")
    for chain in chains:
        if len(chain["flops"]) != chain["length"] or chain["parity"] != str(chain["length"] % 2):
            fail(f"{path}: chain {chain['index']} gives length {chain['length']} and parity {chain['parity']}, "
                 f"and lists {len(chain['flops'])} flops")

    scan_flops = set()
    for line in read_lines(netlist):
        match = re.match(r"\s*SDFH\w*\s+\\?(\S+)\s*\(", line)
        if match:
            scan_flops.add(match.group(1))
    if not scan_flops:
        fail(f"{netlist} holds no scan flop")

    off_chain = scan_flops - set(place) - {name for name, use in flops.items() if use == "-"}
    if off_chain:
        fail(f"{len(off_chain)} scan flops of {netlist} are on no chain and no unused spare, "
             f"such as {sorted(off_chain)[0]}")
    missing = set(place) - scan_flops
    if missing:
        fail(f"{len(missing)} flops of {path} are no scan flop of {netlist}, such as {sorted(missing)[0]}")
    idle = {name for name, use in flops.items() if use == "-"} & set(place)
    if idle:
        fail(f"unused spare flop {sorted(idle)[0]} lies on a chain")

    lengths = " ".join(str(chain["length"]) for chain in chains)
    ends = ", ".join(f"{chain['index']} {chain['flops'][-1]}" for chain in chains)
    return [f"Scan chains: {len(chains)}, lengths {lengths}, {len(place)} flops",
            f"Chain ends: {ends}"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--masks", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    masks = check_masks(args.masks, args.gds, layer_set(args.layers))
    flops, spares = check_spares(args.spares)
    chains = check_chains(args.chains, args.netlist, flops)
    for line in [masks, spares, *chains]:
        print(line)


if __name__ == "__main__":
    main()
