#!/usr/bin/env python3
"""A tool row of the pending list stands only when the stand-in that it names passed in the same run."""
import argparse
import re
import sys
from pathlib import Path

STAND_IN = re.compile(r"\bmake ([\w-]+) stands in\b")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True, help="step results of the run: STEP PASS|FAIL SECONDS")
    args = parser.parse_args()

    if not args.results.is_file():
        print(f"FAIL tool rows: no step results in {args.results}")
        return 1
    results = {}
    for line in args.results.read_text().splitlines():
        fields = line.split()
        if len(fields) != 3 or fields[1] not in ("PASS", "FAIL"):
            print(f"FAIL tool rows: unread line in {args.results}: {line!r}")
            return 1
        results[fields[0]] = fields[1]

    failures = 0
    rows = 0
    for line in args.pending.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        reason = reason.strip()
        if not reason.startswith("tool:"):
            continue
        rows += 1
        stand_ins = STAND_IN.findall(reason)
        if not stand_ins:
            print(f"FAIL {key}: the tool row names no stand-in ('make TARGET stands in')")
            failures += 1
            continue
        for target in stand_ins:
            result = results.get(target)
            print(f"{key}: stand-in {target} {result or 'did not run'} in this run")
            if result != "PASS":
                failures += 1
    print(f"tool rows: {rows}, {failures} without a passing stand-in")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
