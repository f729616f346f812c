#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_slack.py : stage slack against the open items
# ------------------------------------------------------------------------------
"""Fails on negative slack of a stage that signoff/pending does not list, and
on a listed slack item that no longer fails.

    check_slack.py REPORT PENDING [STAGE [CORNER...]]
    check_slack.py --selftest

STAGE (placed, routed or shift, default placed) names the open items, such as
placed_setup_slack. With corners, the report must give each slack at every
corner named ('hold slack fast  0.120 ns'), and the worst of them is judged."""

import os
import re
import subprocess
import sys
import tempfile

ITEMS = {
    "setup slack": "setup_slack",
    "hold slack": "hold_slack",
}

# A corner that the timer found no path at is written as 'none'
LINE = re.compile(r"^(setup slack|hold slack)(?:\s+([a-z]+))?\s+(?:(-?[0-9.]+)\s+ns|(none))\s*$")


def read_report(path, corners):
    figures = {}
    with open(path) as report:
        for line in report:
            match = LINE.match(line)
            if match:
                name, corner, slack, none = match.groups()
                figures[name, corner] = None if none else float(slack)
    wanted = [(name, corner) for name in ITEMS for corner in (corners or [None])]
    missing = [" ".join(filter(None, key)) for key in wanted if key not in figures]
    if missing:
        sys.exit(f"check_slack: {path} has no line for {', '.join(missing)}")
    empty = [" ".join(filter(None, key)) for key in wanted if figures[key] is None]
    if empty:
        sys.exit(f"check_slack: {path} has no timed path for {', '.join(empty)}")
    return {key: figures[key] for key in wanted}


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def check(report, pending, stage="placed", corners=()):
    figures = read_report(report, corners)
    listed = read_pending(pending)
    failures = 0
    for name, item in ITEMS.items():
        for corner in corners:
            print(f"{name:12s}  {corner:6s}  {figures[name, corner]:.3f} ns")
        key = f"{stage}_{item}"
        slack = min(slack for (line, _), slack in figures.items() if line == name)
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
    return 1 if failures else 0


def selftest():
    """Each bad report must fail and the good ones pass."""
    both = "setup slack slow  9.000 ns\nhold slack slow  0.300 ns\nsetup slack fast  12.000 ns\n"
    cases = [
        ("both corners met", both + "hold slack fast  0.100 ns\n", "", 0),
        ("hold negative at one corner", both + "hold slack fast  -0.010 ns\n", "", 1),
        ("hold negative and listed", both + "hold slack fast  -0.010 ns\n", "shift_hold_slack  -0.010 ns\n", 0),
        ("listed but met", both + "hold slack fast  0.100 ns\n", "shift_hold_slack  -0.010 ns\n", 1),
        ("other revision's item", both + "hold slack fast  -0.010 ns\n", "tacan_shift_hold_slack  -0.010 ns\n", 1),
        ("no fast hold line", both, "", 1),
        ("no path at one corner", both + "hold slack fast  none\n", "", 1),
        ("worst slack without corners", "setup slack  9.000 ns\nhold slack  0.100 ns\n", "", 1),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, report_text, pending_text, expected in cases:
            report = os.path.join(folder, "report")
            pending = os.path.join(folder, "pending")
            with open(report, "w") as file:
                file.write(report_text)
            with open(pending, "w") as file:
                file.write(pending_text)
            result = subprocess.run([sys.executable, __file__, report, pending, "shift", "slow", "fast"],
                                    capture_output=True, text=True)
            code = 0 if result.returncode == 0 else 1
            state = "ok" if code == expected else "WRONG"
            failures += code != expected
            print(f"{state:5s} {name}: exit {result.returncode}, expected {'failure' if expected else 'pass'}")
    print(f"check_slack selftest: {failures} wrong")
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    stage = sys.argv[3] if len(sys.argv) > 3 else "placed"
    sys.exit(check(sys.argv[1], sys.argv[2], stage, sys.argv[4:]))


if __name__ == "__main__":
    main()
