import re
import sys

source, target = sys.argv[1:3]
found = set()
in_pin = None
with open(source) as reader, open(target, "w") as writer:
    for number, line in enumerate(reader):
        # header naming another database
        if number == 0:
            line = re.sub(r"\(sha256 [0-9a-f]{64}\)", "(sha256 " + "0" * 64 + ")", line)
            found.add("header")

        # u_seq_ram moved east by 1 um
        match = re.match(r"(\s*- u_seq_ram\.u_mem \S+ \+ \w+ \( )(-?\d+)( -?\d+ \).*)", line)
        if match:
            line = f"{match[1]}{int(match[2]) + 1000}{match[3]}\n"
            found.add("instance")

        # apb_psel pin moved east by 1 um
        if re.match(r"\s*- apb_psel \+ NET", line):
            in_pin = "apb_psel"
        match = re.match(r"(\s*\+ FIXED \( )(-?\d+)( -?\d+ \).*)", line)
        if in_pin and match:
            line = f"{match[1]}{int(match[2]) + 1000}{match[3]}\n"
            in_pin = None
            found.add("pin")

        # apb_psel net cut from its first load
        match = re.match(r"(\s*- apb_psel \( PIN apb_psel \)) \( [^)]+ \)(.*)", line)
        if match:
            line = f"{match[1]}{match[2]}\n"
            found.add("net")

        writer.write(line)
missing = {"header", "instance", "pin", "net"} - found
if missing:
    sys.exit(f"{source}: found nothing to change for {' '.join(sorted(missing))}")
