#!/usr/bin/env python3
"""Routed-level check: router markers and slack."""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def pending_keys():
    path = ROOT / "signoff" / "pending"
    if not path.exists():
        return set()
    return {line.split()[0] for line in path.read_text().splitlines() if line.strip()}


def main():
    parser = argparse.ArgumentParser(description="Hold a routed level to zero router markers and no negative slack.")
    parser.add_argument("level")
    parser.add_argument("--reports", help="report folder (default build/LEVEL/reports)")
    parser.add_argument("--stage", default="route", help="the routing stage whose markers and slack are judged")
    arguments = parser.parse_args()
    reports = pathlib.Path(arguments.reports or ROOT / "build" / arguments.level / "reports")
    listed = pending_keys()
    failures = 0

    # Count the router's markers
    markers_file = reports / f"{arguments.stage}_drc.rpt"
    if not markers_file.exists():
        print(f"FAIL {markers_file} is missing")
        return 1
    markers = sum(1 for line in markers_file.read_text().splitlines() if line.strip().startswith("violation type"))
    lines = [line for line in markers_file.read_text().splitlines() if line.strip()]
    if lines and markers == 0:
        print(f"FAIL {markers_file} has {len(lines)} lines that are not marker records")
        return 1
    key = f"{arguments.level}_route_drc"
    if markers and key not in listed:
        print(f"FAIL {markers} router markers, not listed under {key}")
        failures += 1
    else:
        print(f"{'PASS' if not markers else 'OPEN'} {markers} router markers")

    # Read the slack of every clock, corner and check
    summary = reports / f"{arguments.stage}.summary"
    if not summary.exists():
        print(f"FAIL {summary} is missing")
        return 1
    found = 0
    for line in summary.read_text().splitlines():
        match = re.match(r"%s (\S+) (setup|hold) wns (\S+) tns (\S+)" % re.escape(arguments.stage), line)
        if not match:
            continue
        found += 1
        name, kind, wns = match.group(1), match.group(2), float(match.group(3))
        key = f"{arguments.level}_route_{kind}"
        if wns < 0 and key not in listed:
            print(f"FAIL {name} {kind} slack {wns:.1f} ps, not listed under {key}")
            failures += 1
        else:
            print(f"{'PASS' if wns >= 0 else 'OPEN'} {name} {kind} slack {wns:.1f} ps")
    if found == 0:
        print(f"FAIL {summary} holds no slack line")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
