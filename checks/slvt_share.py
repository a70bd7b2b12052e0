#!/usr/bin/env python3
# ============================================================================
# slvt_share.py : SLVT share of the cells in a netlist or DEF
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter

# The specification's limit
LIMIT_PERCENT = 35.0

# Kit cell names end in the flavor: _SL, _L, _R (and _SRAM for the array cells)
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|SRAM|L|R)$")
FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

# Taps, fillers and decaps carry no logic and are left out of the count
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam",
}
INSTANCE = re.compile(
    r"^\s*([A-Za-z_][\w$]*)\s*(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)\s*\(",
    re.S,
)
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", re.S)
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_verilog(text):
    """Instances per module, as {module: Counter(master)}."""
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)|//[^\n]*", " ", text, flags=re.S)
    modules = {}
    for module in MODULE.finditer(text):
        cells = modules.setdefault(module.group(1), Counter())
        for statement in module.group(2).split(";")[1:]:
            words = statement.split()
            if not words or words[0] in VERILOG_KEYWORDS:
                continue
            instance = INSTANCE.match(statement)
            if instance:
                cells[instance.group(1)] += 1
    return modules


def flatten(modules, top):
    """Kit cells under top, with every submodule counted once per instance."""
    totals = Counter()
    for master, count in modules[top].items():
        if master in modules:
            for cell, below in flatten(modules, master).items():
                totals[cell] += count * below
        else:
            totals[master] += count
    return totals


def verilog_cells(paths, top):
    modules = {}
    for path in paths:
        with open_text(path) as netlist:
            modules.update(read_verilog(netlist.read()))
    if not modules:
        raise ValueError("no module found")
    if top is None:
        used = {master for cells in modules.values() for master in cells}
        roots = [name for name in modules if name not in used]
        if len(roots) != 1:
            raise ValueError(f"cannot tell the top module among {sorted(roots)}; give --top")
        top = roots[0]
    if top not in modules:
        raise ValueError(f"module {top} not found")
    return flatten(modules, top)


def def_cells(path):
    cells = Counter()
    inside = False
    with open_text(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                component = DEF_COMPONENT.match(line)
                if component:
                    cells[component.group(2)] += 1
    if not inside:
        raise ValueError("no COMPONENTS section")
    return cells


# ----------------------------------------------------------------------------
# Count and verdict
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of the kit cells in a netlist or DEF")
    parser.add_argument("layout", nargs="+",
                        help="one DEF, or gate-level Verilog files whose modules are joined (a partition's netlist counts once per instance)")
    parser.add_argument("--top", help="top module of a hierarchical netlist")
    options = parser.parse_args()
    inputs = " ".join(options.layout)

    try:
        if re.search(r"\.def(\.gz)?$", options.layout[0]):
            if len(options.layout) > 1:
                raise ValueError("give one DEF at a time")
            masters = def_cells(options.layout[0])
        else:
            masters = verilog_cells(options.layout, options.top)
    except (OSError, UnicodeDecodeError, ValueError, RecursionError) as problem:
        print(f"slvt_share: FAIL, {inputs} could not be read: {problem}")
        return 1

    flavors = Counter()
    physical = 0
    for master, count in masters.items():
        cell = KIT_CELL.match(master)
        if not cell:
            continue
        if PHYSICAL_ONLY.match(master):
            physical += count
            continue
        flavors[FLAVOR_NAMES[cell.group(1)]] += count

    total = sum(flavors.values())
    if total == 0:
        print(f"slvt_share: FAIL, no kit logic cells found in {inputs}")
        return 1

    share = 100.0 * flavors["SLVT"] / total
    for name in ("SLVT", "LVT", "RVT", "SRAM"):
        print(f"{name:<6} {flavors[name]:>9}  {100.0 * flavors[name] / total:6.2f}%")
    print(f"{'total':<6} {total:>9}  (taps, fillers and decaps left out: {physical})")
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"slvt_share: {verdict}, {share:.2f}% SLVT against the limit of {LIMIT_PERCENT:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
