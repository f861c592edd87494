#!/usr/bin/env python3
"""Copies a stitched netlist with the scan inputs of two flops swapped, for the shift simulation to catch."""
import argparse
import json
import pathlib
import re
import sys


def scan_input(text, name):
    """Span of the net on the SI pin of the named instance."""
    start = re.search(rf"\s\\?{re.escape(name)}\s*\(", text)
    if not start:
        sys.exit(f"no instance {name}")
    end = text.index(";", start.end())
    pin = re.compile(r"\.SI\(([^()]*)\)").search(text, start.end(), end)
    if not pin:
        sys.exit(f"{name} has no SI connection")
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--first", help="chain:position of the first flop")
    parser.add_argument("--second", help="chain:position of the second flop")
    arguments = parser.parse_args()
    chains = json.loads(pathlib.Path(arguments.chains).read_text())["chains"]

    # By default two neighbours in the middle of the first chain of this level's own flops
    places = [arguments.first, arguments.second]
    if None in places:
        for chain, content in sorted(chains.items(), key=lambda item: int(item[0])):
            own = [position for position, (path, _) in enumerate(content["flops"]) if len(path) == 1]
            if len(own) >= 2:
                middle = len(own) // 2
                places = [f"{chain}:{own[middle - 1]}", f"{chain}:{own[middle]}"]
                break
        else:
            sys.exit("no chain with two flops of this level")
    names = []
    for place in places:
        chain, position = place.split(":")
        path, _ = chains[chain]["flops"][int(position)]
        if len(path) != 1:
            sys.exit(f"{place} is inside a partition")
        names.append(path[0])

    text = pathlib.Path(arguments.netlist).read_text()
    spans = sorted((scan_input(text, name) for name in names), reverse=True)
    (late_start, late_end), (early_start, early_end) = spans
    late, early = text[late_start:late_end], text[early_start:early_end]
    text = text[:late_start] + early + text[late_end:]
    text = text[:early_start] + late + text[early_end:]
    pathlib.Path(arguments.output).write_text(text)
    print(f"swapped the scan inputs of {names[0]} and {names[1]} ({places[0]} and {places[1]})")


if __name__ == "__main__":
    main()
