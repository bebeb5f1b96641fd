import re
import sys

import pya

source, lef, layer_map, target = sys.argv[1:5]
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
with open(layer_map) as handle:
    numbers = {name: (int(number), int(datatype))
               for name, number, datatype in re.findall(r"'(M\d) : (\d+)/(\d+)'", handle.read())}
with open(lef) as handle:
    keepout = pya.DBox(*(float(value) for value in re.search(r'PROPERTY keep_out "([^"]*)"', handle.read())[1].split()))


def box(x, y, width, height):
    return pya.DBox(x, y, x + width, y + height).to_itype(layout.dbu)


# library name claiming another database
libname = re.sub(r"\(sha256 [0-9a-f]{64}\)", "(sha256 " + "0" * 64 + ")", layout.meta_info_value("libname"))

# layout drawn into an SRAM cell
layout.cell("fakeram7_64x28").shapes(layout.layer(*numbers["M4"])).insert(box(1, 1, 1, 0.1))

# an M3 wire and an M6 wire in the keep-out
centre = keepout.center()
top.shapes(layout.layer(*numbers["M3"])).insert(box(centre.x, centre.y, 2, 0.036))
top.shapes(layout.layer(*numbers["M6"])).insert(box(centre.x, centre.y + 5, 2, 0.064))

# an M9 shape between two supply straps
straps = sorted((polygon.bbox() for polygon in
                 pya.Region(top.begin_shapes_rec(layout.layer(*numbers["M9"]))).merged().each()),
                key=lambda strap: strap.left)
left, right = next((a, b) for a, b in zip(straps, straps[1:]) if b.left - a.right > 2000)
x = (left.right + right.left) // 2
top.shapes(layout.layer(*numbers["M9"])).insert(pya.Box(x - 400, left.center().y - 400, x + 400, left.center().y + 400))

options = pya.SaveLayoutOptions()
options.gds2_libname = libname
layout.write(target, options)
