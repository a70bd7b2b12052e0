#!/usr/bin/env python3
# ============================================================================
# drop_map.py : picture of a static drop analysis
# ============================================================================

import argparse
import csv
import subprocess
import sys


def read_nodes(path, supply):
    nodes = []
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, ValueError):
                sys.exit(f"{path}: unreadable line {row}")
            nodes.append((x, y, abs(volts - supply)))
    if not nodes:
        sys.exit(f"{path}: no nodes")
    return nodes


# Blue through green and yellow to red
def colour(fraction):
    stops = [(0.0, (20, 30, 120)), (0.35, (30, 150, 60)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description="Draw the worst drop of each bin of a layout.")
    parser.add_argument("--vdd", required=True, help="VDD voltage file of the analysis")
    parser.add_argument("--vss", required=True, help="VSS voltage file of the analysis")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--side", type=float, required=True, help="die side, um")
    parser.add_argument("--bin", type=float, default=1.0, help="bin, um")
    parser.add_argument("--scale-mv", type=float, required=True, help="drop drawn in red, mV")
    parser.add_argument("--scale-pixels", type=int, default=4)
    parser.add_argument("-o", "--output", required=True, help="PNG file")
    arguments = parser.parse_args()

    count = int(arguments.side / arguments.bin) + 1
    worst = [[0.0] * count for _ in range(count)]
    for path, supply in ((arguments.vdd, arguments.supply), (arguments.vss, 0.0)):
        for x, y, drop in read_nodes(path, supply):
            column = min(int(x / arguments.bin), count - 1)
            row = min(int(y / arguments.bin), count - 1)
            worst[row][column] = max(worst[row][column], drop)

    pixels = arguments.scale_pixels
    lines = []
    for row in reversed(range(count)):
        line = bytearray()
        for column in range(count):
            drop_mv = 1000 * worst[row][column]
            line += bytes(colour(drop_mv / arguments.scale_mv)) * pixels
        lines.extend([bytes(line)] * pixels)
    header = f"P6 {count * pixels} {count * pixels} 255\n".encode()
    picture = header + b"".join(lines)
    subprocess.run(["magick", "ppm:-", "-colors", "64", f"PNG8:{arguments.output}"],
                   input=picture, check=True)
    peak = max(max(row) for row in worst)
    print(f"{arguments.output}: worst {1000 * peak:.3f} mV, red at {arguments.scale_mv} mV")


if __name__ == "__main__":
    main()
