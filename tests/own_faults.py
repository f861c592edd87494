#!/usr/bin/env python3
"""Each own check on clean inputs, where it must pass, and on bad ones, where it must fail."""
import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
HERE = ROOT / "tests" / "cases" / "own_faults"
PARTITIONS_LEF = ["--lef", "partitions.lef"]
LEVEL_DEFS = ["--def", "qm_egress=partition.def", "--def", "thika_qm=top.def"]
CLOCKS = ["--logs", "{folder}", "--flat", "{folder}", "--databases", "partition.def", "top.def"]
OUTLINE = ["--def", "{folder}/die.def", "--lef", "{folder}/abstract.lef"]
FOOTPRINT = ["--reference", "{folder}/reference.lef", "--lef", "{folder}/abstract.lef"]
REPORTS = [argument for level in ("qm_slice", "qm_egress", "thika_qm")
           for argument in ("--report", f"{level}={{folder}}/{level}/report.json")]

# Name, script, arguments, a folder of clean inputs with a folder of bad ones laid over it (and
# files made old or taken out), and the words that the failure must print (None where the check
# must pass). Arguments are relative to this folder, and {folder} is the laid copy.
CASES = [
    ("utilization", "check_utilization.py", ["--level", "qm_egress", "--def", "utilization.def"], None, None),
    ("utilization of the top", "check_utilization.py",
     ["--level", "thika_qm", "--def", "top.def"] + PARTITIONS_LEF, None, None),
    ("outline one site too wide", "check_utilization.py", ["--level", "qm_egress", "--def", "utilization_under.def"],
     None, "utilization 49.38%, under 49.5%, outline too large for the 50% target"),
    ("outline one site too narrow", "check_utilization.py", ["--level", "qm_egress", "--def", "utilization_over.def"],
     None, "utilization 50.63%, over 50.5%, outline too small for the 50% target"),
    ("component without orientation", "check_utilization.py", ["--level", "qm_egress", "--def", "unparsed.def"],
     None, "unparsed component: - u_count.inv_0"),
    ("DEF without components", "check_utilization.py", ["--level", "qm_egress", "--def", "no_components.def"],
     None, "has no COMPONENTS section"),
    ("DEF cut short", "check_utilization.py", ["--level", "qm_slice", "--def", "cut.def"],
     None, "ends inside COMPONENTS"),
    ("missing DEF", "check_utilization.py", ["--level", "qm_slice", "--def", "final.def"], None, "final.def is missing"),

    ("channels", "check_channels.py", ["--def", "top.def"] + PARTITIONS_LEF, None, None),
    ("channel of 15 um", "check_channels.py", ["--def", "channels_wide.def"] + PARTITIONS_LEF,
     None, "the channel between u_egress and u_slice3 is 15.00 um wide, over 12 um"),
    ("partitions abutted", "check_channels.py", ["--def", "channels_touch.def"] + PARTITIONS_LEF,
     None, "u_egress and u_slice3 touch or overlap"),
    ("SRAM in a channel", "check_channels.py", ["--def", "channels_not_plain.def"] + PARTITIONS_LEF,
     None, "the channel between u_egress and u_slice3 is not plain: u_spare_ram"),
    ("channels of a partition", "check_channels.py", ["--def", "partition.def"],
     None, "holds 0 partitions"),

    ("threshold mix", "check_vt.py", ["--def", "qm_slice=partition.def"] + LEVEL_DEFS + PARTITIONS_LEF, None, None),
    ("SLVT at 40%", "check_vt.py", ["--def", "qm_slice=vt_over.def"] + LEVEL_DEFS + PARTITIONS_LEF,
     None, "FAIL qm_slice: 10 cells, RVT 6, LVT 0, SLVT 4 (40.0%), limit 28%, over the limit"),
    ("cell of no known threshold", "check_vt.py",
     ["--def", "qm_slice=vt_unknown.def"] + LEVEL_DEFS + PARTITIONS_LEF, None, "u_count.hold_q is a DFFHQNx1_ASAP7_75t_XL, which no LEF describes"),
    ("threshold mix with level shares", "check_vt.py",
     ["--def", "qm_slice=partition.def"] + LEVEL_DEFS + PARTITIONS_LEF + ["--share", "qm_slice=25", "--share", "thika_qm=20"],
     None, None),
    ("slice over its SLVT share", "check_vt.py",
     ["--def", "qm_slice=partition.def"] + LEVEL_DEFS + PARTITIONS_LEF + ["--share", "qm_slice=12"],
     None, "FAIL qm_slice: 10 cells, RVT 6, LVT 2, SLVT 2 (20.0%), limit 12%, over the limit"),
    ("share above the block's limit", "check_vt.py",
     ["--def", "qm_slice=partition.def"] + LEVEL_DEFS + PARTITIONS_LEF + ["--share", "qm_egress=30"],
     None, "--share qm_egress=30 is not LEVEL=PCT"),
    ("no top", "check_vt.py", ["--def", "qm_slice=partition.def", "--def", "qm_egress=partition.def"],
     None, "no DEF for thika_qm"),

    ("clocks", "check_clocks.py", CLOCKS, ("clocks", None), None),
    ("SRAM clock behind its registers", "check_clocks.py", CLOCKS, ("clocks", "clocks_sram_late"),
     "u_link.u_free_list.g_macro[0].u_ram.u_macro/clk is 1.4 ps behind the registers around it"),
    ("clock figures cut short", "check_clocks.py", CLOCKS, ("clocks", "clocks_cut"),
     "clocks.qm_egress.FF.log stops before 'end of clock figures'"),
    ("clock figure not a number", "check_clocks.py", CLOCKS, ("clocks", "clocks_unparsed"),
     "unparsed line: registers clk 1039 min 300.2 mean nan max 322.0"),
    ("error among the clock figures", "check_clocks.py", CLOCKS, ("clocks", "clocks_error"),
     "unparsed line: [ERROR STA-0404]"),
    ("top without the egress engine's clock pin", "check_clocks.py", CLOCKS, ("clocks", "clocks_no_partition"),
     "gives the clock pins of u_slice0, u_slice1, u_slice2, u_slice3, not of"),
    ("flat timing without a slice", "check_clocks.py", CLOCKS, ("clocks", "clocks_flat_missing"),
     "gives no clock arrival for u_slice3"),
    ("flat timing older than a level", "check_clocks.py", CLOCKS, ("clocks", None, ["func.SS.log"]),
     "func.SS.log is older than partition.def; run the flat timing again"),

    ("abstract of the L", "lef_outline.py", OUTLINE, ("outline", None), None),
    ("pin in the notch", "lef_outline.py", OUTLINE, ("outline", "outline_pin_in_notch"),
     "pin shape RECT  203.52 357.648 203.616 357.672 ; lies outside the die"),
    ("obstruction short of the box", "lef_outline.py", OUTLINE, ("outline", "outline_obs_partial"),
     "obstruction RECT  0 0 339.12 254.88 ; is not the die's box"),
    ("abstract of another size", "lef_outline.py", OUTLINE, ("outline", "outline_size"),
     "SIZE 339.12 BY 470.08 is not the die's box 339.12 by 460.08"),
    ("DEF without a die area", "lef_outline.py", OUTLINE, ("outline", "outline_no_diearea"), "has no DIEAREA"),
    ("die with a slanted edge", "lef_outline.py", OUTLINE, ("outline", "outline_diagonal"),
     "DIEAREA edge (203472 460080) to (339120 254880) is not horizontal or vertical"),
    ("abstract missing", "lef_outline.py", OUTLINE, ("outline", None, (), ["abstract.lef"]), "abstract.lef is missing"),

    ("footprint", "check_lef_footprint.py", FOOTPRINT, ("footprint", None), None),
    ("signal pin one track over", "check_lef_footprint.py", FOOTPRINT, ("footprint", "footprint_pin_moved"),
     "pin cfg_req: shape M4 RECT 0 12.3 0.084 12.324 of the reference is missing from the other abstract"),
    ("VDD stripe moved", "check_lef_footprint.py", FOOTPRINT, ("footprint", "footprint_supply_pin"),
     "pin VDD: shape M6 RECT 0 7.274 60.48 7.562 of the other abstract is missing from the reference"),
    ("footprint one row taller", "check_lef_footprint.py", FOOTPRINT, ("footprint", "footprint_size"),
     "SIZE 60.48 BY 16.2 against 60.48 BY 16.47"),
    ("pin left out", "check_lef_footprint.py", FOOTPRINT, ("footprint", "footprint_pin_missing"),
     "pin xoff[1] only in the reference"),
    ("pin on M5", "check_lef_footprint.py", FOOTPRINT, ("footprint", "footprint_layer"),
     "pin ing_valid: shape M5 RECT 0 4.608 0.084 4.632 of the other abstract is missing from the reference"),
    ("port line cut short", "check_lef_footprint.py", FOOTPRINT, ("footprint", "footprint_unparsed"),
     "unparsed line 26: RECT  0 12.3 0.084 ;"),
    ("footprint without the other abstract", "check_lef_footprint.py", FOOTPRINT,
     ("footprint", None, (), ["abstract.lef"]), "abstract.lef is missing"),

    ("IR drop", "check_ir.py", REPORTS, ("ir", None), None),
    ("slice over its share", "check_ir.py", REPORTS, ("ir", "ir_over"),
     "qm_slice VSS drops 0.721%, over its share of 0.5%"),
    ("top judged against 5%", "check_ir.py", REPORTS, ("ir", "ir_bar"),
     "thika_qm VDD was judged against 5%, not its share of 1.5%"),
    ("IR check that did not run", "check_ir.py", REPORTS, ("ir", "ir_error"), "the ir check ended as error"),
    ("report without the IR check", "check_ir.py", REPORTS, ("ir", "ir_no_check"), "has no ir check"),
    ("IR item not understood", "check_ir.py", REPORTS, ("ir", "ir_unparsed"), "unparsed ir item drop/VSS"),
    ("report of another layout", "check_ir.py", REPORTS, ("ir", "ir_stale"),
     "was made on another tests/cases/own_faults/partition.def"),
    ("top over its share at a slice", "check_ir.py", REPORTS, ("ir", "ir_stack"),
     "VSS at u_slice2 drops 2.250% through the levels, over 2%"),
    ("voltage file without the egress engine", "check_ir.py", REPORTS, ("ir", "ir_no_node"),
     "VDD.voltage.csv has no node of u_egress"),
    ("slice rebuilt during its run", "check_ir.py", REPORTS, ("ir", None, ["qm_slice/layout/final.def"]),
     "tests/cases/own_faults/partition.def was written after the run of"),
    ("run without its layout", "check_ir.py", REPORTS, ("ir", None, (), ["qm_egress/layout/final.def"]),
     "qm_egress/layout/final.def is missing"),
    ("report cut short", "check_ir.py", REPORTS, ("ir", "ir_cut"), "is not a whole report"),
]


def lay(out, name, clean, bad, aged=(), removed=()):
    """A copy of the clean folder with the bad one's files over it, less those named as removed,
    and all of them newer than the inputs in this folder but those named as aged"""
    folder = out / name.replace(" ", "_").replace("%", "pct")
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(HERE / clean, folder)
    if bad:
        shutil.copytree(HERE / bad, folder, dirs_exist_ok=True)
    for path in removed:
        (folder / path).unlink()
    for path in folder.rglob("*"):
        os.utime(path, (0, 0) if path.relative_to(folder).as_posix() in aged else None)
    return folder


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the laid copies")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    passed = failed = 0
    for name, script, options, folders, expected in CASES:
        folder = lay(out, name, *folders) if folders else None
        options = [option.replace("{folder}", str(folder)) for option in options]
        command = [sys.executable, str(ROOT / "scripts" / script)] + options
        result = subprocess.run(command, cwd=HERE, capture_output=True, text=True)
        output = result.stdout + result.stderr
        if expected is None:
            good = result.returncode == 0
            seen = "passes" if good else f"fails on clean inputs (exit {result.returncode})"
        else:
            good = result.returncode == 1 and expected in output and "Traceback" not in output
            seen = f"fails: {expected}" if good else (
                f"passes a bad input" if result.returncode == 0 else
                f"fails for another reason (exit {result.returncode})")
        print(f"{'ok' if good else 'MISSED'} {script} on {name}: {seen}")
        if not good:
            print("\n".join("    " + line for line in output.strip().splitlines()[-8:]))
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
