#!/usr/bin/env python3
"""Channels between the partitions of the routed top: width and contents."""
import argparse

from check_floorplan import box, overlaps
from check_inputs import PARTITIONS, InputFault, block, master_of, read_def, read_masters, run

# Thika-QM requirements, Targets: plain channels between partitions at most 12 um
LIMIT = 12.0


def channel(first, second):
    """The channel between two facing boxes, with its width and length, or None where they
    face each other on neither axis. Boxes that touch or overlap give a width of zero or less."""
    side_by_side = first[1] < second[3] and second[1] < first[3]
    stacked = first[0] < second[2] and second[0] < first[2]
    if side_by_side and stacked:
        return first, 0.0, 0.0
    if not side_by_side and not stacked:
        return None
    if side_by_side:
        left, right = sorted((first, second))
        bottom, top = max(first[1], second[1]), min(first[3], second[3])
        return (left[2], bottom, right[0], top), right[0] - left[2], top - bottom
    lower, upper = sorted((first, second), key=lambda item: item[1])
    left, right = max(first[0], second[0]), min(first[2], second[2])
    return (left, lower[3], right, upper[1]), upper[1] - lower[3], right - left


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF whose masters replace those found")
    arguments = parser.parse_args()

    masters = read_masters(arguments.lef)
    design = read_def(arguments.def_path)
    scale = design.units

    # Partitions and other hard blocks, in um
    def outline_of(name):
        master, status, x, y, orient = design.components[name]
        if status == "UNPLACED":
            raise InputFault(f"{design.path}: {name} is not placed")
        return box((master, status, x / scale, y / scale, orient), masters)

    partitions = {name: outline_of(name) for name, item in design.components.items() if item[0] in PARTITIONS}
    blocks = {name: outline_of(name) for name in design.components
              if name not in partitions and block(master_of(masters, design, name))}
    if len(partitions) < 2:
        raise InputFault(f"{design.path} holds {len(partitions)} partitions, so it has no channel between them")

    # Facing pairs, with no third partition across the channel
    faults = []
    names = sorted(partitions)
    count = 0
    for index, name in enumerate(names):
        for other in names[index + 1:]:
            found = channel(partitions[name], partitions[other])
            if found is None:
                continue
            area, width, length = found
            if width <= 0:
                faults.append(f"{name} and {other} touch or overlap, so no channel lies between them")
                continue
            if any(overlaps(partitions[third], area) for third in names if third not in (name, other)):
                continue
            count += 1
            inside = sorted(item for item, outline in blocks.items() if overlaps(outline, area))
            plain = "plain" if not inside else f"not plain, holds {inside[0]}" + (
                f" and {len(inside) - 1} more" if len(inside) > 1 else "")
            print(f"{name} | {other}: {width:.2f} um wide over {length:.1f} um, limit {LIMIT:.0f} um, {plain}")
            if width > LIMIT + 1e-6:
                faults.append(f"the channel between {name} and {other} is {width:.2f} um wide, over {LIMIT:.0f} um")
            if inside:
                faults.append(f"the channel between {name} and {other} is not plain: {', '.join(inside)}")
    if not count:
        faults.append("no two partitions face each other across a channel")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{'FAIL' if faults else 'PASS'} channels of {design.path}: {count} between {len(partitions)} partitions")
    return 1 if faults else 0


if __name__ == "__main__":
    run(main)
