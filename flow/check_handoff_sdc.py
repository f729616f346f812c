#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_handoff_sdc.py : hand-off SDCs read back against their sources
# ------------------------------------------------------------------------------
"""Reads each mode's hand-off SDC, and in a session of its own its source in
constraints/, on the hand-off netlist and parasitics at the slow and fast
corners, with flow/check_handoff_sdc.tcl in the timer ($STA, default sta).

    check_handoff_sdc.py [--jobs N] HANDOFF OUT MODE...
    check_handoff_sdc.py --selftest [--jobs N] HANDOFF OUT

HANDOFF holds the hand-off views, OUT takes the logs and results."""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "fast")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_sdc.tcl")

# Slacks are compared as printed, to 0.1 ps. The source picks the register
# nearest the mean clock arrival anew at each corner, and the hand-off SDC
# names the one nearest at both corners, so a path from or to a port may
# differ by the clock arrival between the two registers. That difference is
# measured in each session, and the slacks must agree within it. Registers
# further apart than REFERENCE_LIMIT fail.
ROUNDING = 0.0001
REFERENCE_LIMIT = 0.010

# The self-test's port and the change of its input delay, in ns
SELFTEST_PORT = "smp_valid"
SELFTEST_CHANGE = 0.1


def read_back(sdc, corner, source, handoff, result):
    """One session; returns the result file's lines, or the reason it has none."""
    environment = dict(os.environ, CHECK_SDC=sdc, CHECK_CORNER=corner, CHECK_RESULT=result,
                       CHECK_SOURCE="1" if source else "0", HANDOFF_DIR=handoff)
    command = os.environ.get("STA", "sta").split() + ["-no_init", "-no_splash", "-threads", "1",
                                                      "-exit", SCRIPT]
    if os.path.exists(result):
        os.remove(result)
    with open(result[:-4] + ".log", "w") as log:
        try:
            status = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            return None, f"the timer did not start: {error}"
    if status != 0 or not os.path.exists(result):
        return None, f"the timer stopped (exit {status}), see {result[:-4]}.log"
    with open(result) as file:
        return file.read().splitlines(), None


def parse(lines):
    figures = {"problems": [], "ports": {}, "references": {}}
    for line in lines:
        kind, _, rest = line.partition(" ")
        if kind in ("error", "message", "empty"):
            figures["problems"].append(f"{kind} {rest}")
        elif kind in ("setup", "hold"):
            figures[kind] = rest
        elif kind == "port":
            name, setup, hold = rest.split()
            figures["ports"][name] = (setup, hold)
        elif kind == "reference":
            clock, pin, early, late = rest.split()
            figures["references"][clock] = (pin, float(early), float(late))
    return figures


def reference_offset(source, handoff):
    """Largest clock arrival difference, early or late, between the reference
    registers of the two readings."""
    offset = 0.0
    for clock in set(source) & set(handoff):
        offset = max(offset, abs(source[clock][1] - handoff[clock][1]), abs(source[clock][2] - handoff[clock][2]))
    return offset


def port_difference(source, handoff, tolerance):
    """Largest slack difference over the ports, and the ports out of tolerance."""
    largest = 0.0
    wrong = []
    for name in sorted(set(source) | set(handoff)):
        if name not in source or name not in handoff:
            wrong.append(f"port {name} is read in one SDC only")
            continue
        for check, first, second in zip(("setup", "hold"), source[name], handoff[name]):
            if first == "none" and second == "none":
                continue
            if "none" in (first, second):
                wrong.append(f"port {name} {check} slack {first} ns in the source, {second} ns in the hand-off SDC")
                continue
            difference = abs(float(first) - float(second))
            largest = max(largest, difference)
            if difference > tolerance:
                wrong.append(f"port {name} {check} slack {first} ns in the source, {second} ns in the hand-off SDC")
    return largest, wrong


def read_all(handoff, out, sessions, jobs):
    """Runs the sessions, {key: (sdc, corner, source)}, side by side; returns
    {key: (lines, reason)}."""
    os.makedirs(out, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {key: pool.submit(read_back, sdc, corner, source, handoff,
                                    os.path.join(out, "_".join(key) + ".txt"))
                   for key, (sdc, corner, source) in sessions.items()}
        return {key: future.result() for key, future in futures.items()}


def compare(mode, corner, source_reading, handoff_reading):
    """The table row and the failures of one mode at one corner."""
    failures = []
    figures = {}
    for reading, (lines, reason) in (("source", source_reading), ("hand-off", handoff_reading)):
        if lines is None:
            failures.append(f"{mode} {corner} {reading}: {reason}")
            continue
        figures[reading] = parse(lines)
        failures.extend(f"{mode} {corner} {reading}: {problem}" for problem in figures[reading]["problems"])
        for item in ("setup", "hold"):
            if figures[reading].get(item, "none") == "none":
                failures.append(f"{mode} {corner} {reading}: no {item} slack")
        if not figures[reading]["ports"]:
            failures.append(f"{mode} {corner} {reading}: no port slack")
    if len(figures) < 2:
        return None, failures
    source, copy = figures["source"], figures["hand-off"]
    offset = reference_offset(source["references"], copy["references"])
    if offset > REFERENCE_LIMIT:
        failures.append(f"{mode} {corner}: the reference registers of the two readings are {offset:.4f} ns apart "
                        f"in clock arrival, more than {REFERENCE_LIMIT:.3f} ns")
    tolerance = min(offset, REFERENCE_LIMIT) + ROUNDING + 1e-9
    for item in ("setup", "hold"):
        if source.get(item, "none") == "none" or copy.get(item, "none") == "none":
            continue
        if abs(float(source[item]) - float(copy[item])) > tolerance:
            failures.append(f"{mode} {corner}: worst {item} slack {source[item]} ns in the source, "
                            f"{copy[item]} ns in the hand-off SDC")
    largest, wrong = port_difference(source["ports"], copy["ports"], tolerance)
    failures.extend(f"{mode} {corner}: {text}" for text in wrong)
    row = (mode, corner, source.get("setup"), copy.get("setup"), source.get("hold"), copy.get("hold"),
           str(len(copy["ports"])), f"{largest:.4f}", f"{offset:.4f}")
    return row, failures


def print_table(rows, failures):
    header = ("Mode", "Corner", "Setup source", "Setup hand-off", "Hold source", "Hold hand-off", "Ports",
              "Port difference", "Reference offset")
    widths = [max([len(header[index])] + [len(row[index]) for row in rows]) for index in range(len(header))]
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print("Slacks in ns. Every slack must agree within the reference offset and 0.1 ps of rounding.")
    for failure in failures:
        print(f"FAIL  {failure}")


def check(handoff, out, modes, jobs):
    sessions = {}
    for mode in modes:
        for corner in CORNERS:
            sessions[mode, corner, "source"] = (f"constraints/{mode}.sdc", corner, True)
            sessions[mode, corner, "handoff"] = (os.path.join(handoff, f"{mode}.sdc"), corner, False)
    readings = read_all(handoff, out, sessions, jobs)
    rows = []
    failures = []
    for mode in modes:
        for corner in CORNERS:
            row, found = compare(mode, corner, readings[mode, corner, "source"], readings[mode, corner, "handoff"])
            rows += [row] if row else []
            failures += found
    print_table(rows, failures)
    print(f"check_handoff_sdc: {len(failures)} failures")
    return 1 if failures else 0


def selftest(handoff, out, jobs):
    """A hand-off SDC with one port delay changed must fail on that port, and
    one that sources a file must be refused."""
    os.makedirs(out, exist_ok=True)
    changed = os.path.join(out, "func_changed.sdc")
    pattern = re.compile(r"^(set_input_delay )(\S+)( -clock .* -max .*\[get_ports \{" + SELFTEST_PORT + r"\}\])$")
    found = 0
    with open(os.path.join(handoff, "func.sdc")) as original, open(changed, "w") as copy:
        for line in original:
            match = pattern.match(line.rstrip("\n"))
            if match:
                found += 1
                line = f"{match.group(1)}{float(match.group(2)) + SELFTEST_CHANGE:.4f}{match.group(3)}\n"
            copy.write(line)
    if found != 1:
        print(f"check_handoff_sdc selftest: {found} maximum input delays of {SELFTEST_PORT} in func.sdc, expected one")
        return 1

    # The source handed off as it is, which sources the sign-off helper
    sourcing = os.path.join(out, "func_sourcing.sdc")
    shutil.copy("constraints/func.sdc", sourcing)

    readings = read_all(handoff, out, {
        ("func", "slow", "source"): ("constraints/func.sdc", "slow", True),
        ("func", "slow", "changed"): (changed, "slow", False),
        ("func", "slow", "sourcing"): (sourcing, "slow", False),
    }, jobs)
    wrong = 0

    row, failures = compare("func", "slow", readings["func", "slow", "source"], readings["func", "slow", "changed"])
    print_table([row] if row else [], failures)
    reported = [text for text in failures if f"port {SELFTEST_PORT} setup" in text]
    others = [text for text in failures if text not in reported and "worst setup" not in text]
    if reported and not others:
        print(f"ok    the input delay of {SELFTEST_PORT} changed by {SELFTEST_CHANGE} ns failed the check, on that port")
    else:
        wrong += 1
        print(f"WRONG the input delay of {SELFTEST_PORT} changed by {SELFTEST_CHANGE} ns: "
              f"{len(reported)} failures on the port, {len(others)} others")

    row, failures = compare("func", "slow", readings["func", "slow", "source"], readings["func", "slow", "sourcing"])
    refused = [text for text in failures if "sources" in text]
    if refused:
        print(f"FAIL  {refused[0]}")
        print("ok    the source SDC handed off as it is was refused")
    else:
        wrong += 1
        print("WRONG the source SDC handed off as it is was not refused")

    print(f"check_handoff_sdc selftest: {wrong} wrong")
    return 1 if wrong else 0


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--selftest", action="store_true")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("handoff")
    parser.add_argument("out")
    parser.add_argument("modes", nargs="*")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(selftest(arguments.handoff, arguments.out, arguments.jobs))
    if not arguments.modes:
        sys.exit(__doc__)
    sys.exit(check(arguments.handoff, arguments.out, arguments.modes, arguments.jobs))


if __name__ == "__main__":
    main()
