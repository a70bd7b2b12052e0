#!/usr/bin/env python3
# ============================================================================
# check_signoff.py : sign-off run and its SPEF match the layout
# ============================================================================

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"check_signoff: {message}", file=sys.stderr)
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--verdict", required=True, action="append")
    parser.add_argument("--layout", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--spef", required=True, action="append")
    args = parser.parse_args()

    # Configuration and inputs of the run
    try:
        report = json.loads(Path(args.report).read_text())
        name, verdict, inputs = report["name"], report["verdict"], report["inputs"]
    except FileNotFoundError:
        fail(f"{args.report} is missing. Run make signoff first.")
    except (json.JSONDecodeError, KeyError, TypeError):
        fail(f"{args.report} has no name, verdict or table of inputs")
    if name != args.run:
        fail(f"{args.report} is a run of {name}, not of {args.run}")
    if verdict not in args.verdict:
        fail(f"{args.report} gave SIGNOFF {verdict}, and the hand-off takes {' or '.join(args.verdict)}")

    layout = Path(args.layout)
    if not layout.is_file():
        fail(f"{layout} is missing")
    judged = inputs.get(str(layout))
    if judged is None:
        fail(f"{args.report} lists no {layout}, so its parasitics belong to another layout")
    if judged != sha256(layout):
        fail(f"{args.report} judged another {layout}. Run make signoff first.")

    # Extracted files
    for path in args.spef:
        spef = Path(path)
        if not spef.is_file() or spef.stat().st_size == 0:
            fail(f"{spef} is missing or empty")
        with open(spef, errors="replace") as stream:
            head = [stream.readline() for _ in range(10)]
        design = next((match.group(1) for line in head
                       if (match := re.match(r'\*DESIGN\s+"([^"]+)"', line))), None)
        if design != args.design:
            fail(f"{spef} is of design '{design}', not '{args.design}'")

    print(f"layout: {layout}, sha256 {judged}")
    print(f"run: {name}, verdict {verdict}, {args.report}")
    for spef in args.spef:
        print(f"spef: {spef}")


if __name__ == "__main__":
    main()
