#!/usr/bin/env python3
"""Fit a level's LEF abstract to its die outline.

The abstract that the layout tool writes is the die's bounding box, obstructed on every layer.
For a rectilinear die that is not a rectangle (the top's L around the packet buffer's notch),
this replaces each whole-box obstruction by the rectangles that make up the die, so that the
notch is free for the block that abuts it. A rectangular die leaves the abstract as it is.

The script fails on anything it cannot read: no DIEAREA, an outline that is not rectilinear,
a SIZE that is not the outline's box, an obstruction that is not the whole box, no OBS section,
or a pin shape outside the die.
"""
import argparse
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"lef_outline: FAIL {message}")


def die_polygon(def_text, path):
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", def_text, re.M)
    if not units:
        fail(f"{path} has no UNITS DISTANCE MICRONS line")
    area = re.search(r"^\s*DIEAREA\s+(.*?);", def_text, re.M | re.S)
    if not area:
        fail(f"{path} has no DIEAREA")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        fail(f"{path}: DIEAREA has {len(points)} points")
    for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]):
        if ax != bx and ay != by:
            fail(f"{path}: DIEAREA edge ({ax} {ay}) to ({bx} {by}) is not horizontal or vertical")
    return points, int(units.group(1))


def rectangles(points):
    """The die as rectangles: slabs between the outline's y values, merged where equal."""
    edges = [(ax, min(ay, by), max(ay, by)) for (ax, ay), (bx, by) in zip(points, points[1:] + points[:1]) if ax == bx and ay != by]
    ys = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(ys, ys[1:]):
        crossing = sorted(x for x, y0, y1 in edges if y0 <= low and y1 >= high)
        if len(crossing) % 2:
            fail("the outline crosses itself")
        spans = list(zip(crossing[0::2], crossing[1::2]))
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in slabs for x0, x1 in spans]


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text or "0"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="the routed level's DEF")
    parser.add_argument("--lef", required=True, help="the abstract, rewritten in place")
    args = parser.parse_args()
    def_path, lef_path = Path(args.def_path), Path(args.lef)
    for path in (def_path, lef_path):
        if not path.is_file():
            fail(f"{path} is missing")
    points, units = die_polygon(def_path.read_text(), def_path)
    xs, ys = [x for x, _ in points], [y for _, y in points]
    box = (min(xs), min(ys), max(xs), max(ys))
    if box[:2] != (0, 0):
        fail(f"{def_path}: the die's box starts at ({box[0]} {box[1]}), not at the origin")
    parts = rectangles(points)
    area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in parts)

    lines = lef_path.read_text().splitlines(keepends=True)
    size = [line for line in lines if re.match(r"\s*SIZE\s", line)]
    if len(size) != 1:
        fail(f"{lef_path} has {len(size)} SIZE lines")
    found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", size[0])
    if not found:
        fail(f"unparsed line in {lef_path}: {size[0].strip()}")
    if (round(float(found.group(1)) * units), round(float(found.group(2)) * units)) != box[2:]:
        fail(f"{lef_path}: SIZE {found.group(1)} BY {found.group(2)} is not the die's box "
             f"{microns(box[2], units)} by {microns(box[3], units)}")

    def inside(x0, y0, x1, y1):
        """The die's rectangles are disjoint, so a shape is inside when they cover all of its area."""
        covered = sum(max(0, min(x1, c) - max(x0, a)) * max(0, min(y1, d) - max(y0, b)) for a, b, c, d in parts)
        return covered == (x1 - x0) * (y1 - y0)

    out, section, obstructions, pins = [], None, 0, 0
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["OBS"]:
            section = "OBS"
        elif words[:1] == ["PIN"]:
            section = "PIN"
        elif words[:1] == ["END"] and section == "OBS" and len(words) == 1:
            section = None
        elif words[:1] == ["END"] and section == "PIN" and len(words) == 2:
            section = None
        if words[:1] == ["RECT"]:
            shape = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$", line)
            if not shape:
                fail(f"unparsed line {number} of {lef_path}: {line.strip()}")
            rect = tuple(round(float(value) * units) for value in shape.groups())
            if section == "OBS":
                if rect != box:
                    fail(f"line {number} of {lef_path}: obstruction {line.strip()} is not the die's box")
                indent = line[:len(line) - len(line.lstrip())]
                out += [f"{indent}RECT  {' '.join(microns(v, units) for v in part)} ;\n" for part in parts]
                obstructions += 1
                continue
            if section == "PIN":
                if not inside(*rect):
                    fail(f"line {number} of {lef_path}: pin shape {line.strip()} lies outside the die")
                pins += 1
        out.append(line)
    if obstructions == 0:
        fail(f"{lef_path} has no obstruction of the die's box")
    if pins == 0:
        fail(f"{lef_path} has no pin shape")
    if len(parts) > 1:
        lef_path.write_text("".join(out))
        print(f"lef_outline: {lef_path}: {obstructions} layer obstructions cut to the die's {len(parts)} rectangles "
              f"({area / units ** 2:,.0f} um2 of a {box[2] * box[3] / units ** 2:,.0f} um2 box); {pins} pin shapes inside the die")
    else:
        print(f"lef_outline: {lef_path}: rectangular die, abstract unchanged; {pins} pin shapes inside the die")


if __name__ == "__main__":
    main()
