#!/usr/bin/env python3
# ============================================================================
# cell_flavours.py : LVT and SLVT cell models from the kit's RVT ones
# ============================================================================

import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DIRECTION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)


def wrappers(text, flavour):
    """One module per RVT cell, named for the flavour, around the RVT model."""
    cells = []
    for module in MODULE.finditer(text):
        base, ports, body = module.group(1), module.group(3) or "", module.group(4)
        ports = [port.strip() for port in ports.split(",") if port.strip()]
        lines = [f"module {base}_ASAP7_75t_{flavour} ({', '.join(ports)});"]
        for direction in DIRECTION.finditer(body):
            lines.append(f"  {direction.group(1)} {' '.join(direction.group(2).split())};")
        connections = ", ".join(f".{port}({port})" for port in ports)
        lines.append(f"  {base}_ASAP7_75t_R rvt ({connections});")
        lines.append("endmodule")
        cells.append("\n".join(lines))
    return cells


def main():
    parser = argparse.ArgumentParser(description="LVT and SLVT wrappers of the kit's RVT cell models")
    parser.add_argument("models", nargs="+", help="kit RVT model files")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    cells = []
    for path in options.models:
        try:
            with open(path) as model:
                text = model.read()
        except OSError as problem:
            print(f"cell_flavours: FAIL, {problem}")
            return 1
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        for flavour in ("L", "SL"):
            cells += wrappers(text, flavour)
    if not cells:
        print("cell_flavours: FAIL, no RVT cell found")
        return 1

    with open(options.output, "w") as out:
        out.write("`timescale 1ns/10ps\n\n")
        out.write("\n\n".join(cells) + "\n")
    print(f"cell_flavours: {len(cells)} wrappers in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
