#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_current.py : supply grid currents against the kit's limits
# ------------------------------------------------------------------------------
"""Fails when a wire or via of the supply grid carries more than the kit's
average DC current, or when an input or a limit is missing or unreadable.

    check_current.py TECH.lef FINAL.def MACRO.lef NET.current.csv ...
"""

import csv
import os
import re
import sys

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SOURCE = "SG13G2 Process Specification, section 2.15, 11 years at 105 C"


def fail(message):
    sys.exit(f"check_current: {message}")


def read_text(path):
    try:
        with open(path) as file:
            return file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# ------------------------------------------------------------------------------
# Kit limits
# ------------------------------------------------------------------------------

# DCCURRENTDENSITY AVERAGE is mA per um of width on a routing layer. On a cut
# layer LEF defines it per um2, but the kit's LEF carries the process
# specification's figures per cut (0.4 mA for Via1), so it is read per cut.
# Narrow lines (Metal1 up to 0.36 um) have a fixed limit in the specification
# that the density times the width never exceeds, so the product holds.
def read_tech(path):
    text = re.sub(r"#.*", "", read_text(path))
    layers, limits, cuts = [], {}, {}
    for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\S+)\s*;", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        statement = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
        if statement:
            try:
                limits[name] = float(statement.group(1))
            except ValueError:
                fail(f"{path}: DCCURRENTDENSITY of {name} is not one number")
    kinds = dict(layers)
    for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        cuts[name] = via_cuts(re.findall(r"\bLAYER\s+(\S+)\s*;|\bRECT\b", body), kinds)
    if not layers:
        fail(f"{path} has no routing or cut layer")
    return layers, limits, cuts


def via_cuts(words, kinds):
    """Cut layer and cut count from a via's LAYER names and RECT keywords."""
    layer, count, cut = None, 0, None
    for word in words:
        if word:
            layer = word
        elif kinds.get(layer) == "CUT":
            cut, count = layer, count + 1
    return cut, count


def cut_between(layers, lower, upper):
    names = [name for name, kind in layers]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    between = layers[low + 1:high]
    if len(between) == 1 and between[0][1] == "CUT":
        return between[0][0]
    return None


# ------------------------------------------------------------------------------
# Grid widths and cuts
# ------------------------------------------------------------------------------

# Every wire of a layer is judged at the narrowest supply wire of its net on
# that layer, and every via at the fewest cuts of its layer. The solver's nodes
# do not always fall on the DEF's shapes, so no shape is matched to a node.
def section(text, name):
    match = re.search(r"^" + name + r"\s+\d+\s*;(.*?)^END\s+" + name, text, re.M | re.S)
    return match.group(1) if match else ""


def read_def(path, layers, lef_cuts):
    kinds = dict(layers)
    text = []
    try:
        with open(path) as file:
            for line in file:
                text.append(line)
                if line.startswith("END SPECIALNETS"):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    text = "".join(text)
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        fail(f"{path} has no UNITS line")

    vias = dict(lef_cuts)
    for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS"), re.M | re.S):
        rowcol = re.search(r"\+\s*ROWCOL\s+(\d+)\s+(\d+)", body)
        stack = re.search(r"\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", body)
        if stack:
            vias[name] = (stack.group(1), int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1)
        else:
            vias[name] = via_cuts(re.findall(r"\+\s*RECT\s+(\S+)", body), kinds)

    nets = {}
    for net, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
        widths, cuts = {}, {}
        for piece in re.split(r"\b(?:NEW|ROUTED|FIXED|COVER)\b", body)[1:]:
            words = piece.split()
            if len(words) < 2 or not words[1].isdigit():
                fail(f"{path}: cannot read the wiring of {net} near '{' '.join(words[:6])}'")
            width = int(words[1]) / int(units.group(1))
            if width > 0 and piece.count("(") >= 2:
                widths[words[0]] = min(width, widths.get(words[0], width))
            for word in words[2:]:
                if word in vias:
                    cut, count = vias[word]
                    if not cut or not count:
                        fail(f"{path}: via {word} has no cut")
                    cuts[cut] = min(count, cuts.get(cut, count))
        nets[net] = (widths, cuts)
    return nets


def read_macro_pins(path):
    """Narrowest supply pin on each layer of a macro LEF."""
    widths = {}
    text = re.sub(r"#.*", "", read_text(path))
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1(?=\s)", text, re.M | re.S):
        if not re.search(r"\bUSE\s+(POWER|GROUND)\s*;", body):
            continue
        layer = None
        for word, x0, y0, x1, y1 in re.findall(
                r"\bLAYER\s+(\S+)\s*;|\bRECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body):
            if word:
                layer = word
                continue
            width = min(abs(float(x1) - float(x0)), abs(float(y1) - float(y0)))
            if width > 0:
                widths[layer] = min(width, widths.get(layer, width))
    if not widths:
        fail(f"{path} has no supply pin")
    return widths


# ------------------------------------------------------------------------------
# Currents
# ------------------------------------------------------------------------------

def check_file(path, layers, limits, nets, macro_widths):
    net = os.path.basename(path).split(".")[0]
    if net not in nets:
        fail(f"the DEF has no special net {net} for {path}")
    widths, cuts = nets[net]
    for layer, width in macro_widths.items():
        widths[layer] = min(width, widths.get(layer, width))

    worst, over = {}, {}
    try:
        file = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with file:
        rows = csv.reader(file)
        if next(rows, None) != HEADER:
            fail(f"{path}: the first line is not the expected header")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                lower, upper = row[0], row[3]
                x0, y0, x1, y1 = (float(row[index]) for index in (1, 2, 4, 5))
                current = abs(float(row[6])) * 1000.0
            except ValueError:
                fail(f"{path} line {number} cannot be read: {','.join(row)}")

            if lower == upper:
                layer = lower
                if layer not in widths:
                    fail(f"{path} line {number}: no supply wire width on {layer}")
                size = widths[layer]
                place = f"({x0:.3f}, {y0:.3f}) to ({x1:.3f}, {y1:.3f})"
            else:
                layer = cut_between(layers, lower, upper)
                if layer is None:
                    fail(f"{path} line {number}: {lower} and {upper} are not joined by one cut layer")
                if layer not in cuts:
                    fail(f"{path} line {number}: no supply via on {layer}")
                size = cuts[layer]
                place = f"({x0:.3f}, {y0:.3f})"
            if layer not in limits:
                fail(f"{path} line {number}: the technology LEF gives no DCCURRENTDENSITY for {layer}")

            ratio = current / (limits[layer] * size)
            if layer not in worst or ratio > worst[layer][0]:
                worst[layer] = (ratio, current, place)
            over[layer] = over.get(layer, 0) + (ratio > 1.0)
    if not worst:
        fail(f"{path} has no grid element")

    print(f"{net} ({path})")
    print(f"  {'layer':10s} {'size':>10s} {'limit mA':>9s} {'worst mA':>9s} {'ratio':>7s} {'over':>7s}  place")
    for layer, kind in layers:
        if layer not in worst:
            continue
        ratio, current, place = worst[layer]
        size = f"{cuts[layer]} cuts" if kind == "CUT" else f"{widths[layer]:.3f} um"
        limit = limits[layer] * (cuts[layer] if kind == "CUT" else widths[layer])
        print(f"  {layer:10s} {size:>10s} {limit:9.3f} {current:9.4f} {ratio:7.4f} {over[layer]:7d}  {place}")
    return sum(over.values()), max((value[0], f"{layer} of {net}") for layer, value in worst.items())


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    tech, deffile, macro = sys.argv[1:4]
    layers, limits, lef_cuts = read_tech(tech)
    nets = read_def(deffile, layers, lef_cuts)
    macro_widths = read_macro_pins(macro)

    print(f"limits: DCCURRENTDENSITY of {os.path.basename(tech)}, in mA per um of width on wires")
    print(f"        and mA per cut on vias ({SOURCE})")
    over, worst = 0, (0.0, "")
    for path in sys.argv[4:]:
        count, top = check_file(path, layers, limits, nets, macro_widths)
        over += count
        worst = max(worst, top)
    if over:
        print(f"FAIL  {over} grid elements over the limit, worst ratio {worst[0]:.4f} on {worst[1]}")
        sys.exit(1)
    print(f"PASS  worst ratio {worst[0]:.4f} on {worst[1]}")


if __name__ == "__main__":
    main()
