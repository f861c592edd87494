#!/usr/bin/env python3
"""Utilization of a routed level: cells, taps and macros over its core."""
import argparse

from check_inputs import (PARTITIONS, InputFault, area, block, core_margin, master_of, physical, read_def,
                          read_masters, run)

# Thika-QM requirements, Targets: slices 50%, egress engine 50%. No document gives the top one.
# The outline is sized to the target, so a partition must round to it at the half point: under
# 49.5% its outline is larger than its cells need, over 50.5% it is fuller than planned.
TARGETS = {"qm_slice": 50.0, "qm_egress": 50.0}
HALF_POINT = 0.5


def outline(design, margin):
    """Die and core areas in um2, and the notch of an L as its share of the width and height.
    The die is a box or an L with one notch at a corner, and the core lies the margin inside it."""
    units = design.units
    points = [(x / units, y / units) for x, y in design.die]
    if len(points) == 2:
        points = [points[0], (points[1][0], points[0][1]), points[1], (points[0][0], points[1][1])]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    width, height = xs[-1] - xs[0], ys[-1] - ys[0]
    if len(points) == 4 and len(xs) == 2 and len(ys) == 2:
        return width * height, (width - 2 * margin) * (height - 2 * margin), None
    if len(points) != 6 or len(xs) != 3 or len(ys) != 3:
        raise InputFault(f"{design.path}: the die is neither a box nor an L: {points}")
    # The notch lies between the inner corner and the one corner of the box that the L lacks.
    inner = [(x, y) for x, y in points if x == xs[1] and y == ys[1]]
    missing = [(x, y) for x in (xs[0], xs[-1]) for y in (ys[0], ys[-1]) if (x, y) not in points]
    if len(inner) != 1 or len(missing) != 1:
        raise InputFault(f"{design.path}: the die is not an L with one notch at a corner: {points}")
    (notch_x, notch_y), (corner_x, corner_y) = inner[0], missing[0]
    notch = abs(corner_x - notch_x) * abs(corner_y - notch_y)
    core = (width - 2 * margin) * (height - 2 * margin) - notch
    return width * height - notch, core, (abs(corner_x - notch_x) / width, abs(corner_y - notch_y) / height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=list(PARTITIONS) + ["thika_qm"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF whose masters replace those found")
    arguments = parser.parse_args()

    masters = read_masters(arguments.lef)
    design = read_def(arguments.def_path)
    die_area, core_area, notch = outline(design, core_margin(arguments.level))

    # Areas by kind
    cells = taps = macros = partitions = 0.0
    for name in design.components:
        master = master_of(masters, design, name)
        if physical(master):
            continue
        if block(master):
            if design.components[name][0] in PARTITIONS:
                partitions += area(master)
            else:
                macros += area(master)
        elif master["class"] == "CORE WELLTAP":
            taps += area(master)
        else:
            cells += area(master)
    used = cells + taps + macros + partitions
    utilization = 100 * used / core_area
    print(f"{arguments.level}: cells {cells:.1f} um2, taps {taps:.1f} um2, macros {macros:.1f} um2, "
          f"partitions {partitions:.1f} um2, core {core_area:.1f} um2 of a {die_area:.1f} um2 die")

    if arguments.level not in TARGETS:
        own = 100 * (cells + taps + macros) / (core_area - partitions)
        print(f"{arguments.level}: the L's notch takes {100 * notch[0]:.1f}% of the width and "
              f"{100 * notch[1]:.1f}% of the height" if notch else f"{arguments.level}: the die is a box")
        print(f"{arguments.level}: utilization {utilization:.1f}% with the partitions, {own:.1f}% of the core "
              f"outside them; no limit stated, figures only")
        return 0

    target = TARGETS[arguments.level]
    low, high = target - HALF_POINT, target + HALF_POINT
    if utilization < low:
        print(f"FAIL {arguments.level}: utilization {utilization:.2f}%, under {low:.1f}%, "
              f"outline too large for the {target:.0f}% target")
        return 1
    if utilization > high:
        print(f"FAIL {arguments.level}: utilization {utilization:.2f}%, over {high:.1f}%, "
              f"outline too small for the {target:.0f}% target")
        return 1
    print(f"PASS {arguments.level}: utilization {utilization:.2f}%, within {low:.1f}% to {high:.1f}% "
          f"of the {target:.0f}% target")
    return 0


if __name__ == "__main__":
    run(main)
