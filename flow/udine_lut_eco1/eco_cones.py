#!/usr/bin/env python3
# ============================================================================
# eco_cones.py : new registers and their fan-in cones
# ============================================================================

"""Lists the registers that the patched synthesis adds to the start netlist,
with every gate of their fan-in cones, as a cell file for the ECO stage.

A cone ends at a register of the start netlist, matched by its register name
(the name before '$', which synthesis may give another suffix), or at a port.
Cells of a cone are new, under the prefix eco1_; their registers keep the
synthesis names. The clock pins are left out, because the ECO clocks the new
registers from leaf buffers of the routed tree.
"""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    return instance.split("$", 1)[0]


def read_lef_outputs(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return outputs


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    ports = {}
    for direction, high, low, name in PORT.findall(body):
        if high:
            for bit in range(int(low), int(high) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        cells[plain(name)] = (master, {pin: plain(net) for pin, net in CONNECTION.findall(pins)})
    return ports, cells


def is_register(master):
    return master.startswith(("DFF", "SDF"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="netlist of the start database")
    parser.add_argument("patched", help="netlist of the patched synthesis")
    parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs, for the pin directions")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    outputs = read_lef_outputs(arguments.lef)
    start_ports, start_cells = read_netlist(arguments.start)
    ports, cells = read_netlist(arguments.patched)

    start_registers = {}
    for name, (master, _) in start_cells.items():
        if is_register(master):
            start_registers[register_name(name)] = name

    drivers = {}
    for name, (master, pins) in cells.items():
        if master not in outputs:
            sys.exit(f"eco_cones: master {master} of {name} has no LEF")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    new_registers = sorted(name for name, (master, _) in cells.items()
                           if is_register(master) and register_name(name) not in start_registers)
    if not new_registers:
        sys.exit("eco_cones: the patched netlist adds no register")
    lost = sorted(set(start_registers) - {register_name(name) for name, (master, _) in cells.items()
                                         if is_register(master)})

    # Walk back from every input pin of the new registers
    new_cells = set(new_registers)
    boundary = {}
    pending = []
    for name in new_registers:
        master, pins = cells[name]
        pending += [net for pin, net in pins.items() if pin not in outputs[master] and pin != "CLK"]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            if ports[net] != "input" or net not in start_ports:
                sys.exit(f"eco_cones: cone net {net} is a port the start netlist lacks")
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        driver, pin = drivers[net]
        master, pins = cells[driver]
        if is_register(master):
            if driver in new_cells:
                continue
            start = start_registers.get(register_name(driver))
            if start is None:
                sys.exit(f"eco_cones: register {driver} is in neither netlist")
            boundary[net] = ("inst", f"{start} {pin}")
            continue
        if driver in new_cells:
            continue
        new_cells.add(driver)
        pending += [net for pin, net in pins.items() if pin not in outputs[master]]

    # Cell file
    def new_name(name):
        return name if is_register(cells[name][0]) else arguments.prefix + name.strip("_")

    lines = ["# Generated by flow/udine_lut_eco1/eco_cones.py from the patched synthesis; do not edit.",
             f"# {len(new_registers)} registers, {len(new_cells) - len(new_registers)} gates, "
             f"{len(boundary)} cone inputs"]
    for register in lost:
        lines.append(f"lost {start_registers[register]}")
    for name in sorted(new_cells):
        master, pins = cells[name]
        lines.append(f"cell {new_name(name)} {master}")
        for pin, net in sorted(pins.items()):
            if pin == "CLK" and is_register(master):
                lines.append(f"clock {new_name(name)} {pin}")
            elif net in boundary:
                kind, where = boundary[net]
                lines.append(f"pin {new_name(name)} {pin} {kind} {where}")
            else:
                lines.append(f"pin {new_name(name)} {pin} net {arguments.prefix}net_{net.strip('_')}")
    open(arguments.output, "w").write("\n".join(lines) + "\n")
    print(f"eco_cones: {len(new_registers)} registers, {len(new_cells) - len(new_registers)} gates, "
          f"{len(boundary)} cone inputs, {len(lost)} start registers missing from the patched netlist")
    for net, (kind, where) in sorted(boundary.items()):
        print(f"eco_cones: cone input {where} ({kind})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
