#!/usr/bin/env python3
"""Clock insertion delay and skew of every routed level and of the flat block."""
import argparse
import pathlib
import re

from check_inputs import LEVELS, PARTITIONS, InputFault, existing, run

CORNERS = ("SS", "FF")
COPIES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3", "u_egress")
# Thika-QM specification, SRAM clocks: each SRAM clock pin gets an insertion target about
# 50 ps earlier than the registers around it. It states no tolerance, so only a pin that is
# not ahead at all fails.
SRAM_AIM = 50.0

REGISTERS = re.compile(r"registers (\S+) (\d+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+)")
SRAM = re.compile(r"sram (\S+) (\S+) (-?[\d.]+) around (-?[\d.]+) (\d+)")
PARTITION = re.compile(r"partition (\S+) (\S+) (\S+) (-?[\d.]+)")
# The tool's own notes may fall between the figures.
NOTE = re.compile(r"\[(INFO|WARNING) [A-Z]+-\d+\] .*")
FLAT = re.compile(r"clock at (\S+): (\d+) registers, mean (-?[\d.]+) ps, (-?[\d.]+) to (-?[\d.]+) ps")


def read_level(path, level, corner):
    """The figures that flow/clock_figures.tcl printed for one level and corner"""
    figures = {"registers": {}, "sram": [], "partition": []}
    lines = existing(path).read_text().splitlines()
    header = f"clock figures {level} {corner}"
    if header not in lines:
        raise InputFault(f"{path} has no line '{header}'")
    start = lines.index(header) + 1
    if "end of clock figures" not in lines[start:]:
        raise InputFault(f"{path} stops before 'end of clock figures'")
    end = lines.index("end of clock figures", start)
    for number, line in enumerate(lines[start:end], start + 1):
        if match := REGISTERS.fullmatch(line):
            clock, count, low, mean, high = match.groups()
            figures["registers"][clock] = (int(count), float(low), float(mean), float(high))
        elif match := SRAM.fullmatch(line):
            clock, pin, arrival, around, count = match.groups()
            figures["sram"].append((pin, float(arrival), float(around), int(count)))
        elif match := PARTITION.fullmatch(line):
            clock, pin, master, arrival = match.groups()
            if master not in PARTITIONS:
                raise InputFault(f"{path}:{number}: {pin} belongs to {master}, which is no partition")
            figures["partition"].append((clock, pin, master, float(arrival)))
        elif not NOTE.fullmatch(line):
            raise InputFault(f"{path}:{number}: unparsed line: {line}")
    if "clk" not in figures["registers"]:
        raise InputFault(f"{path} gives no registers on clk")
    pins = sorted(pin.split("/")[0] for _, pin, _, _ in figures["partition"])
    if level == "thika_qm" and pins != sorted(COPIES):
        raise InputFault(f"{path} gives the clock pins of {', '.join(pins) or 'no partition'}, "
                         f"not of {', '.join(COPIES)}")
    return figures


def read_flat(path, databases):
    """Clock arrival by level copy, as the flat timing printed it"""
    path = existing(path)
    for database in databases:
        if database.is_file() and path.stat().st_mtime < database.stat().st_mtime:
            raise InputFault(f"{path} is older than {database}; run the flat timing again")
    copies = {}
    for line in path.read_text().splitlines():
        if line.startswith("clock at"):
            match = FLAT.fullmatch(line)
            if not match:
                raise InputFault(f"{path}: unparsed line: {line}")
            copy, count, mean, low, high = match.groups()
            copies[copy] = (int(count), float(low), float(mean), float(high))
    missing = [copy for copy in ("top",) + COPIES if copy not in copies]
    if missing:
        raise InputFault(f"{path} gives no clock arrival for {', '.join(missing)}")
    return copies


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", required=True, help="folder of clocks.LEVEL.CORNER.log")
    parser.add_argument("--flat", required=True, help="folder of the flat timing's MODE.CORNER.log")
    parser.add_argument("--databases", nargs="*", default=[f"build/{level}/final.odb" for level in LEVELS],
                        help="routed databases that the flat logs must be newer than")
    arguments = parser.parse_args()
    logs = pathlib.Path(arguments.logs)
    faults = []

    # Each level alone
    figures = {(level, corner): read_level(logs / f"clocks.{level}.{corner}.log", level, corner)
               for level in LEVELS for corner in CORNERS}
    print("Late clock arrival at the registers, with the constraints' derates, in ps. No document states "
          "a limit on insertion delay or skew.")
    for (level, corner), found in figures.items():
        for clock, (count, low, mean, high) in found["registers"].items():
            print(f"{level} {corner} {clock}: {count} registers, insertion {mean:.1f} mean, {low:.1f} to {high:.1f}, "
                  f"skew {high - low:.1f}")

        # SRAMs ahead of their registers
        if found["sram"]:
            leads = [(around - arrival, pin) for pin, arrival, around, _ in found["sram"]]
            lowest = min(leads)
            print(f"{level} {corner} SRAM clock pins: {len(leads)}, {lowest[0]:.1f} to {max(leads)[0]:.1f} ahead of "
                  f"the registers within 30 um (mean {sum(lead for lead, _ in leads) / len(leads):.1f}), "
                  f"aim about {SRAM_AIM:.0f}, least at {lowest[1]}")
            faults += [f"{level} {corner}: SRAM clock pin {pin} is {-lead:.1f} ps behind the registers around it"
                       for lead, pin in leads if lead <= 0]

        # Partition clock pins of the top, each with its own level's insertion behind it
        for clock, pin, master, arrival in found["partition"]:
            inside = figures[(master, corner)]["registers"]["clk"][2]
            top = found["registers"][clock][2]
            print(f"{level} {corner} {clock} pin {pin}: {arrival:.1f}, so its registers at {arrival:.1f} + "
                  f"{inside:.1f} = {arrival + inside:.1f}, {arrival + inside - top:+.1f} from the top's registers")

    # Flat, functional mode
    print("Flat, functional mode, clk: late arrival at the registers of each level copy, in ps")
    for corner in CORNERS:
        copies = read_flat(pathlib.Path(arguments.flat) / f"func.{corner}.log",
                           [pathlib.Path(database) for database in arguments.databases])
        for copy, (count, low, mean, high) in copies.items():
            offset = "" if copy == "top" else f", mean {mean - copies['top'][2]:+.1f} from the top's"
            print(f"flat {corner} {copy}: {count} registers, insertion {mean:.1f} mean, {low:.1f} to {high:.1f}"
                  f"{offset}")
        low = min(item[1] for item in copies.values())
        high = max(item[3] for item in copies.values())
        count = sum(item[0] for item in copies.values())
        print(f"flat {corner}: {count} registers, insertion {low:.1f} to {high:.1f}, skew {high - low:.1f}")

    for fault in faults:
        print(f"FAULT {fault}")
    print(f"{'FAIL' if faults else 'PASS'} clocks: figures of {len(LEVELS)} levels at {' and '.join(CORNERS)} "
          f"and flat; the only limit is the SRAM clocks' lead")
    return 1 if faults else 0


if __name__ == "__main__":
    run(main)
