#!/usr/bin/env python3
# ============================================================================
# netlist_fault.py : plants test-logic faults in routed netlists
# ============================================================================

import argparse
import os
import re
import sys

CHAIN = re.compile(r"^chain\s+(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+\d+\s+[01]\s*$")
POSITION = re.compile(r"^(\d+)\s+[01]\s+(\S+)\s*$")


class FaultError(Exception):
    pass


# ============================================================================
# Netlist text
# ============================================================================

def read(path):
    with open(path) as stream:
        return stream.read()


def replace_file(path, text):
    # Write a new file and rename it over the old one, so that a hard link
    # into another build folder is never written through
    temporary = f"{path}.fault"
    with open(temporary, "w") as stream:
        stream.write(text)
    os.replace(temporary, path)


def find_instance(text, name):
    """(start, end) of the statement that instantiates name."""
    pattern = re.compile(r"(?m)^[ \t]*[A-Za-z_]\w*[ \t]+\\?" + re.escape(name) + r"[ \t]+\(")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise FaultError(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    end = text.find(");", start)
    if end < 0:
        raise FaultError(f"instance {name} has no end")
    return start, end + 2


def pin_net(statement, pin):
    found = re.findall(r"\." + re.escape(pin) + r"\(([^(){}]*)\)", statement)
    if len(found) != 1 or not found[0].strip():
        raise FaultError(f"pin {pin} is not connected to one net")
    return found[0].strip()


def set_pin(statement, pin, net):
    connection = re.compile(r"\." + re.escape(pin) + r"\([^(){}]*\)")
    return connection.sub(lambda match: f".{pin}({net})", statement, count=1)


def edit_instance(text, name, pin, net):
    start, end = find_instance(text, name)
    statement = text[start:end]
    old = pin_net(statement, pin)
    return text[:start] + set_pin(statement, pin, net) + text[end:], old


def chain_flop(path, chain, position):
    """Instance at a position of a chain, by the chain's index in the file."""
    current = None
    with open(path) as stream:
        for line in stream:
            header = CHAIN.match(line)
            if header:
                current = int(header.group(1))
                continue
            entry = POSITION.match(line)
            if entry and current == chain and int(entry.group(1)) == position:
                return entry.group(2)
    raise FaultError(f"{path} has no position {position} in chain {chain}")


# ============================================================================
# Faults
# ============================================================================

def register_output(text, half, name):
    register = re.search(r"\\(" + re.escape(f"{half}.{name}") + r"\$\S*)\s+\(", text)
    if not register:
        raise FaultError(f"no {name} register in {half}")
    return pin_net(text[slice(*find_instance(text, register.group(1)))], "QN")


def second_sram_mux(options):
    text = read(options.netlist)
    start, end = find_instance(text, options.macro)
    statement = text[start:end]
    functional = pin_net(statement, options.pin)
    half = options.macro.rsplit(".u_sram.", 1)[0]
    select_n = register_output(text, half, options.select)
    other = register_output(text, half, options.other)

    # Second mux between the BIST mux and another register of the half
    added = (" wire fault_select;\n"
             " wire fault_mux;\n"
             f" INVx1_ASAP7_75t_R fault_select_inverter (.A({select_n}),\n"
             "    .Y(fault_select));\n"
             f" AO22x1_ASAP7_75t_R fault_second_mux (.A1({select_n}),\n"
             f"    .A2({functional}),\n"
             "    .B1(fault_select),\n"
             f"    .B2({other}),\n"
             "    .Y(fault_mux));\n")
    statement = set_pin(statement, options.pin, "fault_mux")
    replace_file(options.netlist, text[:start] + added + statement + text[end:])
    print(f"netlist_fault: second mux ahead of {options.macro} {options.pin} (was {functional}), "
          f"selected by {options.select}")


def cut_chain(options):
    flop = chain_flop(options.chains, options.chain, options.position)
    text, old = edit_instance(read(options.netlist), flop, "SI", "")
    replace_file(options.netlist, text)
    print(f"netlist_fault: SI of {flop} (chain {options.chain}, position {options.position}) "
          f"cut from {old}")


def registered_scan_enable(options):
    flop = chain_flop(options.chains, options.chain, options.position)
    text = read(options.netlist)
    start, end = find_instance(text, flop)
    state = pin_net(text[start:end], "QN")
    text, old = edit_instance(text, options.lane, "scan_en", state)
    replace_file(options.netlist, text)
    print(f"netlist_fault: scan_en of {options.lane} taken from {flop} (chain {options.chain}, "
          f"position {options.position}) in place of {old}")


def drop_lane_compare(options):
    lane = read(options.lane_netlist)
    module = re.search(r"(?ms)^module lut_lane \(.*?^endmodule\s*$", lane)
    if not module:
        raise FaultError(f"no module lut_lane in {options.lane_netlist}")
    copy = module.group(0).replace("module lut_lane (", f"module {options.module} (", 1)

    # The compare strobe of every bank held low, so no mismatch is flagged
    strobes = re.findall(r"(?m)^[ \t]*\w+[ \t]+\\(g_bank\[\d+\]\.u_bank\.compare_capture\S*)[ \t]+\(", copy)
    if len(strobes) != options.banks:
        raise FaultError(f"{len(strobes)} compare strobes in lut_lane, {options.banks} expected")
    for strobe in strobes:
        start, end = find_instance(copy, strobe)
        copy = copy[:start] + set_pin(copy[start:end], "D", "1'b0") + copy[end:]

    top = read(options.top_netlist)
    start, end = find_instance(top, options.lane)
    statement = top[start:end]
    if not statement.lstrip().startswith("lut_lane "):
        raise FaultError(f"{options.lane} is not a lut_lane")
    statement = statement.replace("lut_lane ", f"{options.module} ", 1)
    replace_file(options.top_netlist, top[:start] + statement + top[end:] + "\n" + copy + "\n")
    print(f"netlist_fault: {options.lane} is {options.module}, with {len(strobes)} compare strobes held low")


# ============================================================================
# Command line
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="plant a fault in a routed netlist, in place")
    faults = parser.add_subparsers(dest="fault", required=True)

    mux = faults.add_parser("second-sram-mux", help="a second 2:1 mux ahead of one SRAM input")
    mux.add_argument("netlist")
    mux.add_argument("--macro", default="g_bank[3].u_bank.g_half[0].u_sram.u_macro")
    mux.add_argument("--pin", default="ce_in")
    mux.add_argument("--select", default="we_s5")
    mux.add_argument("--other", default="ce_s5")
    mux.set_defaults(run=second_sram_mux)

    cut = faults.add_parser("cut-chain", help="leave the scan input of one chain flop open")
    cut.add_argument("netlist")
    cut.add_argument("chains")
    cut.add_argument("--chain", type=int, default=0)
    cut.add_argument("--position", type=int, required=True)
    cut.set_defaults(run=cut_chain)

    enable = faults.add_parser("registered-scan-enable", help="a lane's scan_en from a chain flop")
    enable.add_argument("netlist")
    enable.add_argument("chains")
    enable.add_argument("--lane", default="u_lane1")
    enable.add_argument("--chain", type=int, default=0)
    enable.add_argument("--position", type=int, required=True)
    enable.set_defaults(run=registered_scan_enable)

    compare = faults.add_parser("drop-lane-compare", help="one lane without its MBIST compare")
    compare.add_argument("top_netlist")
    compare.add_argument("lane_netlist")
    compare.add_argument("--lane", default="u_lane2")
    compare.add_argument("--module", default="lut_lane_without_compare")
    compare.add_argument("--banks", type=int, default=8)
    compare.set_defaults(run=drop_lane_compare)

    options = parser.parse_args()
    try:
        options.run(options)
    except (OSError, FaultError) as problem:
        print(f"netlist_fault: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
