#!/usr/bin/env python3
"""Footprint of a macro's LEF abstract against a reference abstract of the same macro."""
import argparse
import re
import sys
from pathlib import Path

SHOWN = 10
NUMBER = re.compile(r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?")
COMMENT = re.compile(r"(?:^|\s)#.*")
MACRO_STATEMENTS = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")


class Unreadable(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = None

        # A dict with no values keeps the shapes as a set in the order written, so that the
        # differences are named in the order of the file.
        self.shapes = {}


class Abstract:
    def __init__(self):
        self.name = None
        self.statements = {}
        self.pins = {}


def text(value):
    written = repr(value)
    return written[:-2] if written.endswith(".0") else written


def numbers(words, line):
    if not all(NUMBER.fullmatch(word) for word in words):
        raise Unreadable(line)
    return tuple(float(word) for word in words)


def macro_statement(keyword, arguments, line):
    """Value to compare and text to show of one of the macro's own statements"""
    if keyword == "SIZE":
        if len(arguments) != 3 or arguments[1] != "BY":
            raise Unreadable(line)
        width, height = numbers(arguments[0::2], line)
        return (width, height), f"{text(width)} BY {text(height)}"
    if keyword == "ORIGIN":
        if len(arguments) != 2:
            raise Unreadable(line)
        point = numbers(arguments, line)
        return point, " ".join(text(value) for value in point)
    if keyword == "FOREIGN":
        if len(arguments) not in (1, 3, 4):
            raise Unreadable(line)
        point = numbers(arguments[1:3], line)
        value = (arguments[0], point, tuple(arguments[3:]))
        return value, " ".join([arguments[0]] + [text(x) for x in point] + arguments[3:])
    if keyword == "SYMMETRY":
        if not arguments or not set(arguments) <= {"X", "Y", "R90"}:
            raise Unreadable(line)
        return frozenset(arguments), " ".join(arguments)
    if not arguments:
        raise Unreadable(line)
    return tuple(arguments), " ".join(arguments)


def read(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    try:
        lines = path.read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path} cannot be read: {error}")

    abstract = Abstract()
    pin = None
    section = None
    layer = None
    closed = False
    for number, line in enumerate(lines, 1):
        words = COMMENT.sub("", line).split()
        if not words:
            continue
        unparsed = f"{path}: unparsed line {number}: {line.strip()}"
        keyword = words[0]

        # Start of the macro
        if keyword == "MACRO":
            if abstract.name is not None:
                raise Unreadable(f"{path} holds more than one MACRO (another at line {number})")
            if len(words) != 2:
                raise Unreadable(unparsed)
            abstract.name = words[1]
            section = "MACRO"
            continue
        if section is None:
            continue

        # Obstructions, not compared
        if section == "OBS":
            if words == ["END"]:
                section = "MACRO"
            continue

        if words == ["END", "LIBRARY"]:
            break

        # Shapes of a port
        if section == "PORT":
            if words == ["END"]:
                section = "PIN"
            elif keyword == "LAYER" and len(words) == 3 and words[2] == ";":
                layer = words[1]
            elif keyword == "RECT" and len(words) == 6 and words[5] == ";" and layer:
                pin.shapes[(layer, numbers(words[1:5], unparsed))] = None
            else:
                raise Unreadable(unparsed)

        # Pin
        elif section == "PIN":
            if keyword == "DIRECTION" and len(words) in (3, 4) and words[-1] == ";":
                pin.direction = " ".join(words[1:-1])
            elif keyword == "USE" and len(words) == 3 and words[2] == ";":
                pin.use = words[1]
            elif words == ["PORT"]:
                section = "PORT"
                layer = None
            elif words == ["END", pin.name]:
                if not pin.shapes:
                    raise Unreadable(f"{path}: pin {pin.name} has no shapes")
                section = "MACRO"
            else:
                raise Unreadable(unparsed)

        # Macro
        elif keyword == "PIN" and len(words) == 2:
            if words[1] in abstract.pins:
                raise Unreadable(f"{path}: pin {words[1]} is given twice (again at line {number})")
            pin = abstract.pins[words[1]] = Pin(words[1])
            section = "PIN"
        elif words == ["OBS"]:
            section = "OBS"
        elif words == ["END", abstract.name]:
            section = None
            closed = True
        elif keyword in MACRO_STATEMENTS and words[-1] == ";":
            if keyword in abstract.statements:
                raise Unreadable(f"{path}: {keyword} is given twice (again at line {number})")
            abstract.statements[keyword] = macro_statement(keyword, words[1:-1], unparsed)
        else:
            raise Unreadable(unparsed)

    if abstract.name is None:
        raise Unreadable(f"{path} holds no MACRO")
    if not closed:
        still_open = {"MACRO": "", "OBS": " (OBS is still open)", "PIN": f" (pin {pin.name} is still open)",
                      "PORT": f" (a PORT of pin {pin.name} is still open)"}[section]
        raise Unreadable(f"{path}: MACRO {abstract.name} is not closed by END {abstract.name}{still_open}")
    if "SIZE" not in abstract.statements:
        raise Unreadable(f"{path}: MACRO {abstract.name} has no SIZE")
    if not abstract.pins:
        raise Unreadable(f"{path}: MACRO {abstract.name} has no PIN")
    return abstract


def shape_text(shape):
    layer, rect = shape
    return f"{layer} RECT {' '.join(text(value) for value in rect)}"


def differences(reference, other):
    found = []
    if reference.name != other.name:
        found.append(f"MACRO {reference.name} against {other.name}")
    for keyword in MACRO_STATEMENTS:
        ours = reference.statements.get(keyword, (None, "not given"))
        theirs = other.statements.get(keyword, (None, "not given"))
        if ours[0] != theirs[0]:
            found.append(f"{keyword} {ours[1]} against {theirs[1]}")

    for name, pin in reference.pins.items():
        match = other.pins.get(name)
        if match is None:
            found.append(f"pin {name} only in the reference")
            continue
        if pin.direction != match.direction:
            found.append(f"pin {name}: DIRECTION {pin.direction} against {match.direction}")
        if pin.use != match.use:
            found.append(f"pin {name}: USE {pin.use} against {match.use}")
        found += [f"pin {name}: shape {shape_text(shape)} of the reference is missing from the other abstract"
                  for shape in pin.shapes if shape not in match.shapes]
        found += [f"pin {name}: shape {shape_text(shape)} of the other abstract is missing from the reference"
                  for shape in match.shapes if shape not in pin.shapes]
    found += [f"pin {name} only in the other abstract" for name in other.pins if name not in reference.pins]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the abstract that the other must match")
    parser.add_argument("--lef", required=True, help="the other abstract")
    arguments = parser.parse_args()
    try:
        reference = read(arguments.reference)
        other = read(arguments.lef)
    except Unreadable as fault:
        print(f"check_lef_footprint: FAIL {fault}")
        return 1

    found = differences(reference, other)
    if found:
        print(f"{reference.name}: FAIL footprint of {arguments.lef} differs from {arguments.reference}:")
        for line in found[:SHOWN]:
            print(f"  {line}")
        if len(found) > SHOWN:
            print(f"  and {len(found) - SHOWN} more, {len(found)} differences in all")
        return 1

    shapes = sum(len(pin.shapes) for pin in reference.pins.values())
    print(f"{reference.name}: footprint of {arguments.lef} equals {arguments.reference}: "
          f"SIZE {reference.statements['SIZE'][1]}, {len(reference.pins)} pins, {shapes} pin shapes; "
          f"OBS not compared, since its obstructions follow the routing inside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
