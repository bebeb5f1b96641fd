import argparse
import hashlib
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="netlist without physical cells")
parser.add_argument("--physical", required=True, help="netlist with physical cells and supply pins")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
arguments = parser.parse_args()

failures = 0
SUPPLY_PINS = {"VDD", "VSS"}


def result(ok, text):
    global failures
    print(("pass  " if ok else "FAIL  ") + text)
    if not ok:
        failures += 1


def finish():
    print(f"physical netlist check: {failures} failures")
    sys.exit(1 if failures else 0)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]|\S")


def tokens(path):
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("//"):
                continue
            for token in TOKEN.findall(line):
                yield token[1:] if token.startswith("\\") else token


def parse(path):
    stream = tokens(path)
    ports, wires, assigns, instances = {}, set(), set(), {}

    def until(stop):
        words = []
        for token in stream:
            if token == stop:
                return words
            words.append(token)
        raise ValueError(f"{path}: no closing {stop}")

    for token in stream:
        if token in ("module", "endmodule"):
            if token == "module":
                until(";")
        elif token in ("input", "output", "inout"):
            words = until(";")
            width = " ".join(words[:words.index("]") + 1]) if "[" in words else ""
            for name in [word for word in words[words.index("]") + 1 if width else 0:] if word != ","]:
                ports[name] = (token, width)
        elif token == "wire":
            words = until(";")
            width = " ".join(words[:words.index("]") + 1]) if "[" in words else ""
            wires.update((name, width) for name in words[words.index("]") + 1 if width else 0:] if name != ",")
        elif token == "assign":
            assigns.add("".join(until(";")))
        else:
            master, name = token, next(stream)
            if next(stream) != "(":
                raise ValueError(f"{path}: unexpected text after {master} {name}")
            connections = []
            depth = 1
            pin, net = None, []
            for word in stream:
                if word == "(":
                    depth += 1
                    if depth == 3:
                        raise ValueError(f"{path}: nested expression in {name}")
                elif word == ")":
                    depth -= 1
                    if depth == 1:
                        connections.append((pin, "".join(net)))
                        pin, net = None, []
                    elif depth == 0:
                        break
                elif depth == 1 and word == ".":
                    pin = next(stream)
                elif depth == 2:
                    net.append(word)
            if next(stream) != ";":
                raise ValueError(f"{path}: no ; after instance {name}")
            if name in instances:
                raise ValueError(f"{path}: instance {name} twice")
            instances[name] = (master, frozenset(connections))
    return ports, wires, assigns, instances


def compare(text, written, reference):
    names = ("ports", "wires", "assigns", "instances")
    problems = []
    for label, mine, theirs in zip(names, written, reference):
        if isinstance(mine, dict):
            missing = sorted(set(theirs) - set(mine))
            extra = sorted(set(mine) - set(theirs))
            different = sorted(name for name in set(mine) & set(theirs) if mine[name] != theirs[name])
        else:
            missing, extra, different = sorted(theirs - mine), sorted(mine - theirs), []
        if missing or extra or different:
            problems.append(f"{label}: {len(missing)} missing, {len(extra)} extra, {len(different)} different "
                            f"{' '.join(str(item) for item in (missing + extra + different)[:3])}")
    counts = f"{len(written[0])} ports, {len(written[3])} instances, {len(written[1])} wires, {len(written[2])} assigns"
    result(not problems, f"{text} ({counts}) {'; '.join(problems)}")


def first_line(path):
    with open(path) as handle:
        return handle.readline().strip()


# the database
digest = sha256(arguments.database)
for path in (arguments.netlist, arguments.physical):
    header = first_line(path)
    result(re.match(rf"// varazze_awg netlist .* written by handoff/physical_views.tcl from \S+ \(sha256 {digest}\)$", header)
           is not None, f"{os.path.basename(path)} first line names the hand-off database")

report_path = os.path.join(arguments.signoff, "report.json")
try:
    with open(report_path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    result(False, f"sign-off report {report_path}: {error}")
    finish()
judged = [value for path, value in report.get("inputs", {}).items() if path.endswith(".odb")]
result(digest in judged, f"the hand-off database is the one that the sign-off run judged (sha256 {digest[:12]})")
lvs = report.get("checks", {}).get("lvs", {})
result(lvs.get("status") == "pass", f"sign-off lvs: {lvs.get('status', 'not run')}")
for item in lvs.get("items", []):
    print(f"      lvs {item.get('name')}: {item.get('text')}")
for note in lvs.get("notes", []):
    print(f"      lvs note: {note}")

# netlists against the sign-off run's own export of the database
try:
    netlist = parse(arguments.netlist)
    physical = parse(arguments.physical)
except (OSError, ValueError) as error:
    result(False, f"netlists read: {error}")
    finish()
export = os.path.join(arguments.signoff, "layout")
for mine, name in ((netlist, "final.v"), (None, "final.pg.v")):
    path = os.path.join(export, name)
    try:
        theirs = parse(path)
    except (OSError, ValueError) as error:
        result(False, f"sign-off export {path}: {error}")
        continue
    if mine is None:
        ports, wires, assigns, instances = physical
        mine = (ports, wires, assigns,
                {key: value for key, value in instances.items() if {pin for pin, _ in value[1]} - SUPPLY_PINS})
        text = f"{os.path.basename(arguments.physical)} less its physical cells equals the sign-off run's {name}"
    else:
        text = f"{os.path.basename(arguments.netlist)} equals the sign-off run's {name}"
    compare(text, mine, theirs)

# the two netlists against each other
ports, wires, assigns, instances = physical
cells = {name: master for name, (master, connections) in instances.items()
         if not {pin for pin, _ in connections} - SUPPLY_PINS}
logic = {name: (master, frozenset(item for item in connections if item[0] not in SUPPLY_PINS))
         for name, (master, connections) in instances.items() if name not in cells}
compare(f"{os.path.basename(arguments.netlist)} equals the logic of {os.path.basename(arguments.physical)}",
        netlist, ({key: value for key, value in ports.items() if key not in SUPPLY_PINS}, wires, assigns, logic))
kinds = {}
for master in cells.values():
    kinds[master] = kinds.get(master, 0) + 1
print("      physical cells: " + ", ".join(f"{master} {count}" for master, count in sorted(kinds.items())))

# the netlist with physical cells against the def
components = {}
inside = False
with open(arguments.def_path) as handle:
    for line in handle:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            fields = line.split()
            if len(fields) > 2 and fields[0] == "-":
                components[fields[1].replace("\\", "")] = fields[2]
placed = {name: master for name, (master, _) in instances.items()}
missing = sorted(set(components) - set(placed))
extra = sorted(set(placed) - set(components))
different = sorted(name for name in set(components) & set(placed) if components[name] != placed[name])
result(not (missing or extra or different),
       f"{os.path.basename(arguments.physical)} holds every DEF component with its master ({len(components)} components, "
       f"{len(missing)} missing, {len(extra)} extra, {len(different)} different {' '.join((missing + extra + different)[:3])})")

finish()
