import re
import sys

source, tech, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
with open(tech) as handle:
    pitch = float(re.search(r"^LAYER M4\b.*?^\s*PITCH\s+(\S+)", handle.read(), re.M | re.S)[1])
width, height = (float(value) for value in re.search(r"SIZE (\S+) BY (\S+) ;", text).groups())

# each M4 pin's cut-out narrowed to one pitch, which leaves the router no
# access point
rings = []
for block in re.findall(r"^  PIN .*?^  END \S+\n", text, re.M | re.S):
    if "LAYER M4 ;" not in block:
        continue
    for x1, y1, x2, y2 in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block):
        x1, y1, x2, y2 = float(x1), float(y1), float(x2), float(y2)
        outer = (x1 - 2 * pitch, y1 - 2 * pitch, x2 + 2 * pitch, y2 + 2 * pitch)
        inner = (x1 - pitch, y1 - pitch, x2 + pitch, y2 + pitch)
        for box in ((outer[0], outer[1], outer[2], inner[1]), (outer[0], inner[3], outer[2], outer[3]),
                    (outer[0], inner[1], inner[0], inner[3]), (inner[2], inner[1], outer[2], inner[3])):
            left, bottom = max(box[0], 0.0), max(box[1], 0.0)
            right, top = min(box[2], width), min(box[3], height)
            if right > left and top > bottom:
                rings.append(f"      RECT  {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;\n")
if not rings:
    sys.exit(f"{source}: no M4 pin")
text, count = re.subn(r"^    LAYER M4 ;\n", lambda match: match[0] + "".join(rings), text, count=1, flags=re.M)
if not count:
    sys.exit(f"{source}: no M4 obstruction")
with open(target, "w") as handle:
    handle.write(text)
