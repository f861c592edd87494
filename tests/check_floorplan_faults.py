#!/usr/bin/env python3
"""Plants floorplan faults in a copy of a placed DEF and requires the floorplan check to find each."""
import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()
    text = pathlib.Path(arguments.def_path).read_text()

    # A macro turned by 90 degrees
    macro = re.search(r"^\s*- (\S+) (fake\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M | re.S)
    text = text.replace(macro.group(0), macro.group(0)[:-len(macro.group(5)) - 2] + "W ;", 1)

    # A west pin moved to the east edge
    die_width = int(re.search(r"DIEAREA \( 0 0 \) \( (\d+) \d+ \)", text).group(1))
    pin = re.search(r"(- ing_valid \+ NET ing_valid.*?\+ PLACED \( )(\d+)( \d+ \))", text, re.S)
    text = text.replace(pin.group(0), f"{pin.group(1)}{die_width - 42}{pin.group(3)}", 1)

    # A cell inside the macro's keep-out, just beside its lower left corner
    cell = re.search(r"^(\s*- \S+ (?:INV|BUF)\S+ .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) \S+ ;)", text, re.M | re.S)
    x, y = int(macro.group(3)), int(macro.group(4))
    text = text.replace(cell.group(0), f"{cell.group(1)}{x - 1000} {y + 2000}{cell.group(4)}", 1)

    spoiled = ROOT / "build" / arguments.level / "spoiled.def"
    spoiled.write_text(text)
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
                          "--level", arguments.level, "--def", str(spoiled)],
                         capture_output=True, text=True)
    print(run.stdout)
    expected = [f"macro {macro.group(1)} is turned", "pin ing_valid is on the east edge", "inside the"]
    missed = [fault for fault in expected if fault not in run.stdout]
    passed = 3 - len(missed)
    if run.returncode != 1:
        missed.append(f"exit code {run.returncode}, not 1")
    for fault in missed:
        print(f"MISSED {fault}")
    print(f"{passed} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
