#!/usr/bin/env python3
"""Threshold mix of every routed level and of the whole block."""
import argparse
import re

from check_inputs import LEVELS, PARTITIONS, InputFault, block, master_of, physical, read_def, read_masters, run

# Thika-QM requirements, Targets: SLVT at most 28% of cells, LVT unrestricted. The plan holds
# every level to it.
LIMIT = 28.0
FLAVOURS = ("R", "L", "SL")


def count(design, masters):
    """Cells of each threshold, fill, decap, taps and macros aside, and the partition instances"""
    counts = dict.fromkeys(FLAVOURS, 0)
    instances = dict.fromkeys(PARTITIONS, 0)
    for name, item in design.components.items():
        master = master_of(masters, design, name)
        if item[0] in PARTITIONS:
            instances[item[0]] += 1
            continue
        if block(master) or physical(master) or master["class"] == "CORE WELLTAP":
            continue
        flavour = re.search(r"_ASAP7_75t_(R|L|SL)$", item[0])
        if not flavour:
            raise InputFault(f"{design.path}: {name} is a {item[0]}, of no threshold that the kit names")
        counts[flavour.group(1)] += 1
    return counts, instances


def line(name, counts, limit=LIMIT):
    total = sum(counts.values())
    if not total:
        raise InputFault(f"{name} has no cells")
    share = 100 * counts["SL"] / total
    verdict = "PASS" if share <= limit else "FAIL"
    print(f"{verdict} {name}: {total} cells, RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']} "
          f"({share:.1f}%), limit {limit:g}%" + ("" if verdict == "PASS" else ", over the limit"))
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="LEVEL=DEF",
                        help="each level's routed DEF; the top's names the partitions that it holds")
    parser.add_argument("--lef", action="append", default=[], help="LEF whose masters replace those found")
    parser.add_argument("--share", action="append", default=[], metavar="LEVEL=PCT",
                        help="a level's own SLVT share, below the block's limit, as the specification gives it")
    arguments = parser.parse_args()

    shares = {}
    for pair in arguments.share:
        level, _, value = pair.partition("=")
        try:
            shares[level] = float(value)
        except ValueError:
            raise InputFault(f"--share {pair} is not LEVEL=PCT") from None
        if level not in LEVELS or not 0 < shares[level] <= LIMIT:
            raise InputFault(f"--share {pair} is not LEVEL=PCT with a level of {', '.join(LEVELS)} "
                             f"and a share above 0 and at most {LIMIT:g}%")

    levels = {}
    for pair in arguments.defs:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            raise InputFault(f"--def {pair} is not LEVEL=DEF with a level of {', '.join(LEVELS)}")
        levels[level] = path
    missing = [level for level in LEVELS if level not in levels]
    if missing:
        raise InputFault(f"no DEF for {', '.join(missing)}, so the whole block cannot be counted")

    masters = read_masters(arguments.lef)
    counts = {}
    holds = {}
    passed = True
    for level in LEVELS:
        counts[level], holds[level] = count(read_def(levels[level]), masters)
        passed &= line(level, counts[level], shares.get(level, LIMIT))

    # The whole block: the top's own cells and every partition instance that the top holds
    whole = dict(counts["thika_qm"])
    instances = holds["thika_qm"]
    for partition, copies in instances.items():
        if not copies:
            raise InputFault(f"the top in {levels['thika_qm']} holds no {partition}")
        for flavour in FLAVOURS:
            whole[flavour] += copies * counts[partition][flavour]
    described = ", ".join(f"{copies} {partition}" for partition, copies in instances.items())
    passed &= line(f"whole block (top and {described})", whole)
    return 0 if passed else 1


if __name__ == "__main__":
    run(main)
