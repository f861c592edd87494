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

    # A row reaching into the macro's keep-out, one micron left of its lower left corner
    row = re.search(r"^ROW \S+ (\S+) -?\d+ -?\d+ (\S+) DO \d+ BY 1 STEP (\d+) 0 ;$", text, re.M)
    x, y = int(macro.group(3)), int(macro.group(4))
    planted = f"ROW ROW_PLANTED {row.group(1)} {x - 1000 - 20 * int(row.group(3))} {y + 2160} {row.group(2)} DO 20 BY 1 STEP {row.group(3)} 0 ;"
    text = text.replace(row.group(0), row.group(0) + "\n" + planted, 1)

    spoiled = ROOT / "build" / arguments.level / "spoiled.def"
    spoiled.write_text(text)
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
                          "--level", arguments.level, "--def", str(spoiled)],
                         capture_output=True, text=True)
    print(run.stdout)
    expected = [f"macro {macro.group(1)} is turned", "pin ing_valid is on the east edge", "rows reach into the"]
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
