#!/usr/bin/env python3
"""Holds the slack and router violations of a level's latest flow stage to the pending list."""
import argparse
import re
import sys
from pathlib import Path

STAGES = ["final_stage.txt", "route_stage.txt", "5_global_route.rpt", "cts_stage.txt", "3_detailed_place.rpt"]
FIGURES = {
    "setup": re.compile(r"^worst slack max (-?\d+(?:\.\d+)?)\s*$"),
    "hold": re.compile(r"^worst slack min (-?\d+(?:\.\d+)?)\s*$"),
}
CORNERS = re.compile(r"^stage report: (\w+) setup WNS (-?\d+(?:\.\d+)?) ps, hold WNS (-?\d+(?:\.\d+)?) ps")
MISS = re.compile(r"^stage report: (\w+) (setup|hold) miss (-?\d+(?:\.\d+)?) ps at (\S+)$")
ROW_WORST = re.compile(r"\bworst (-\d+(?:\.\d+)?) ps\b")
ROW_ENDPOINT = re.compile(r"\bendpoint (\S+)")
# The report rounds to 0.1 ps.
ROUNDING = 0.05


def latest_report(reports):
    for stage in STAGES:
        path = reports / stage
        if path.is_file():
            return stage, path
    return None, None


def pending_rows(path):
    rows = {}
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            fields = line.split(None, 1)
            rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def plain(name):
    return name.replace("\\", "").rstrip(",;.)")


def endpoint_pattern(name):
    """An endpoint as the row names it, where '*' stands for any run of characters."""
    return re.compile(".*".join(re.escape(part) for part in name.split("*")) + "$")


def check_row(key, text, value, endpoints):
    """A listed miss stands only for the figure and endpoints that its row names."""
    worst = ROW_WORST.search(text)
    named = [endpoint_pattern(plain(match.group(1))) for match in ROW_ENDPOINT.finditer(text)]
    if worst is None or not named:
        print(f"FAIL {key}: the row names no 'worst N ps' figure or no 'endpoint NAME'")
        return 1
    failures = 0
    if value < float(worst.group(1)) - ROUNDING:
        print(f"FAIL {key}: worst slack {value:.1f} ps is below the row's {float(worst.group(1)):.1f} ps")
        failures += 1
    if not endpoints:
        print(f"FAIL {key}: the report lists no missing endpoint, so the row cannot be matched")
        failures += 1
    for endpoint, slack in sorted(endpoints.items()):
        if not any(pattern.match(endpoint) for pattern in named):
            print(f"FAIL {key}: {endpoint} misses by {slack:.1f} ps and the row does not name it")
            failures += 1
    return failures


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
    rows = pending_rows(args.pending) if args.pending.is_file() else {}

    # The stage reports give both corners; the flow's own reports give the slow one.
    found = {}
    corners = {}
    misses = {"setup": {}, "hold": {}}
    for line in report.read_text().splitlines():
        match = CORNERS.match(line.strip())
        if match:
            corners[match.group(1)] = (float(match.group(2)), float(match.group(3)))
            continue
        match = MISS.match(line.strip())
        if match:
            endpoint = plain(match.group(4))
            slack = float(match.group(3))
            misses[match.group(2)][endpoint] = min(slack, misses[match.group(2)].get(endpoint, slack))
            continue
        for name, pattern in FIGURES.items():
            match = pattern.match(line.strip())
            if match:
                found[name] = float(match.group(1))
    if corners:
        found = {"setup": min(c[0] for c in corners.values()), "hold": min(c[1] for c in corners.values())}
    if "setup" not in found:
        print(f"FAIL {args.level}: {report} has no worst setup slack")
        return 1

    failures = 0
    for name, value in found.items():
        key = f"{args.level}-flow-{name}"
        listed = key in rows
        print(f"{args.level} {stage} {name} worst slack {value:.1f} ps, pending row {'present' if listed else 'absent'}")
        for endpoint, slack in sorted(misses[name].items()):
            print(f"{args.level} {stage} {name} miss {slack:.1f} ps at {endpoint}")
        if value < 0 and not listed:
            print(f"FAIL {key}: negative slack that signoff/pending does not list")
            failures += 1
        if value < 0 and listed:
            failures += check_row(key, rows[key], value, misses[name])
        if value >= 0 and listed:
            print(f"FAIL {key}: listed in signoff/pending, but the slack is met, so the row must go")
            failures += 1
    # ROUTER VIOLATIONS
    drc = args.reports / "5_route_drc.rpt"
    if stage in ("final_stage.txt", "route_stage.txt"):
        if not drc.is_file():
            print(f"FAIL {args.level}: routed, but {drc} is missing")
            return 1
        count = sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type:"))
        key = f"{args.level}-flow-drc"
        listed = key in rows
        print(f"{args.level} router violations {count}, pending row {'present' if listed else 'absent'}")
        if count and not listed:
            print(f"FAIL {key}: router violations that signoff/pending does not list")
            failures += 1
        if not count and listed:
            print(f"FAIL {key}: listed in signoff/pending, but the router left no violation, so the row must go")
            failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
