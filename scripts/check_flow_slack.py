#!/usr/bin/env python3
"""Holds the slack of a level's latest flow stage to the pending list."""
import argparse
import re
import sys
from pathlib import Path

STAGES = ["6_report", "5_route", "5_global_route", "4_cts", "3_detailed_place"]
FIGURES = {
    "setup": re.compile(r"^wns max (-?\d+(?:\.\d+)?)\s*$"),
    "hold": re.compile(r"^worst slack min (-?\d+(?:\.\d+)?)\s*$"),
}


def latest_report(reports):
    for stage in STAGES:
        path = reports / f"{stage}.rpt"
        if path.is_file():
            return stage, path
    return None, None


def pending_keys(path):
    keys = set()
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("reports", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    stage, report = latest_report(args.reports)
    if report is None:
        print(f"FAIL {args.level}: no stage report in {args.reports}")
        return 1
    keys = pending_keys(args.pending) if args.pending.is_file() else set()

    found = {}
    for line in report.read_text().splitlines():
        for name, pattern in FIGURES.items():
            match = pattern.match(line.strip())
            if match:
                found[name] = float(match.group(1))
    if "setup" not in found:
        print(f"FAIL {args.level}: {report} has no 'wns max' line")
        return 1

    failures = 0
    for name, value in found.items():
        key = f"{args.level}-flow-{name}"
        listed = key in keys
        print(f"{args.level} {stage} {name} worst slack {value:.1f} ps, pending row {'present' if listed else 'absent'}")
        if value < 0 and not listed:
            print(f"FAIL {key}: negative slack that signoff/pending does not list")
            failures += 1
        if value >= 0 and listed:
            print(f"FAIL {key}: listed in signoff/pending, but the slack is met, so the row must go")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
