#!/usr/bin/env python3
"""Tables of the setup paths that a faster grade shortens, by stage and kind.

Reads two endpoint lists written by flow/common/stage_paths.tcl from one
routed layout, one timed at the specification's grade and one at a faster
grade, keeps the endpoints with less than --bound ps of slack at the first,
and prints an RST table: kind, start and end group, endpoints, worst slack at
each grade. Lane registers are grouped by their stage suffix (_sN).

  stage_paths.py --level lane --bound 108 slow.tsv fast.tsv
"""

import argparse
import collections
import re
import sys


def load(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"stage_paths: {path}:{number}: not 'slack start end': {line!r}")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"stage_paths: {path}:{number}: slack '{fields[0]}' is not a number")
            table[fields[2]] = (slack, fields[1])
    if not table:
        sys.exit(f"stage_paths: {path}: no endpoint")
    return table


def register(name):
    """Group of a pin or port: the register without its bit index."""
    name = re.sub(r"/(D|SI|SE|QN|Q|CLK|ENA|SE)$", "", name)
    name = re.sub(r"\$_\w+$", "", name)
    name = re.sub(r"g_channel\[\d\]", "g_channel[n]", name)
    name = re.sub(r"u_lane\d", "u_laneN", name)
    return re.sub(r"\[\d+\]", "", name)


def lane_kind(start, end):
    """Start and end as given: a port's name has no pin part."""
    start_port, end_port = "/" not in start, "/" not in end
    if start_port and end_port:
        return "pin to pin"
    if start_port:
        return "input pin"
    if end_port:
        return "output pin"
    stages = [re.search(r"_s(\d+)$", register(side)) for side in (start, end)]
    if all(stages):
        return f"stage {stages[0].group(1)} to {stages[1].group(1)}"
    return "other"


def top_kind(start, end):
    sides = start + " " + end
    if "scan_" in sides:
        return "scan"
    if "pix_" in sides and "u_laneN" not in sides:
        return "pixel port"
    if "u_laneN/" in sides:
        return "spine"
    if re.search(r"\breg_|u_bridge_host", sides):
        return "register port or crossing"
    return "top internal"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", choices=("lane", "top"), required=True)
    parser.add_argument("--bound", type=float, required=True, help="slack bound at the first grade, ps")
    parser.add_argument("--fast-bound", type=float, help="also keep endpoints below this slack at the second grade, ps")
    parser.add_argument("--names", default="941 ps,833 ps", help="the two grades' column names")
    parser.add_argument("slow", help="endpoints timed at the specification's grade")
    parser.add_argument("fast", help="endpoints timed at the faster grade")
    arguments = parser.parse_args()

    slow, fast = load(arguments.slow), load(arguments.fast)
    kind = lane_kind if arguments.level == "lane" else top_kind
    groups = collections.defaultdict(list)
    for end, (slack, start) in slow.items():
        if end not in fast:
            sys.exit(f"stage_paths: {end} is below the bound at the first grade and missing at the second")
        fast_slack = fast[end][0]
        if slack >= arguments.bound and (arguments.fast_bound is None or fast_slack >= arguments.fast_bound):
            continue
        start_group, end_group = register(start), register(end)
        groups[(kind(start, end) if arguments.level == "lane" else kind(start_group, end_group), start_group, end_group)].append((slack, fast[end][0]))

    names = arguments.names.split(",")
    rows = [("Kind", "From", "To", "Endpoints", f"Worst at {names[0]}", f"Worst at {names[1]}")]
    for (group_kind, start, end), slacks in sorted(groups.items(), key=lambda item: min(s[1] for s in item[1])):
        rows.append((group_kind, start, end, str(len(slacks)),
                     f"{min(s[0] for s in slacks):+.1f}", f"{min(s[1] for s in slacks):+.1f}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    total = sum(len(slacks) for slacks in groups.values())
    also = f", or below {arguments.fast_bound:g} ps at {names[1]}" if arguments.fast_bound is not None else ""
    print(f"\n{total} endpoints below {arguments.bound:g} ps at {names[0]}{also}.")


if __name__ == "__main__":
    main()
