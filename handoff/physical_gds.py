import argparse
import re
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--stream", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--top", default="varazze_awg")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.def_path) as handle:
    header = handle.readline()
match = re.match(r"# \S+ DEF, written by \S+ from (.+)$", header.strip())
if not match:
    sys.exit(f"{arguments.def_path} does not name its database on its first line")
origin = f"{arguments.top} GDS, written by handoff/physical_gds.py from {match.group(1)} through its DEF"

layout = pya.Layout()
layout.read(arguments.stream)
tops = [cell.name for cell in layout.top_cells()]
if tops != [arguments.top]:
    sys.exit(f"top cells {tops}, expected {arguments.top} alone")
top = layout.cell(arguments.top)

# sram references
# The kit has no layout for the SRAM macros. The streamed cells stay empty
# under the macro's name, so that the chip top can merge the memory layout.
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    sys.exit(f"cells with no layout that are not SRAM macros: {' '.join(unexpected)}")
for name in sorted(empty):
    print(f"SRAM reference {name:18s} {placed.get(name, 0)} placed, no layout")

options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_libname = origin
options.gds2_write_timestamps = False
layout.write(arguments.out, options)
print(origin)
