#!/usr/bin/env python3
"""Nets whose DEF routing differs between two databases' DEF files, with the
routing layers and cut layers of their old and new wires."""
import argparse
import re
import sys


def read_nets(path):
    nets = {}
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                lines = [line]
            elif name:
                lines.append(line)
            if name and line.rstrip().endswith(";"):
                nets[name] = "".join(lines)
                name = None
    if not inside or not nets:
        sys.exit(f"changed nets: no NETS section in {path}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    arguments = parser.parse_args()
    before = read_nets(arguments.before)
    after = read_nets(arguments.after)
    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = sorted(name for name in before if name not in after)
    metals = set()
    cuts = set()
    for name in changed + removed:
        for text in (after.get(name, ""), before.get(name, "")):
            metals.update(re.findall(r"(?:ROUTED|NEW) (M\d)", text))
            cuts.update(re.findall(r"\bVIA(\d)(\d)", text))
    print(f"changed nets: {len(changed)} of {len(after)} ({', '.join(changed)})")
    print(f"removed nets: {len(removed)}")
    print(f"metal layers of their old and new wires: {', '.join(sorted(metals)) or 'none'}")
    print(f"via layers: {', '.join(sorted('V' + low for low, _ in cuts)) or 'none'}")


if __name__ == "__main__":
    main()
