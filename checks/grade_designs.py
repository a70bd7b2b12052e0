#!/usr/bin/env python3
# ============================================================================
# grade_designs.py : speed-grade design files against the mission grade's
# ============================================================================

import argparse
import json
import sys


def clk_period(design, path):
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1:
        raise ValueError(f"{path}: {len(clocks)} entries for clock clk, not one")
    return clocks[0]


def main():
    parser = argparse.ArgumentParser(description="A grade's design file may differ from the mission grade's "
                                                 "only in the clk period and target.")
    parser.add_argument("mission", help="design file of the specification's grade")
    parser.add_argument("grade", help="design file of the other grade")
    parser.add_argument("--period-ns", type=float, required=True, help="the grade's clk period")
    arguments = parser.parse_args()

    try:
        mission = json.load(open(arguments.mission))
        grade = json.load(open(arguments.grade))
        clock = clk_period(grade, arguments.grade)
        clk_period(mission, arguments.mission)
    except (OSError, ValueError) as problem:
        print(f"grade_designs: FAIL, {problem}")
        return 1

    problems = []
    for key in ("period_ns", "target_ns"):
        if abs(float(clock.get(key, 0.0)) - arguments.period_ns) > 1e-6:
            problems.append(f"clk {key} is {clock.get(key)}, not {arguments.period_ns}")
    # The claimed throughput follows the period
    for design in (mission, grade):
        for entry in design["clocks"]:
            if entry["port"] == "clk":
                entry.pop("period_ns", None)
                entry.pop("target_ns", None)
        if isinstance(design.get("goal"), dict):
            design["goal"].pop("claimed", None)
    if mission != grade:
        keys = sorted(key for key in set(mission) | set(grade) if mission.get(key) != grade.get(key))
        problems.append(f"differs from {arguments.mission} in {', '.join(keys)}")

    for problem in problems:
        print(f"grade_designs: {arguments.grade}: {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"grade_designs: {verdict}, {arguments.grade} against {arguments.mission} at {arguments.period_ns} ns")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
