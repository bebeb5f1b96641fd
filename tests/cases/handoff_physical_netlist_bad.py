import re
import sys

netlist, physical, folder = sys.argv[1:4]

# two inputs of one gate swapped
with open(netlist) as handle:
    text = handle.read()
match = re.search(r"\(\.A\(([^()]*)\),\n\s*\.B\(([^()]*)\),", text)
if not match:
    sys.exit(f"{netlist}: no gate with inputs A and B")
swapped = match[0].replace(f".A({match[1]})", "\0").replace(f".B({match[2]})", f".B({match[1]})").replace("\0", f".A({match[2]})")
text = text[:match.start()] + swapped + text[match.end():]
with open(f"{folder}/varazze_awg.v", "w") as handle:
    handle.write(text)

# header naming another database, and one tap cell left out
with open(physical) as handle:
    text = handle.read()
text = re.sub(r"\(sha256 [0-9a-f]{64}\)", "(sha256 " + "0" * 64 + ")", text, count=1)
text, count = re.subn(r"^ TAPCELL\S* \S+ \([^;]*\);\n", "", text, count=1, flags=re.M)
if not count:
    sys.exit(f"{physical}: no tap cell")
with open(f"{folder}/varazze_awg_physical.v", "w") as handle:
    handle.write(text)
