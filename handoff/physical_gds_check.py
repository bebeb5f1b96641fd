import argparse
import hashlib
import json
import os
import re
import sys

import pya

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
parser.add_argument("--signed-gds", required=True, help="the GDS that the sign-off run judged")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layer-map", required=True, help="the kit's KLayout technology")
parser.add_argument("--top", default="varazze_awg")
arguments = parser.parse_args()

failures = 0


def result(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def finish():
    print(f"physical GDS check: {failures} failures")
    sys.exit(1 if failures else 0)


layout = pya.Layout()
layout.read(arguments.gds)
libname = layout.meta_info_value("libname") or ""
match = re.match(rf"{arguments.top} GDS, written by handoff/physical_gds.py from \S+ \(sha256 ([0-9a-f]{{64}})\)", libname)
result(match is not None, f"GDS library name says what wrote it: {libname[:60]}")
tops = [cell.name for cell in layout.top_cells()]
result(tops == [arguments.top], f"one top cell {' '.join(tops)}")
if tops != [arguments.top]:
    finish()
top = layout.cell(arguments.top)

# the sign-off run
report_path = os.path.join(arguments.signoff, "report.json")
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    result(False, f"sign-off report {report_path}: {error}")
    finish()
inputs = report.get("inputs", {})
judged_database = [digest for path, digest in inputs.items() if path.endswith(".odb")]
judged_gds = [digest for path, digest in inputs.items() if path.endswith(".gds")]
result(match is not None and match.group(1) in judged_database,
       "GDS written from the database that the sign-off run judged")
signed_digest = sha256(arguments.signed_gds) if os.path.exists(arguments.signed_gds) else "missing"
result(signed_digest in judged_gds, f"{arguments.signed_gds} is the GDS that the sign-off run judged")
for check in ("drc", "lvs"):
    status = report.get("checks", {}).get(check, {})
    result(status.get("status") == "pass", f"sign-off {check}: {status.get('status', 'not run')}")
    for note in status.get("notes", []):
        print(f"      {check} note: {note}")

# same layout as the judged GDS
if os.path.exists(arguments.signed_gds):
    signed = pya.Layout()
    signed.read(arguments.signed_gds)
    differences = {}
    diff = pya.LayoutDiff()
    for kind in ("cell_in_a_only", "cell_in_b_only", "layer_in_a_only", "layer_in_b_only", "begin_inst_differences",
                 "begin_box_differences", "begin_polygon_differences", "begin_path_differences", "begin_text_differences"):
        getattr(diff, f"on_{kind}").add(lambda *_, kind=kind: differences.__setitem__(kind, differences.get(kind, 0) + 1))
    same = diff.compare(layout, signed)
    found = ", ".join(f"{kind.replace('_', ' ')} in {count} cell layers" for kind, count in differences.items())
    result(same, f"cells, instances and shapes equal the judged GDS {found}")
    signed = None

# sram references
masters = {}
in_components = False
with open(arguments.def_path) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-" and fields[2].startswith("fakeram"):
                masters[fields[2]] = masters.get(fields[2], 0) + 1
result(len(masters) > 0, f"DEF places SRAM macros {' '.join(sorted(masters))}")
placed = {}
for instance in top.each_inst():
    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
for master, count in sorted(masters.items()):
    cell = layout.cell(master)
    result(cell is not None and cell.is_empty() and placed.get(master, 0) == count,
           f"SRAM {master}: {placed.get(master, 0)} references of {count} in the DEF, no layout")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in masters)
result(not empty, f"no other cell without layout {' '.join(empty)}")

# abstract against the layout
layers = {}
with open(arguments.layer_map) as handle:
    for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", handle.read()):
        layers[name] = layout.layer(int(number), int(datatype))
pitches = {}
current = None
with open(arguments.tech_lef) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) >= 2 and fields[0] == "LAYER":
            current = fields[1]
        elif len(fields) >= 2 and fields[0] == "PITCH" and current:
            pitches[current] = float(fields[1])

obstructions = {}
pins = {}
keepout = None
with open(arguments.lef) as handle:
    section = None
    pin = None
    layer = None
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "PIN":
            section, pin = "pin", fields[1]
        elif fields[0] == "OBS":
            section = "obs"
        elif fields[0] == "END" and section == "obs" and len(fields) == 1:
            section = None
        elif fields[0] == "LAYER" and section in ("pin", "obs"):
            layer = fields[1]
        elif fields[0] == "RECT" and section in ("pin", "obs"):
            box = pya.DBox(*(float(value) for value in fields[1:5])).to_itype(layout.dbu)
            target = obstructions if section == "obs" else pins
            target.setdefault(layer, pya.Region()).insert(box)
        elif fields[0] == "PROPERTY" and fields[1] == "keep_out":
            keepout = pya.DBox(*(float(value) for value in line.split('"')[1].split())).to_itype(layout.dbu)
result(keepout is not None, "LEF gives the keep-out")
if keepout is None:
    finish()

for name in ("M1", "M2", "M3", "M4", "M5"):
    inside = pya.Region(top.begin_shapes_rec_touching(layers[name], keepout)) & pya.Region(keepout)
    result(inside.is_empty(), f"{name}: no shape of the block in the keep-out ({inside.count()} found)")

# The block's wire that meets a pin may show within the pin's cut-out.
for name in ("M6", "M7"):
    inside = pya.Region(top.begin_shapes_rec_touching(layers[name], keepout)) & pya.Region(keepout)
    covered = obstructions.get(name, pya.Region()) + pins.get(name, pya.Region())
    cutouts = pins.get(name, pya.Region()).sized(round(2 * pitches[name] / layout.dbu))
    bare = inside - covered - cutouts
    result(bare.is_empty(), f"{name}: every wire of the block over the keep-out is obstructed in the LEF "
                            f"({inside.merged().count()} shapes, {bare.count()} bare)")

supply = {"M8": obstructions.get("M8", pya.Region()), "M9": pins.get("M9", pya.Region())}
for name, cover in supply.items():
    shapes = pya.Region(top.begin_shapes_rec(layers[name]))
    bare = shapes - cover
    result(not shapes.is_empty() and bare.is_empty(),
           f"{name}: the supply mesh lies under the LEF's {'obstructions' if name == 'M8' else 'supply pins'} "
           f"({shapes.count()} shapes, {bare.count()} bare)")

finish()
