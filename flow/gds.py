"""GDS of a routed level: its DEF with the kit's cell layouts merged in."""

import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
parser.add_argument("--gds", action="append", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology")
parser.add_argument("--empty", action="append", default=[],
                    help="pattern of cells that have no layout and stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, so the LEFs are given here whole.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

cells = db.Layout()
for path in args.gds:
    cells.read(path)

# Every instance of a LEF macro takes its drawn layout in place of the abstract. The reader's
# other cells hold vias and stay as they are. A macro with no layout stops the merge, unless
# it is one that the kit ships without (the SRAM models).
macros = set()
for path in args.lef:
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

missing = []
empty = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    source = cells.cell(cell.name)
    cell.clear()
    if source is not None:
        cell.copy_tree(source)
    elif any(fnmatch.fnmatchcase(cell.name, pattern) for pattern in args.empty):
        empty.append(cell.name)
    else:
        missing.append(cell.name)
if missing:
    sys.exit(f"no layout for {len(missing)} cells: {' '.join(sorted(missing))}")

save = db.SaveLayoutOptions()
save.format = "GDS2"
save.select_cell(top.cell_index())
layout.write(args.out, save)
print(f"{args.out}: top {top.name}, {layout.cells()} cells, left empty: {' '.join(sorted(empty)) or 'none'}")
