#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_overflow.py : global route overflow against the open items
# ------------------------------------------------------------------------------
"""Fails when the final global route leaves gcell edges over the adjusted
capacity and signoff/pending does not list global_route_overflow, when the
item is listed and nothing overflows, and when the report has no overflow line.

    check_overflow.py REPORT PENDING [KEY]
    check_overflow.py --selftest

REPORT is the global routing stage's report, whose line 'overflow N edges'
the stage writes after its final global route. KEY names the open item in
place of global_route_overflow, for a revision whose items carry a prefix."""

import os
import re
import subprocess
import sys
import tempfile

KEY = "global_route_overflow"


def read_overflow(path):
    with open(path) as report:
        for line in report:
            match = re.match(r"^overflow\s+(\d+)\s+edges\s*$", line)
            if match:
                return int(match.group(1))
    sys.exit(f"check_overflow: {path} has no overflow line")


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def check(report, pending, key=KEY):
    edges = read_overflow(report)
    listed = key in read_pending(pending)
    if edges > 0 and not listed:
        print(f"FAIL  {edges} gcell edges over the adjusted capacity and {key} is not listed as open")
        return 1
    if edges == 0 and listed:
        print(f"FAIL  no overflow, so the open item {key} must go")
        return 1
    print(f"overflow  {edges} edges ({'open' if edges else 'met'})")
    return 0


def selftest():
    """Each bad input must fail and the good one pass."""
    cases = [
        ("overflow listed as open", "overflow       2 edges\n", f"{KEY}  2 edges\n", 0),
        ("overflow not listed", "overflow       2 edges\n", "", 1),
        ("listed but none left", "overflow       0 edges\n", f"{KEY}  2 edges\n", 1),
        ("no overflow line", "setup slack    0.100 ns\n", "", 1),
        ("clean", "overflow       0 edges\n", "", 0),
        ("other revision's item", "overflow       2 edges\n", f"tacan_{KEY}  2 edges\n", 1),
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
            result = subprocess.run([sys.executable, __file__, report, pending],
                                    capture_output=True, text=True)
            code = 0 if result.returncode == 0 else 1
            state = "ok" if code == expected else "WRONG"
            failures += code != expected
            print(f"{state:5s} {name}: exit {result.returncode}, expected {'failure' if expected else 'pass'}")
    print(f"check_overflow selftest: {failures} wrong")
    return 1 if failures else 0


def main():
    if sys.argv[1:] == ["--selftest"]:
        sys.exit(selftest())
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    sys.exit(check(*sys.argv[1:]))


if __name__ == "__main__":
    main()
