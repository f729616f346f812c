#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_abstracts.py : outline and pins of two LEF abstracts
# ------------------------------------------------------------------------------
"""Fails on any difference between two abstracts in the macro's name, class,
size and origin, in the pins' names, directions, uses and shapes, and in the
obstructions, or when a file cannot be read. Antenna figures are left out.

    compare_abstracts.py FIRST.lef SECOND.lef
"""

import re
import sys
from decimal import Decimal, InvalidOperation

MACRO_KEYS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PIN_KEYS = ("DIRECTION", "USE", "SHAPE")


class LefError(Exception):
    pass


# ------------------------------------------------------------------------------
# Reading
# ------------------------------------------------------------------------------

def words_of(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise LefError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"#.*", "", text)
    return iter(text.replace(";", " ; ").split())


def statement(words):
    """Words up to the next semicolon."""
    found = []
    for word in words:
        if word == ";":
            return found
        found.append(word)
    raise LefError("file ends inside a statement")


def number(word):
    try:
        return Decimal(word)
    except InvalidOperation:
        raise LefError(f"'{word}' is not a number")


def value(words):
    """A statement's words, with numbers written alike (2607.36 and 2607.360)."""
    found = []
    for word in words:
        try:
            found.append(format(Decimal(word).normalize(), "f"))
        except InvalidOperation:
            found.append(word)
    return " ".join(found)


def read_shapes(words):
    """Shapes of a PORT or OBS up to its END, as (layer, kind, coordinates)."""
    shapes, layer = set(), None
    for word in words:
        if word == "END":
            return shapes
        body = statement(words)
        if word == "LAYER":
            layer = body[0] if body else None
        elif word in ("RECT", "POLYGON"):
            if body[:1] == ["MASK"]:
                body = body[2:]
            if layer is None:
                raise LefError(f"{word} before any LAYER")
            points = [number(value) for value in body]
            if word == "RECT":
                if len(points) != 4:
                    raise LefError(f"RECT with {len(points)} numbers")
                points = [min(points[0], points[2]), min(points[1], points[3]),
                          max(points[0], points[2]), max(points[1], points[3])]
            shapes.add((layer, word, tuple(points)))
        elif word == "VIA":
            shapes.add((layer, word, tuple(body)))
    raise LefError("file ends inside a PORT or OBS")


def read_pin(words, name):
    pin = {"shapes": set()}
    for word in words:
        if word == "END":
            if next(words, None) != name:
                raise LefError(f"pin {name} is not closed by END {name}")
            return pin
        if word == "PORT":
            pin["shapes"] |= read_shapes(words)
        elif word in PIN_KEYS:
            pin[word] = value(statement(words))
        else:
            statement(words)
    raise LefError(f"file ends inside pin {name}")


def read_macro(words, name):
    macro = {"name": name, "pins": {}, "obstructions": set()}
    for word in words:
        if word == "END":
            if next(words, None) != name:
                raise LefError(f"macro {name} is not closed by END {name}")
            return macro
        if word == "PIN":
            pin = next(words, None)
            if pin in macro["pins"]:
                raise LefError(f"pin {pin} is given twice")
            macro["pins"][pin] = read_pin(words, pin)
        elif word == "OBS":
            macro["obstructions"] |= read_shapes(words)
        elif word in MACRO_KEYS:
            macro[word] = value(statement(words))
        else:
            statement(words)
    raise LefError(f"file ends inside macro {name}")


def read_lef(path):
    words = words_of(path)
    macros = []
    try:
        for word in words:
            if word == "MACRO":
                macros.append(read_macro(words, next(words, None)))
            elif word == "END":
                next(words, None)
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                while next(words, "END") != "END":
                    pass
                next(words, None)
            else:
                statement(words)
    except LefError as error:
        raise LefError(f"{path}: {error}")
    if len(macros) != 1:
        raise LefError(f"{path} holds {len(macros)} macros, not one")
    if not macros[0]["pins"]:
        raise LefError(f"{path}: macro {macros[0]['name']} has no pin")
    return macros[0]


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def describe(shape):
    layer, kind, points = shape
    return f"{layer} {kind} {' '.join(str(point) for point in points)}"


def compare(first, second, names):
    differences = []
    for key in ("name",) + MACRO_KEYS:
        if first.get(key) != second.get(key):
            differences.append(f"macro {key.lower()}: {first.get(key)} against {second.get(key)}")

    pins = (first["pins"], second["pins"])
    for index, name in enumerate(names):
        for pin in sorted(set(pins[index]) - set(pins[1 - index])):
            differences.append(f"pin {pin}: only in {name}")

    for pin in sorted(set(pins[0]) & set(pins[1])):
        one, two = pins[0][pin], pins[1][pin]
        for key in PIN_KEYS:
            if one.get(key) != two.get(key):
                differences.append(f"pin {pin}: {key.lower()} {one.get(key)} against {two.get(key)}")
        layers = [sorted({shape[0] for shape in entry["shapes"]}) for entry in (one, two)]
        if layers[0] != layers[1]:
            differences.append(f"pin {pin}: layers {' '.join(layers[0])} against {' '.join(layers[1])}")
        for index, name in enumerate(names):
            for shape in sorted((one, two)[index]["shapes"] - (one, two)[1 - index]["shapes"]):
                differences.append(f"pin {pin}: {describe(shape)} only in {name}")

    for index, name in enumerate(names):
        blocked = (first, second)[index]["obstructions"] - (first, second)[1 - index]["obstructions"]
        for shape in sorted(blocked):
            differences.append(f"obstruction {describe(shape)} only in {name}")
    return differences


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    names = sys.argv[1:3]
    try:
        first, second = (read_lef(path) for path in names)
    except LefError as error:
        sys.exit(f"compare_abstracts: {error}")

    for path, macro in zip(names, (first, second)):
        supplies = sorted(pin for pin, entry in macro["pins"].items() if entry.get("USE") in ("POWER", "GROUND"))
        print(f"{path}: macro {macro['name']}, size {macro.get('SIZE')}, "
              f"{len(macro['pins'])} pins, supplies {' '.join(supplies) or 'none'}")

    differences = compare(first, second, names)
    for line in differences:
        print(f"DIFF  {line}")
    if differences:
        print(f"FAIL  {len(differences)} differences")
        sys.exit(1)
    print("PASS  same outline, pins and obstructions")


if __name__ == "__main__":
    main()
