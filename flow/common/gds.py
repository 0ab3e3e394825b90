import argparse
import fnmatch
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--technology", required=True, help="the platform's KLayout technology (.lyt)")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and macros")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--allow-empty", nargs="*", default=[], help="patterns of cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# READER OPTIONS
# The technology gives the layer map and what the DEF reader draws (wires, vias, pins and
# labels, no obstructions); the cells' layouts stand in for their LEF views by FOREIGN name.
technology = db.Technology()
technology.load(args.technology)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder, so every path is made absolute.
config.lef_files = [os.path.abspath(path) for path in args.lef]
libraries = []
for path in args.gds:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
config.macro_layouts = libraries
options.lefdef_config = config

# DEF
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# CELLS WITHOUT LAYOUT
# A cell that no layout has stays empty; only the allowed ones (the fakeram macros, which the
# kit ships without a layout) may do so.
macros = set()
for path in args.lef:
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))
drawn = set()
for library in libraries:
    drawn.update(cell.name for cell in library.each_cell())
placed = {layout.cell(index).name for index in top.each_child_cell()} & macros
missing = sorted(name for name in placed if name not in drawn)
allowed = [name for name in missing if any(fnmatch.fnmatch(name, pattern) for pattern in args.allow_empty)]
refused = [name for name in missing if name not in allowed]
for name in allowed:
    print(f"gds: {name} has no layout and stays empty")
if refused:
    print(f"gds: no layout for {len(refused)} cells: {' '.join(refused[:20])}", file=sys.stderr)
    sys.exit(1)

# MACROS DRAWN
# A macro whose LEF the reader missed becomes an empty dummy cell, with only a warning, so
# every placed macro that should have a layout must have shapes in the result.
empty = sorted(name for name in placed if name not in allowed and layout.cell(name).bbox().empty())
if empty:
    print(f"gds: {len(empty)} placed cells came out empty: {' '.join(empty[:20])}", file=sys.stderr)
    sys.exit(1)

# OUTPUT
# Without time stamps, a level built again from the same database gives the same GDS byte for
# byte, so the top's levels check still matches the slice's sign-off run.
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(args.out, save_options)
print(f"gds: {top.name}, {len(placed)} cells, {len(allowed)} empty, written to {args.out}")
