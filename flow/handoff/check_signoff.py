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
    parser.add_argument("--layout", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--spef", required=True, action="append")
    args = parser.parse_args()

    # Inputs of the run
    try:
        inputs = json.loads(Path(args.report).read_text())["inputs"]
    except FileNotFoundError:
        fail(f"{args.report} is missing. Run make signoff first.")
    except (json.JSONDecodeError, KeyError, TypeError):
        fail(f"{args.report} has no table of inputs")

    layout = Path(args.layout)
    if not layout.is_file():
        fail(f"{layout} is missing")
    judged = inputs.get(str(layout))
    if judged is None:
        fail(f"{args.report} lists no {layout}, so its parasitics belong to another layout")
    if judged != sha256(layout):
        fail(f"{args.report} judged another {layout}. Run make signoff first.")

    # Extracted files
    for name in args.spef:
        spef = Path(name)
        if not spef.is_file() or spef.stat().st_size == 0:
            fail(f"{spef} is missing or empty")
        with open(spef, errors="replace") as stream:
            head = [stream.readline() for _ in range(10)]
        design = next((match.group(1) for line in head
                       if (match := re.match(r'\*DESIGN\s+"([^"]+)"', line))), None)
        if design != args.design:
            fail(f"{spef} is of design '{design}', not '{args.design}'")

    print(f"{args.report} judged {layout} (sha256 {judged})")
    for name in args.spef:
        print(f"{name} is its extraction")


if __name__ == "__main__":
    main()
