#!/usr/bin/env python3
"""Copies the RTL with one clear or reset skipped per copy, for the four-state check to catch."""
import argparse
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent

# Name, file, text of the clear or reset, text without it
FAULTS = [
    ("admissions_clear", "rtl/slice/qm_slice_arrival.sv",
     "    if (clearing) begin\n      admitted_write_enable = 1'b1;",
     "    if (clearing) begin\n      admitted_write_enable = 1'b0;"),
    ("releases_clear", "rtl/slice/qm_arrival_counts_release.sv",
     "    if (clearing) begin\n      write_enable = 1'b1;",
     "    if (clearing) begin\n      write_enable = 1'b0;"),
    ("packet_state_reset", "rtl/slice/qm_slice_arrival.sv",
     "    if (!rst_n) begin\n      packet_state <= '0;",
     "    if (!rst_n) begin\n      ;"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, help="file list of the clean run")
    parser.add_argument("--out", required=True, help="folder for the copies")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    file_list = pathlib.Path(arguments.files).read_text()

    for name, source, clean, faulty in FAULTS:
        copy = out / name
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(ROOT / "rtl", copy / "rtl")
        target = copy / source
        text = target.read_text()
        if text.count(clean) != 1:
            sys.exit(f"{source}: the text of fault {name} is not there exactly once")
        target.write_text(text.replace(clean, faulty))
        # The bench and the kit's cells stay where they are
        lines = [str(copy / line) if line.startswith("rtl/") else
                 f"-y {copy / line[3:]}" if line.startswith("-y rtl/") else line
                 for line in file_list.splitlines()]
        (copy / "files.f").write_text("\n".join(lines) + "\n")
        print(copy / "files.f")


if __name__ == "__main__":
    main()
