#!/usr/bin/env python3
"""Plants floorplan and scan faults in a copy of a placed DEF and requires the floorplan check to find each."""
import argparse
import pathlib
import re
import subprocess
import sys
import tkinter

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    arguments = parser.parse_args()
    text = pathlib.Path(arguments.def_path).read_text()
    settings = tkinter.Tcl()
    settings.eval(f"source {{{ROOT / 'flow' / 'settings' / (arguments.level + '.tcl')}}}")
    expected = []

    # A pin of the west edge moved to the south edge, 20 um from the corner
    prefix = settings.splitlist(settings.eval("set pins_west"))[0].rstrip("*")
    pin = re.search(rf"(- ({re.escape(prefix)}\S*) \+ NET .*?\+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))", text, re.S)
    text = text.replace(pin.group(0), f"{pin.group(1)}20000 48{pin.group(5)}", 1)
    expected.append(f"pin {pin.group(2)} is on the south edge")

    # A scan flop whose SE leaves the scan enable tree
    flop = re.search(r"\( (\S+) SE \) ", text)
    text = text.replace(flop.group(0), "", 1)
    text = text.replace("END NETS", f"    - planted_enable ( {flop.group(1)} SE ) + USE SIGNAL ;\nEND NETS", 1)
    expected.append("1 scan flops with SE off scan_en")

    macro = re.search(r"^\s*- (\S+) (fake\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M | re.S)
    if macro:
        # A macro turned by 90 degrees
        text = text.replace(macro.group(0), macro.group(0)[:-len(macro.group(5)) - 2] + "W ;", 1)
        expected.append(f"macro {macro.group(1)} is turned")

        # A row reaching into that macro's keep-out, one micron left of its lower left corner
        row = re.search(r"^ROW \S+ (\S+) -?\d+ -?\d+ (\S+) DO \d+ BY 1 STEP (\d+) 0 ;$", text, re.M)
        x, y = int(macro.group(3)), int(macro.group(4))
        step = int(row.group(3))
        planted = f"ROW ROW_PLANTED {row.group(1)} {x - 1000 - 20 * step} {y + 2160} {row.group(2)} DO 20 BY 1 STEP {step} 0 ;"
        text = text.replace(row.group(0), row.group(0) + "\n" + planted, 1)
        expected.append("rows reach into the")

    spoiled = ROOT / "build" / arguments.level / "spoiled.def"
    spoiled.write_text(text)
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
                          "--level", arguments.level, "--def", str(spoiled)],
                         capture_output=True, text=True)
    print(run.stdout)
    missed = [fault for fault in expected if fault not in run.stdout]
    found = len(expected) - len(missed)
    if run.returncode != 1:
        missed.append(f"exit code {run.returncode}, not 1")
    for fault in missed:
        print(f"MISSED {fault}")
    print(f"{found} passed, {len(missed)} failed")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
