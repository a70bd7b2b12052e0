#!/usr/bin/env python3
# ============================================================================
# scan_chain_map.py : chain files to the scan testbench's flop map
# ============================================================================

import argparse
import re
import sys

CHAIN = re.compile(r"^chain\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+([01])\s*$")
POSITION = re.compile(r"^(\d+)\s+([01])\s+(\S+)\s*$")


def read_chains(path):
    """[(scan bit, length, output parity, [(position, parity, instance)])]"""
    chains = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            chain = CHAIN.match(line)
            position = POSITION.match(line)
            if chain:
                scan_in, scan_out = int(chain.group(2)), int(chain.group(3))
                if scan_in != scan_out:
                    raise ValueError(f"{path}:{number}: scan_in[{scan_in}] ends on scan_out[{scan_out}]")
                chains.append((scan_in, int(chain.group(4)), int(chain.group(5)), []))
            elif position and chains:
                chains[-1][3].append((int(position.group(1)), int(position.group(2)), position.group(3)))
            else:
                raise ValueError(f"{path}:{number}: unexpected line '{line}'")
    for scan_bit, length, parity, flops in chains:
        if len(flops) != length or [flop[0] for flop in flops] != list(range(length)):
            raise ValueError(f"{path}: chain on scan_in[{scan_bit}] lists {len(flops)} positions, not 0 to {length - 1}")
    if not chains:
        raise ValueError(f"{path}: no chain")
    return chains


def main():
    parser = argparse.ArgumentParser(description="scan chain map for the netlist scan testbench")
    parser.add_argument("--lane", required=True, help="chain file of the lane")
    parser.add_argument("--top", required=True, help="chain file of the top")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--lane-bits", type=int, default=6, help="scan bits of one lane")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    try:
        lane_chains = read_chains(options.lane)
        top_chains = read_chains(options.top)
    except (OSError, ValueError) as problem:
        print(f"scan_chain_map: FAIL, {problem}")
        return 1

    # Every chain by its scan bit at the top, with the flops' paths below dut
    chains = {}
    for lane in range(options.lanes):
        for scan_bit, length, parity, flops in lane_chains:
            bit = options.lane_bits * lane + scan_bit
            chains[bit] = (length, parity, [(position, flop_parity, f"u_lane{lane}.\\{name} ")
                                            for position, flop_parity, name in flops])
    for scan_bit, length, parity, flops in top_chains:
        if scan_bit in chains:
            print(f"scan_chain_map: FAIL, scan bit {scan_bit} is used by a lane and by the top")
            return 1
        chains[scan_bit] = (length, parity, [(position, flop_parity, f"\\{name} ")
                                             for position, flop_parity, name in flops])
    bits = sorted(chains)
    if bits != list(range(len(bits))):
        print(f"scan_chain_map: FAIL, scan bits {bits} are not 0 to {len(bits) - 1}")
        return 1

    flops = [(bit, position, parity, path) for bit in bits for position, parity, path in chains[bit][2]]
    with open(options.output, "w") as out:
        out.write(f"localparam int CHAINS = {len(bits)};\n")
        out.write(f"localparam int FLOPS  = {len(flops)};\n\n")
        out.write("localparam int CHAIN_LENGTH [CHAINS] = '{" +
                  ", ".join(str(chains[bit][0]) for bit in bits) + "};\n")
        out.write("localparam bit CHAIN_PARITY [CHAINS] = '{" +
                  ", ".join(str(chains[bit][1]) for bit in bits) + "};\n\n")
        out.write("localparam int FLOP_CHAIN [FLOPS] = '{" +
                  ", ".join(str(flop[0]) for flop in flops) + "};\n")
        out.write("localparam int FLOP_POSITION [FLOPS] = '{" +
                  ", ".join(str(flop[1]) for flop in flops) + "};\n")
        out.write("localparam bit FLOP_PARITY [FLOPS] = '{" +
                  ", ".join(str(flop[2]) for flop in flops) + "};\n\n")
        out.write("logic flop_qn [FLOPS];\n")
        for index, flop in enumerate(flops):
            out.write(f"assign flop_qn[{index}] = dut.{flop[3]}.QN;\n")
    print(f"scan_chain_map: {len(bits)} chains, {len(flops)} flops in {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
