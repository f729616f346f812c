#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_slack.py : stage slack against the open items
# ------------------------------------------------------------------------------
"""Fails on negative slack of a stage that signoff/pending does not list, and
on a listed slack item that no longer fails.

    check_slack.py REPORT PENDING [STAGE]

STAGE (placed or routed, default placed) names the open items, such as
placed_setup_slack."""

import re
import sys

ITEMS = {
    "setup slack": "setup_slack",
    "hold slack": "hold_slack",
}


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            match = re.match(r"^(setup slack|hold slack)\s+(-?[0-9.]+)\s+ns\s*$", line)
            if match:
                figures[match.group(1)] = float(match.group(2))
    missing = [name for name in ITEMS if name not in figures]
    if missing:
        sys.exit(f"check_slack: {path} has no line for {', '.join(missing)}")
    return figures


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    stage = sys.argv[3] if len(sys.argv) == 4 else "placed"
    figures = read_report(sys.argv[1])
    listed = read_pending(sys.argv[2])
    failures = 0
    for name, item in ITEMS.items():
        key = f"{stage}_{item}"
        slack = figures[name]
        if slack < 0 and key not in listed:
            print(f"FAIL  {name} {slack:.3f} ns is negative and {key} is not listed as open")
            failures += 1
        elif slack >= 0 and key in listed:
            print(f"FAIL  {name} {slack:.3f} ns is met, so the open item {key} must go")
            failures += 1
        else:
            state = "open" if slack < 0 else "met"
            print(f"{name:12s}  {slack:.3f} ns ({state})")
    print(f"check_slack: {failures} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
