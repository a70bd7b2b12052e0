#!/usr/bin/env python3
# ============================================================================
# workload_mix.py : workload cycle mix and SRAM clock edge power
# ============================================================================

import argparse
import json
import re
import sys
import tomllib

LANES = 4
SRAMS_PER_LANE = 16
CATEGORIES = ("streaming", "mbist", "download", "idle")
TITLES = {"streaming": "Streaming", "mbist": "MBIST", "download": "Download", "idle": "Idle"}
MONITOR_ORDER = ("mbist", "download", "streaming", "idle")

MACRO_CLOCK = "g_bank[{bank}].u_bank.g_half[{half}].u_sram.u_macro.clk"


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Monitor table
# ----------------------------------------------------------------------------

def integer(text, line_number):
    if not re.fullmatch(r"\d+", text):
        raise CheckError(f"line {line_number}: '{text}' is not a count")
    return int(text)


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].strip() != "workload_mix 1":
        raise CheckError(f"{path}: no 'workload_mix 1' header")

    table = {"categories": {}, "macros": {}, "path": path}
    ended = False
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if ended:
            raise CheckError(f"{path} line {number}: text after 'end'")
        if not words:
            continue
        key = words[0]
        if key == "end" and len(words) == 1:
            ended = True
        elif key in ("end_time_ns", "period_ns") and len(words) == 2:
            try:
                table[key] = float(words[1])
            except ValueError:
                raise CheckError(f"{path} line {number}: '{words[1]}' is not a number")
        elif key == "clk_edges" and len(words) == 2:
            table[key] = integer(words[1], number)
        elif key == "category" and len(words) == 6 and words[1] in CATEGORIES:
            if words[1] in table["categories"]:
                raise CheckError(f"{path} line {number}: category {words[1]} given twice")
            cycles, lane_edges, top_edges, beats = (integer(word, number) for word in words[2:])
            table["categories"][words[1]] = {"cycles": cycles, "lane_edges": lane_edges,
                                             "top_edges": top_edges, "beats": beats}
        elif words[:3] == ["within", "streaming", "full_pipeline"] and len(words) == 6:
            cycles, lane_edges, top_edges = (integer(word, number) for word in words[3:])
            table["full"] = {"cycles": cycles, "lane_edges": lane_edges, "top_edges": top_edges}
        elif words[:3] == ["within", "idle", "reset"] and len(words) == 4:
            table["reset_cycles"] = integer(words[3], number)
        elif key == "macro" and len(words) == 9:
            lane, sram = integer(words[1], number), integer(words[2], number)
            if lane >= LANES or sram >= SRAMS_PER_LANE or (lane, sram) in table["macros"]:
                raise CheckError(f"{path} line {number}: macro {lane} {sram} out of range or repeated")
            counts = [integer(word, number) for word in words[3:]]
            table["macros"][(lane, sram)] = {
                "edges": dict(zip(MONITOR_ORDER, counts[:4])), "full": counts[4], "unknown": counts[5]}
        else:
            raise CheckError(f"{path} line {number}: cannot parse '{line.strip()}'")

    # Completeness
    if not ended:
        raise CheckError(f"{path}: no 'end' line, the table is cut short")
    for key in ("end_time_ns", "period_ns", "clk_edges", "full", "reset_cycles"):
        if key not in table:
            raise CheckError(f"{path}: no {key} line")
    missing = [name for name in CATEGORIES if name not in table["categories"]]
    if missing:
        raise CheckError(f"{path}: no category line for {', '.join(missing)}")
    if len(table["macros"]) != LANES * SRAMS_PER_LANE:
        raise CheckError(f"{path}: {len(table['macros'])} macro lines, {LANES * SRAMS_PER_LANE} expected")
    return table


# ----------------------------------------------------------------------------
# Consistency of one table
# ----------------------------------------------------------------------------

def check_table(table):
    problems = []
    categories = table["categories"]
    macros = table["macros"]
    name = table["path"]

    total = sum(row["cycles"] for row in categories.values())
    if total != table["clk_edges"]:
        problems.append(f"{name}: categories hold {total} cycles, clk has {table['clk_edges']} edges")

    for category, row in categories.items():
        lane_sum = sum(macros[(0, sram)]["edges"][category] for sram in range(SRAMS_PER_LANE))
        top_sum = sum(macro["edges"][category] for macro in macros.values())
        if lane_sum != row["lane_edges"]:
            problems.append(f"{name}: {category} lane 0 edges {row['lane_edges']}, macros sum to {lane_sum}")
        if top_sum != row["top_edges"]:
            problems.append(f"{name}: {category} top edges {row['top_edges']}, macros sum to {top_sum}")
        for (lane, sram), macro in macros.items():
            if macro["edges"][category] > row["cycles"]:
                problems.append(f"{name}: macro {lane}.{sram} has {macro['edges'][category]} {category} edges "
                                f"in {row['cycles']} cycles")
        if row["beats"] > row["cycles"]:
            problems.append(f"{name}: {category} has {row['beats']} beats in {row['cycles']} cycles")

    full = table["full"]
    if full["cycles"] == 0:
        problems.append(f"{name}: no cycle with a full pipeline, so no sustained streaming rate")
    if full["cycles"] > categories["streaming"]["cycles"]:
        problems.append(f"{name}: full-pipeline cycles exceed the streaming cycles")
    if full["lane_edges"] > categories["streaming"]["lane_edges"] or \
       full["top_edges"] > categories["streaming"]["top_edges"]:
        problems.append(f"{name}: full-pipeline edges exceed the streaming edges")
    if full["lane_edges"] != sum(macros[(0, sram)]["full"] for sram in range(SRAMS_PER_LANE)):
        problems.append(f"{name}: full-pipeline lane 0 edges disagree with the macro lines")
    if full["top_edges"] != sum(macro["full"] for macro in macros.values()):
        problems.append(f"{name}: full-pipeline top edges disagree with the macro lines")
    if table["reset_cycles"] > categories["idle"]["cycles"]:
        problems.append(f"{name}: reset cycles exceed the idle cycles")

    span = table["end_time_ns"] / table["period_ns"]
    if abs(span - table["clk_edges"]) > 1.0:
        problems.append(f"{name}: {table['clk_edges']} clk edges in {table['end_time_ns']} ns "
                        f"at {table['period_ns']} ns")
    return problems


# Release 1.0 clocks every macro on every cycle
def check_ungated(table, gated):
    problems = []
    name = table["path"]
    for category, row in table["categories"].items():
        if row["lane_edges"] != SRAMS_PER_LANE * row["cycles"] or \
           row["top_edges"] != LANES * SRAMS_PER_LANE * row["cycles"]:
            problems.append(f"{name}: {category} edges are not one a macro a cycle")
        if gated is not None and row["cycles"] != gated["categories"][category]["cycles"]:
            problems.append(f"{name}: {category} has {row['cycles']} cycles, the gated run "
                            f"{gated['categories'][category]['cycles']}")
    return problems


# ----------------------------------------------------------------------------
# Sign-off activity
# ----------------------------------------------------------------------------

ACTIVITY_LINE = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


def read_activity(path, wanted):
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            match = ACTIVITY_LINE.match(line)
            if not match:
                continue
            pin = match.group(1).replace("\\", "")
            if pin in wanted:
                found[pin] = (float(match.group(2)), float(match.group(3)))
    missing = [pin for pin in wanted if pin not in found]
    if missing:
        raise CheckError(f"{path}: no activity for {', '.join(missing[:3])}"
                         + (f" and {len(missing) - 3} more" if len(missing) > 3 else ""))
    return found


# Transitions are density times the run's length. The run may stop between
# the rise and the fall of a pulse, so one transition either way is allowed.
def compare_activity(table, path, prefix, lane):
    pins = {f"{prefix}clk": ("clk", None), f"{prefix}pix_in_valid": ("beats", None)}
    for bank in range(SRAMS_PER_LANE // 2):
        for half in range(2):
            pins[prefix + MACRO_CLOCK.format(bank=bank, half=half)] = ("macro", 2 * bank + half)
    activity = read_activity(path, pins)
    seconds = table["end_time_ns"] * 1e-9

    rows = []
    problems = []
    for pin, (kind, sram) in pins.items():
        density, duty = activity[pin]
        if kind == "beats":
            measured = duty * table["end_time_ns"] / table["period_ns"]
            expected = sum(row["beats"] for row in table["categories"].values())
            tolerance = 0.5 + 1e-5 * expected
        else:
            measured = density * seconds / 2
            if kind == "clk":
                expected = table["clk_edges"]
            else:
                expected = sum(table["macros"][(lane, sram)]["edges"].values())
            tolerance = 0.5 + 1e-5 * expected
        if abs(measured - expected) > tolerance:
            problems.append(f"{path}: {pin} gives {measured:.1f}, the monitor {expected}")
        rows.append((pin, kind, measured, expected))
    return rows, problems


# ----------------------------------------------------------------------------
# Liberty, limits and clock
# ----------------------------------------------------------------------------

def clock_pin_energy(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    pin = re.search(r"\bpin\s*\(\s*clk\s*\)\s*\{", text)
    if not pin:
        raise CheckError(f"{path}: no pin(clk)")

    # Body of the pin group, by its braces
    depth = 1
    position = pin.end()
    while depth and position < len(text):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        position += 1
    body = text[pin.end():position]

    energies = {}
    for direction in ("rise_power", "fall_power"):
        group = re.search(direction + r"\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", body, re.S)
        if not group:
            raise CheckError(f"{path}: no {direction} of pin clk")
        values = {float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", group.group(1))}
        if len(values) != 1:
            raise CheckError(f"{path}: {direction} of pin clk depends on slew ({sorted(values)})")
        energies[direction] = values.pop()
    return energies["rise_power"] + energies["fall_power"]


def macro_surcharge(path):
    try:
        limits = tomllib.load(open(path, "rb"))
        return float(limits["power"]["macro_mw"]["fakeram_256x64"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path}: no power.macro_mw.fakeram_256x64 ({error})")


def clock_period(path):
    try:
        design = json.load(open(path))
        return float(next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"))
    except (OSError, KeyError, StopIteration, ValueError) as error:
        raise CheckError(f"{path}: no period of clock clk ({error})")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def per_cycle(edges, cycles):
    return f"{edges / cycles:.2f}" if cycles else "-"


def mix_report(table, ungated):
    total = table["clk_edges"]
    categories = table["categories"]
    header = ("Part", "Cycles", "Share", "Lane 0 edges", "a cycle", "Top edges", "a cycle",
              "Release 1.0 lane 0 edges")
    rows = []
    for category in CATEGORIES:
        row = categories[category]
        old = ungated["categories"][category]["lane_edges"] if ungated else SRAMS_PER_LANE * row["cycles"]
        rows.append((TITLES[category], f"{row['cycles']:,}", f"{100 * row['cycles'] / total:.1f}%",
                     f"{row['lane_edges']:,}", per_cycle(row["lane_edges"], row["cycles"]),
                     f"{row['top_edges']:,}", per_cycle(row["top_edges"], row["cycles"]), f"{old:,}"))
        if category == "streaming":
            full = table["full"]
            old_full = SRAMS_PER_LANE * full["cycles"]
            rows.append(("Streaming, pipeline full", f"{full['cycles']:,}", f"{100 * full['cycles'] / total:.1f}%",
                         f"{full['lane_edges']:,}", per_cycle(full["lane_edges"], full["cycles"]),
                         f"{full['top_edges']:,}", per_cycle(full["top_edges"], full["cycles"]),
                         f"{old_full:,}"))
        if category == "idle":
            rows.append(("Idle, in reset", f"{table['reset_cycles']:,}",
                         f"{100 * table['reset_cycles'] / total:.1f}%", "", "", "", "", ""))
    lane_total = sum(row["lane_edges"] for row in categories.values())
    top_total = sum(row["top_edges"] for row in categories.values())
    if ungated:
        old_total = sum(row["lane_edges"] for row in ungated["categories"].values())
    else:
        old_total = SRAMS_PER_LANE * total
    rows.append(("Whole run", f"{total:,}", "100.0%", f"{lane_total:,}", per_cycle(lane_total, total),
                 f"{top_total:,}", per_cycle(top_total, total),
                 f"{old_total:,}"))
    return rst_table(header, rows)


def power_report(table, pair_pj, surcharge_mw, period_ns):
    frequency_ghz = 1.0 / period_ns
    full = table["full"]
    lines = []
    lane_rate = full["lane_edges"] / max(full["cycles"], 1)
    top_rate = full["top_edges"] / max(full["cycles"], 1)

    # Sustained streaming, every stage holding a beat
    header = ("Figure at TT", "Release 1.0, a lane", "Release 1.1, a lane", "Release 1.1, top")
    clock_old = SRAMS_PER_LANE * pair_pj * frequency_ghz
    clock_new = lane_rate * pair_pj * frequency_ghz
    clock_top = top_rate * pair_pj * frequency_ghz
    fixed = SRAMS_PER_LANE * surcharge_mw
    rows = [
        ("SRAM clock edges a cycle", f"{SRAMS_PER_LANE:.2f}", f"{lane_rate:.2f}", f"{top_rate:.2f}"),
        ("SRAM clock pins, mW", f"{clock_old:.2f}", f"{clock_new:.2f}", f"{clock_top:.2f}"),
        ("Macro surcharge, mW", f"{fixed:.2f}", f"{fixed:.2f}", f"{LANES * fixed:.2f}"),
    ]
    lines.append(rst_table(header, rows))
    lines.append("")
    lines.append(f"edge pair {pair_pj:.3f} pJ, clock {frequency_ghz:.4f} GHz, "
                 f"surcharge {surcharge_mw:.2f} mW a macro")

    # Whole run, as sign-off averages it
    seconds = table["end_time_ns"] * 1e-9
    lane_edges = sum(row["lane_edges"] for row in table["categories"].values())
    old_edges = SRAMS_PER_LANE * table["clk_edges"]
    average_new = lane_edges * pair_pj * 1e-12 / seconds * 1e3
    average_old = old_edges * pair_pj * 1e-12 / seconds * 1e3
    lines.append(f"whole run, SRAM clock pins of a lane: {average_old:.2f} mW (every cycle), "
                 f"{average_new:.2f} mW (gated), {average_new - average_old:+.2f} mW")
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Workload mix and SRAM clock edges from the monitor's table")
    parser.add_argument("table", help="monitor table of the run with the SRAM clock gates")
    parser.add_argument("--ungated", help="monitor table of a run of release 1.0")
    parser.add_argument("--activity", help="activity.tcl of a lane sign-off run of the same RTL")
    parser.add_argument("--activity-table", help="monitor table to hold against --activity (default: table)")
    parser.add_argument("--activity-prefix", default="", help="instance prefix of the lane in --activity")
    parser.add_argument("--activity-lane", type=int, default=0, help="lane that the activity describes")
    parser.add_argument("--liberty", required=True, help="Liberty view of the SRAM")
    parser.add_argument("--limits", required=True, help="limits file with power.macro_mw")
    parser.add_argument("--design", required=True, help="design description with the clk period")
    arguments = parser.parse_args()

    problems = []
    try:
        table = read_table(arguments.table)
        problems += check_table(table)
        ungated = None
        if arguments.ungated:
            ungated = read_table(arguments.ungated)
            problems += check_table(ungated)
            problems += check_ungated(ungated, table)
        pair_pj = clock_pin_energy(arguments.liberty)
        surcharge_mw = macro_surcharge(arguments.limits)
        period_ns = clock_period(arguments.design)

        unknown = sum(macro["unknown"] for macro in table["macros"].values())
        print(mix_report(table, ungated))
        print()
        if unknown:
            print(f"{unknown} pulses to X before reset, in no part")
        print(f"run {table['end_time_ns']:.3f} ns, {table['clk_edges']} rising edges of clk at "
              f"{table['period_ns']:.3f} ns, {sum(row['beats'] for row in table['categories'].values())} beats")
        print()
        print(power_report(table, pair_pj, surcharge_mw, period_ns))

        if arguments.activity:
            held = read_table(arguments.activity_table) if arguments.activity_table else table
            if arguments.activity_table:
                problems += check_table(held)
            rows, activity_problems = compare_activity(held, arguments.activity, arguments.activity_prefix,
                                                       arguments.activity_lane)
            problems += activity_problems
            print()
            print(f"activity {arguments.activity} against {held['path']}, lane {arguments.activity_lane}:")
            width = max(len(pin) for pin, *_ in rows)
            for pin, kind, measured, expected in rows:
                what = "beats" if kind == "beats" else "rising edges"
                print(f"  {pin:<{width}}  {what:<13} {measured:10.1f}  monitor {expected}")
    except CheckError as error:
        problems.append(str(error))

    for problem in problems:
        print(f"workload_mix: FAIL {problem}")
    if problems:
        sys.exit(1)
    print("workload_mix: PASS")


if __name__ == "__main__":
    main()
