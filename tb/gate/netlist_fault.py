#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_fault.py : broken netlist copies for the gate self-tests
# -----------------------------------------------------------------------------

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
OUTPUTS = {"Q", "X", "Y", "GCLK", "L_HI", "L_LO"}


def instances(text):
    for match in INSTANCE.finditer(text):
        pins = {pin: (net or "").strip() for pin, net in PIN.findall(match.group(3))}
        yield match, pins


def rewire(text, match, pin, value):
    """Connect one pin of one instance to a constant."""
    body = match.group(0)
    new, count = re.subn(r"\." + pin + r"\(\s*(\\\S+\s|[^()\s]+)?\s*\)", "." + pin + "(" + value + ")", body)
    if count != 1:
        sys.exit(f"netlist_fault: pin {pin} of {match.group(2).strip()} not found once")
    return text[: match.start()] + new + text[match.end():]


def tie_scan(text, order):
    """Tie the scan input of the flop at this place in the netlist to 0."""
    seen = 0
    for match, pins in instances(text):
        if "SCD" not in pins:
            continue
        if seen == order:
            print(f"netlist_fault: SCD of {match.group(2).strip()} (was {pins['SCD']}) tied to 0")
            return rewire(text, match, "SCD", "1'b0")
        seen += 1
    sys.exit(f"netlist_fault: only {seen} scan flops")


def no_reset(text, port):
    """Tie off the reset of the register behind an output, through buffers."""
    drivers = {}
    for match, pins in instances(text):
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (match, pins)

    net = port
    while net in drivers:
        match, pins = drivers[net]
        if "RESET_B" in pins:
            print(f"netlist_fault: RESET_B of {match.group(2).strip()} (was {pins['RESET_B']}) tied to 1")
            return rewire(text, match, "RESET_B", "1'b1")
        if "A" not in pins or not match.group(1).startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            break
        net = pins["A"]
    sys.exit(f"netlist_fault: no register with a reset drives {port}")


def main():
    parser = argparse.ArgumentParser()
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--tie-scan", type=int, metavar="ORDER")
    group.add_argument("--no-reset", metavar="PORT")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if args.tie_scan is not None:
        text = tie_scan(text, args.tie_scan)
    else:
        text = no_reset(text, args.no_reset)
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
