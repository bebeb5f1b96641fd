#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

EXCEPTIONS = ("set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_disable_timing", "set_clock_groups")
OBJECT_FLAGS = ("-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
                "-fall_through", "-group")
VALUE_FLAGS = OBJECT_FLAGS + ("-comment", "-name")
KINDS = {"cells": "cell", "pins": "pin", "ports": "port", "clocks": "clock", "nets": "net"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commands(path):
    """Commands of an SDC file as (joined, original) pairs, continuation lines joined in the first."""
    pending = []
    for line in open(path):
        line = line.rstrip("\n")
        pending.append(line)
        if line.endswith("\\"):
            continue
        joined = " ".join(part[:-1].strip() if part.endswith("\\") else part.strip() for part in pending)
        yield (joined if len(pending) > 1 else line), "\n".join(pending)
        pending = []
    if pending:
        raise ValueError(f"{path}: file ends inside a continued command")


def words(text):
    """Tcl words of one command, with brackets and braces kept whole."""
    found = []
    depth = 0
    current = ""
    for character in text:
        if character in "[{":
            depth += 1
        elif character in "]}":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                found.append(current)
            current = ""
        else:
            current += character
    if depth != 0:
        raise ValueError(f"unbalanced brackets in: {text[:120]}")
    if current:
        found.append(current)
    return found


def objects(word):
    """Objects named by a written word such as [list [get_cells {a}] [get_pins {b/D}]], or None for a literal."""
    if not word.startswith("["):
        return None
    names = set()
    for kind, braced, bare in re.findall(r"get_(cells|pins|ports|clocks|nets)\s+(?:\{([^}]*)\}|([^\s\]\[{}]+))", word):
        for name in (braced or bare).split():
            names.add(f"{KINDS[kind]}:{name}")
    if not names:
        raise ValueError(f"no object in {word[:120]}")
    return frozenset(names)


def literal(word):
    if word.startswith("{") and word.endswith("}"):
        word = word[1:-1]
    try:
        return float(word)
    except ValueError:
        return word


def shape(tokens, object_of):
    """Flags, values and objects of an exception command, in a form that written and source commands share."""
    flags = set()
    values = []
    roles = {}
    positional = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in VALUE_FLAGS and index + 1 < len(tokens):
            following = tokens[index + 1]
            named = object_of(following)
            if token in ("-comment", "-name"):
                pass
            elif named is None:
                values.append((token, literal(following)))
            else:
                roles.setdefault(token, []).append(named)
            index += 2
            continue
        named = object_of(token)
        if named is not None:
            positional.append(named)
        elif isinstance(literal(token), str) and token.startswith("-"):
            flags.add(token)
        else:
            values.append(("", literal(token)))
        index += 1
    return frozenset(flags), tuple(sorted(values, key=str)), roles, positional


def source_objects(token):
    if token.startswith("@"):
        return frozenset(token[1:].split())
    return None


def matches(source, written):
    command, flags, values, roles, positional = source
    if command != written[0] or flags != written[1] or values != written[2]:
        return False
    if set(roles) != set(written[3]) or len(positional) != len(written[4]):
        return False
    for role, sets in roles.items():
        if len(sets) != len(written[3][role]):
            return False
        if any(not (mine & theirs) for mine, theirs in zip(sets, written[3][role])):
            return False
    return all(mine & theirs for mine, theirs in zip(positional, written[4]))


def section(lines, number):
    """The label comment above a line: a comment without a full stop that starts a block."""
    for index in range(number - 2, -1, -1):
        text = lines[index].strip()
        above = lines[index - 1].strip() if index > 0 else ""
        if text.startswith("#") and not text.endswith(".") and above == "":
            return text.lstrip("#").strip()
    return ""


def reason(sources, files):
    places = {}
    for record in sources:
        lines = files.setdefault(record["file"], open(record["file"]).read().split("\n"))
        key = (record["name"], section(lines, record["line"]))
        places.setdefault(key, []).append(record["line"])
    parts = []
    for (name, label), numbers in sorted(places.items()):
        numbers = sorted(set(numbers))
        where = f"line {numbers[0]}" if len(numbers) == 1 else \
            "lines " + ", ".join(str(number) for number in numbers[:-1]) + f" and {numbers[-1]}"
        parts.append(f"{name}, {label}, {where}" if label else f"{name}, {where}")
    return "# reason in " + "; ".join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of sdc_write.tcl")
    parser.add_argument("--sdc", required=True, help="mode SDC as read")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)

    # reference arrivals
    arrivals = {}
    for line in open(work / "references.tsv"):
        pin, edge, clock, mark, side, time = line.rstrip("\n").split("\t")
        key = (pin, edge, clock, mark, side)
        value = float(time)
        arrivals[key] = min(arrivals.get(key, value), value) if side == "min" else max(arrivals.get(key, value), value)

    # exception sources
    sources = []
    for line in open(work / "exceptions.tsv"):
        fields = line.rstrip("\n").split("\t")
        path, number, command, tokens = fields[0], int(fields[1]), fields[2], fields[3:]
        sources.append({"file": path, "line": number, "name": f"constraints/{Path(path).name}",
                        "shape": (command,) + shape(tokens, source_objects), "used": False})

    written = list(commands(work / "written.sdc"))
    delay = re.compile(r"^(set_(input|output)_delay) (\S+) (-clock \[get_clocks \{([^}]+)\}\]( -clock_fall)?)(.*?)"
                       r" -reference_pin \[get_pins \{([^}]+)\}\](.*)$")
    used_references = {}
    body = []
    files = {}
    previous_reason = None
    resolved = 0
    for text, original in written:
        match = delay.match(text)
        if match:
            command, direction, value, clock_words, clock, falling, middle, pin, rest = match.groups()
            side = "max" if " -max" in middle else "min" if " -min" in middle else None
            if side is None:
                raise ValueError(f"port delay without -min or -max: {text}")
            key = (pin, "rise", clock, "v" if falling else "^", side)
            if key not in arrivals:
                raise ValueError(f"no {side} arrival of {clock} at {pin}")
            arrival = arrivals[key]
            used_references.setdefault(clock, {})[side] = (pin, arrival)
            number = float(value) + arrival if direction == "input" else float(value) - arrival
            body.append(f"{command} {number:.6f} {clock_words}{middle}{rest}")
            resolved += 1
            previous_reason = None
            continue
        if "-reference_pin" in text:
            raise ValueError(f"reference pin left in: {text[:160]}")
        first = text.split(" ", 1)[0]
        if first in EXCEPTIONS:
            tokens = words(text)
            mine = (first,) + shape(tokens[1:], objects)
            found = [record for record in sources if matches(record["shape"], mine)]
            if not found:
                raise ValueError(f"written exception without a source in {arguments.sdc}: {text[:200]}")
            for record in found:
                record["used"] = True
            comment = reason(found, files)
            if comment != previous_reason:
                body.append(comment)
                previous_reason = comment
        elif text.strip():
            previous_reason = None
        body.append(original)
    lost = [record for record in sources if not record["used"]]
    if lost:
        raise ValueError("exceptions of the source that were not written: " +
                         ", ".join(f"{record['name']} line {record['line']}" for record in lost))

    # header and port delay note
    database = Path(arguments.database)
    head = [f"# generated by handoff/sdc_write.tcl and handoff/sdc_resolve.py from {database.name} "
            f"(sha256 {sha256(database)}) and {Path(arguments.spef).name}",
            f"# mode {arguments.mode} from constraints/{Path(arguments.sdc).name} (sha256 {sha256(arguments.sdc)}), "
            f"corner {arguments.corner}, clocks propagated"]
    note = ["# port delays",
            f"# Each budget is counted from the clock arrival at {arguments.corner} of the register nearest the mean "
            "arrival of its clock (early for -min,",
            f"# late for -max), so the numbers hold at {arguments.corner} only. The arrivals are these (ps):"]
    for clock, sides in sorted(used_references.items()):
        pin = next(iter(sides.values()))[0]
        figures = ", ".join(f"{'early' if side == 'min' else 'late'} {sides[side][1]:.3f}"
                            for side in ("min", "max") if side in sides)
        note.append(f"# {clock} at {pin}, {figures}")
    output = head
    noted = False
    for text in body:
        if text.startswith("current_design"):
            output += [text, "set_units -time ps -capacitance fF"]
            continue
        if not noted and text.startswith(("set_input_delay", "set_output_delay")):
            output += note
            noted = True
        output.append(text)
    if used_references and not noted:
        raise ValueError("port delays were resolved but not written")
    Path(arguments.out).write_text("\n".join(output) + "\n")
    commented = sum(1 for text in output if text.startswith("# reason in"))
    print(f"{arguments.out}: {resolved} port delays resolved, {commented} exception comments, "
          f"{sum(record['used'] for record in sources)} source exceptions")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"sdc_resolve: {error}", file=sys.stderr)
        sys.exit(1)
