import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()

# header naming another database
text = re.sub(r"\(sha256 [0-9a-f]{64}\)", "(sha256 " + "0" * 64 + ")", text, count=1)


def pin_block(name):
    match = re.search(rf"^  PIN {re.escape(name)}\n.*?^  END {re.escape(name)}\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {name} in {source}")
    return match


# dac_clk moved north by 1 um
block = pin_block("dac_clk")
moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
               lambda m: f"RECT  {m[1]} {float(m[2]) + 1:.3f} {m[3]} {float(m[4]) + 1:.3f} ;", block[0])
text = text.replace(block[0], moved)

# adc_clk on the wrong layer
block = pin_block("adc_clk")
text = text.replace(block[0], block[0].replace("LAYER M4 ;", "LAYER M5 ;"))

# scan_out[3] left out
text = text.replace(pin_block("scan_out[3]")[0], "")

# M2 left without obstructions
text = re.sub(r"^    LAYER M2 ;\n(      RECT .*\n)+", "", text, count=1, flags=re.M)

# an M3 obstruction in the keep-out
keepout = [float(value) for value in re.search(r'PROPERTY keep_out "([^"]*)"', text)[1].split()]
x = (keepout[0] + keepout[2]) / 2
y = (keepout[1] + keepout[3]) / 2
text = text.replace("    LAYER M3 ;\n", f"    LAYER M3 ;\n      RECT  {x:.3f} {y:.3f} {x + 1:.3f} {y + 1:.3f} ;\n", 1)

# first VSS bump site off its strap
text = re.sub(r'(PROPERTY bump_sites_VSS "M9 )(\S+)',
              lambda m: f"{m[1]}{float(m[2]) + 5:.3f}", text, count=1)

with open(target, "w") as handle:
    handle.write(text)
