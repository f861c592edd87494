#!/usr/bin/env python3
"""Runs a copy of the functional patch script with one gate of its patch given the wrong
function, and passes only if the script's final comparison stops it.

The copy differs from eco/functional_patch.py in one block, put in just before the final
comparison: the first cell of the patch (added, or a spare taken) whose master has a partner in
SWAPS gets the partner's master, with the same pins, and the routed design is simulated again.
The script must then end with an error that says points differ after the patch. A patch that
is written, or an error of another kind, fails this check.
"""
import argparse
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The final comparison of eco/functional_patch.py starts at this text
ANCHOR = "    old_points = old.observed()\n    affected = set()\n"
# Masters that the fault swaps, each for one with the same pins and another function
SWAPS = [("NAND2", "NOR2"), ("NOR2", "NAND2"), ("AND2", "OR2"), ("OR2", "AND2"),
         ("NAND3", "NOR3"), ("NOR3", "NAND3"), ("AND3", "OR3"), ("OR3", "AND3")]
FAULT = '''    # Planted fault: one gate of the patch with the wrong function
    swaps = %r
    planted = None
    for name in list(patcher.added) + sorted(patcher.spares_used):
        master, connections = old.cells[name]
        for before, after in swaps:
            if master.startswith(before) and master.replace(before, after, 1) in old.library:
                old.cells[name] = (master.replace(before, after, 1), connections)
                planted = (name, master, old.cells[name][0])
                break
        if planted:
            break
    if planted is None:
        raise SystemExit("planted fault: no gate of the patch has a partner to swap with")
    print(f"planted fault: {planted[0]} from {planted[1]} to {planted[2]}")
    old.refresh()
''' % (SWAPS,)
EXPECTED = "points differ after the patch"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the copy, its queries and its log")
    parser.add_argument("arguments", nargs=argparse.REMAINDER,
                        help="after --, the arguments of eco/functional_patch.py, except --work and --out")
    options = parser.parse_args()
    arguments = options.arguments[1:] if options.arguments[:1] == ["--"] else options.arguments
    work = pathlib.Path(options.work)
    (work / "queries").mkdir(parents=True, exist_ok=True)

    text = (ROOT / "eco" / "functional_patch.py").read_text()
    if text.count(ANCHOR) != 1:
        sys.exit("plant_patch_fault: the final comparison's text is not in the patch script exactly once")
    copy = work / "functional_patch.py"
    copy.write_text(text.replace(ANCHOR, FAULT + ANCHOR))
    patch = work / "patch.tcl"
    patch.unlink(missing_ok=True)
    log = work / "patch.log"
    with log.open("w") as handle:
        result = subprocess.run([sys.executable, str(copy)] + arguments + ["--work", str(work / "queries"),
                                "--out", str(patch)], stdout=handle, stderr=subprocess.STDOUT, check=False)
    output = log.read_text()
    planted = [line for line in output.splitlines() if line.startswith("planted fault:")]
    last = output.strip().splitlines()[-1] if output.strip() else "(no output)"
    if not planted:
        sys.exit(f"plant_patch_fault: the fault was not planted; the script ended with: {last}")
    print(planted[0])
    if result.returncode == 0 or patch.exists():
        sys.exit("plant_patch_fault: the patch script wrote its patch with the planted fault in it")
    if EXPECTED not in last:
        sys.exit(f"plant_patch_fault: the patch script failed otherwise than by its final comparison: {last}")
    print(f"caught: {last}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
