#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tempfile

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CLOCK_UNITS = (("u_occ_dac.", "dac"), ("u_occ_adc.", "adc"), ("u_apb_clk_mux.", "apb"))


class NetlistError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def identifier(text, start):
    # an escaped identifier runs to the next white space
    if text[start] == "\\":
        end = start
        while end < len(text) and not text[end].isspace():
            end += 1
        return text[start + 1:end], end
    match = re.compile(r"[\w$]+(\s*\[\d+\])?").match(text, start)
    if not match:
        raise NetlistError(f"no identifier at: {text[start:start + 60]!r}")
    return re.sub(r"\s+", "", match.group(0)), match.end()


def skip_space(text, position):
    while position < len(text) and text[position].isspace():
        position += 1
    return position


def connections(text, position):
    pins = {}
    position = skip_space(text, position)
    if text[position] == ")":
        return pins, position + 1
    while True:
        if text[position] != ".":
            raise NetlistError(f"unexpected text in a connection list: {text[position:position + 60]!r}")
        pin, position = identifier(text, position + 1)
        position = skip_space(text, position)
        if text[position] != "(":
            raise NetlistError(f"pin {pin} has no connection")
        position = skip_space(text, position + 1)
        if text[position] == "{" or text[position].isdigit():
            # buses and constants on macro pins are not followed
            depth = 0
            while text[position] != ")" or depth:
                if text[position] == "\\":
                    _, position = identifier(text, position)
                    continue
                depth += {"{": 1, "}": -1}.get(text[position], 0)
                position += 1
        elif text[position] != ")":
            net, position = identifier(text, position)
            pins[pin] = net
            position = skip_space(text, position)
            if text[position] != ")":
                raise NetlistError(f"pin {pin} has more than one net")
        position = skip_space(text, position + 1)
        if text[position] == ")":
            return pins, position + 1
        if text[position] != ",":
            raise NetlistError(f"no comma after pin {pin}: {text[position:position + 60]!r}")
        position = skip_space(text, position + 1)


def read_netlist(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    header = re.search(r"\bmodule\s+(\S+)\s*\(", text)
    if not header:
        raise NetlistError("no module")
    body_start = text.index(";", header.end()) + 1
    body_end = text.rfind("endmodule")
    if body_end < 0:
        raise NetlistError("no endmodule")
    body = text[body_start:body_end]

    inputs = set()
    cells = {}
    drivers = {}
    position = 0
    while True:
        position = skip_space(body, position)
        if position >= len(body):
            break
        declaration = re.compile(r"(input|output|inout|wire)\b\s*(\[(\d+):(\d+)\])?\s*").match(body, position)
        if declaration:
            end = body.index(";", position)
            names = body[declaration.end():end]
            for name in names.split(","):
                name = name.strip().lstrip("\\")
                if declaration.group(1) != "input":
                    continue
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        inputs.add(f"{name}[{bit}]")
                else:
                    inputs.add(name)
            position = end + 1
            continue
        if body.startswith("assign", position):
            end = body.index(";", position)
            match = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*$", body[position:end], re.S)
            if not match:
                raise NetlistError(f"cannot read {body[position:end]!r}")
            target, _ = identifier(match.group(1), 0)
            source, _ = identifier(match.group(2), 0)
            name = f"assign {target}"
            cells[name] = ("assign", {"A": source, "Y": target})
            drivers[target] = name
            position = end + 1
            continue
        master, position = identifier(body, position)
        position = skip_space(body, position)
        name, position = identifier(body, position)
        position = skip_space(body, position)
        if body[position] != "(":
            raise NetlistError(f"cannot read the statement at {master} {name}")
        pins, position = connections(body, position + 1)
        position = skip_space(body, position)
        if body[position] != ";":
            raise NetlistError(f"{name} does not end with ;")
        position += 1
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return inputs, cells, drivers


def kind(master):
    if master == "assign" or master.startswith(("BUF", "HB")):
        return "buffer"
    for prefix, name in (("SDF", "flop"), ("INV", "inverter"), ("AND2", "and"), ("ICG", "gate")):
        if master.startswith(prefix):
            return name
    return "other"


def source_of(net, inputs, cells, drivers):
    for _ in range(32):
        if net in inputs:
            return net
        if net not in drivers:
            return "none"
        name = drivers[net]
        master, pins = cells[name]
        if kind(master) != "buffer":
            return name
        net = pins.get("A", "")
    return "none"


def clock_domain(name, inputs, cells, drivers):
    net = cells[name][1].get("CLK", "")
    for _ in range(64):
        if net not in drivers:
            return "none"
        driver = drivers[net]
        for prefix, domain in CLOCK_UNITS:
            if driver.startswith(prefix):
                return domain
        master, pins = cells[driver]
        if kind(master) in ("buffer", "inverter"):
            net = pins.get("A", "")
        elif kind(master) == "gate":
            net = pins.get("CLK", "")
        else:
            return "none"
    return "none"


def trace(scan_in, scan_out, inputs, cells, drivers):
    # walks back from scan_out, returns flops from scan_in with their load polarity
    path = []
    net = scan_out
    seen = set()
    while net != scan_in:
        if net in inputs:
            return None, f"reaches port {net}"
        if net in seen:
            return None, f"loops at net {net}"
        seen.add(net)
        if net not in drivers:
            return None, f"net {net or '(none)'} has no driver"
        name = drivers[net]
        master, pins = cells[name]
        cell_kind = kind(master)
        if cell_kind == "flop":
            path.append(("flop", name))
            net = pins.get("SI", "")
        elif cell_kind == "buffer":
            net = pins.get("A", "")
        elif cell_kind == "inverter":
            path.append(("inverter", name))
            net = pins.get("A", "")
        elif cell_kind == "and":
            enabled = [pin for pin in ("A", "B") if source_of(pins.get(pin, ""), inputs, cells, drivers) == "scan_en"]
            if len(enabled) != 1:
                return None, f"passes {name}, which is not gated by scan_en"
            net = pins.get("B" if enabled == ["A"] else "A", "")
        else:
            return None, f"passes {name} ({master})"
    parity = 0
    flops = []
    for step, name in reversed(path):
        if step == "inverter":
            parity ^= 1
            continue
        flops.append((name, parity))
        parity ^= 1
    return (flops, parity), None


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0] == "#":
                continue
            if fields[0] == "chain" and len(fields) == 8:
                current = []
                chains[int(fields[1])] = (fields[4], int(fields[5]), fields[6], fields[7], current)
            elif len(fields) == 6 and fields[0].isdigit() and current is not None \
                    and fields[2] == "load" and fields[4] == "unload":
                current.append((int(fields[0]), fields[1], fields[3], fields[5]))
            else:
                raise NetlistError(f"{path}:{number} cannot be read: {line.strip()}")
    return chains


REQUIRED = {
    "rules": ("scan_clk_quiet_after_mode_change", "scan_en_after_scan_mode", "capture_scan_en_low_min"),
    "shift": ("clock", "period", "cycles", "scan_in_change", "scan_out_valid"),
    "capture": ("domains", "scan_en_low_min"),
}


def capture_simulation(rtl, entry, work):
    # runs the RTL controller through the protocol's entry and one capture
    cells = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell")
    models = sorted(glob.glob(os.path.join(cells, "asap7sc7p5t_*.v")))
    if not models:
        return None, "no ASAP7 cell models under $FLOW_HOME/platforms/asap7/verilog/stdcell"
    bench = os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_capture_tb.v")
    period = round(entry["period"] * 1000)
    results = []
    for phase in (0, period // 3, 2 * period // 3):
        image = os.path.join(work, f"capture_{entry['domain']}_{phase}.vvp")
        compile_run = subprocess.run(
            ["iverilog", "-g2012", "-s", "scan_capture_tb", "-y", rtl,
             f"-Pscan_capture_tb.WAIT_CYCLES={entry['wait_cycles']}", f"-Pscan_capture_tb.PERIOD={period}",
             f"-Pscan_capture_tb.PHASE={phase}", "-o", image, bench] + models,
            capture_output=True, text=True)
        if compile_run.returncode:
            return None, f"iverilog failed: {compile_run.stderr.strip()[-300:]}"
        run = subprocess.run(["vvp", "-n", image], capture_output=True, text=True)
        pulses = [tuple(int(value) for value in match)
                  for match in re.findall(r"pulse \d+ edge (\d+) width (\d+)", run.stdout)]
        if run.returncode or "pulses" not in run.stdout:
            return None, f"simulation failed: {run.stdout[-300:]}"
        results.append((phase, pulses))
    return results, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--protocol", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="chain file to compare flop by flop")
    parser.add_argument("--rtl", help="RTL folder, to simulate each controller's capture")
    args = parser.parse_args()

    failures = []

    def result(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if not ok:
            failures.append(text)

    def verdict():
        print("CHECK FAIL" if failures else "CHECK PASS")
        return 1 if failures else 0

    try:
        with open(args.protocol) as handle:
            protocol = json.load(handle)
    except (OSError, ValueError) as error:
        result(False, f"protocol cannot be read: {error}")
        return verdict()
    missing = [f"{group}.{key}" for group, keys in REQUIRED.items() for key in keys
               if key not in protocol.get(group, {})]
    missing += [key for key in ("chain_count", "length_tolerance", "domains", "chains") if key not in protocol]
    result(not missing, "protocol has every field" + (f", missing {', '.join(missing)}" if missing else ""))
    if missing:
        return verdict()

    try:
        inputs, cells, drivers = read_netlist(args.netlist)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        result(False, f"netlist {args.netlist} cannot be read: {error}")
        return verdict()

    # ports and chain count
    ports = sorted(int(name[8:-1]) for name in inputs if re.fullmatch(r"scan_in\[\d+\]", name))
    listed = sorted(chain["index"] for chain in protocol["chains"])
    result(len(ports) == protocol["chain_count"] == len(listed) and ports == listed,
           f"{len(ports)} scan_in ports in the netlist, {protocol['chain_count']} chains in the protocol, "
           f"{len(listed)} listed")

    # each chain traced in the netlist
    on_chain = {}
    traced = {}
    lengths = {}
    for chain in protocol["chains"]:
        index = chain["index"]
        found, error = trace(chain["scan_in"], chain["scan_out"], inputs, cells, drivers)
        if error:
            result(False, f"chain {index}: {chain['scan_out']} {error}")
            continue
        flops, parity = found
        traced[index] = found
        for name, _ in flops:
            if name in on_chain:
                result(False, f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
        domains = sorted({clock_domain(name, inputs, cells, drivers) for name, _ in flops})
        enables = sorted({source_of(cells[name][1].get("SE", ""), inputs, cells, drivers) for name, _ in flops})
        expected_enable = protocol["domains"].get(chain["domain"], {}).get("shift_enable")
        polarity = "inverted" if parity else "true"
        ok = (len(flops) == chain["length"] and domains == [chain["domain"]]
              and polarity == chain["scan_out_polarity"] and enables == [expected_enable])
        result(ok, f"chain {index:2d}: {chain['scan_in']} to {chain['scan_out']}, {len(flops)} flops "
                   f"(protocol {chain['length']}), domain {'+'.join(domains)} (protocol {chain['domain']}), "
                   f"scan_out {polarity} (protocol {chain['scan_out_polarity']}), shift enable {'+'.join(enables)}")
        if domains == [chain["domain"]]:
            lengths.setdefault(chain["domain"], []).append(len(flops))

    # Spare flops have their clock and scan pins tied low until an ECO wires
    # them, so they are left out.
    scan_flops = {name for name, (master, _) in cells.items() if kind(master) == "flop" and not name.startswith("spare_")}
    left = sorted(scan_flops - set(on_chain))
    result(not left and scan_flops, f"every scan flop on a chain ({len(left)} of {len(scan_flops)} left over"
           + (f", first {left[0]}" if left else "") + ")")

    # lengths and shares per domain
    total = sum(sum(values) for values in lengths.values())
    tolerance = protocol["length_tolerance"]
    for domain, values in sorted(lengths.items()):
        result(max(values) <= (1 + tolerance) * min(values),
               f"{domain} chains within {tolerance:.0%} ({min(values)} to {max(values)} flops)")
        share = protocol["chain_count"] * sum(values) / total
        result(abs(len(values) - share) < 1, f"{domain} has {len(values)} chains for a share of {share:.2f}")
        listed = protocol["domains"].get(domain, {})
        result(listed.get("flops") == sum(values) and len(listed.get("chains", [])) == len(values),
               f"{domain} domain: {sum(values)} flops in {len(values)} whole chains, protocol "
               f"{listed.get('flops')} flops in {len(listed.get('chains', []))} chains")
    longest = max((max(values) for values in lengths.values()), default=0)
    result(protocol["shift"]["cycles"] >= longest, f"shift of {protocol['shift']['cycles']} cycles covers the longest chain ({longest})")

    # capture clock of each domain with chains
    captured = {entry["domain"]: entry for entry in protocol["capture"]["domains"]}
    for domain in sorted(lengths):
        result(domain in captured, f"{domain} has a capture entry")

    # chain file, flop by flop
    if args.chains:
        try:
            listed_chains = read_chain_file(args.chains)
        except (OSError, NetlistError, ValueError) as error:
            result(False, f"chain file cannot be read: {error}")
            listed_chains = {}
        for index, (flops, parity) in sorted(traced.items()):
            if index not in listed_chains:
                result(False, f"chain {index} is not in the chain file")
                continue
            domain, length, enable, out_polarity, rows = listed_chains[index]
            chain = next(chain for chain in protocol["chains"] if chain["index"] == index)
            expected_enable = protocol["domains"].get(chain["domain"], {}).get("shift_enable")
            result((domain, enable, out_polarity) == (chain["domain"], expected_enable, chain["scan_out_polarity"]),
                   f"chain {index:2d} in the chain file: domain {domain}, shift enable {enable}, scan_out {out_polarity}")
            expected = [(position, name, "inverted" if load else "true", "inverted" if load ^ parity else "true")
                        for position, (name, load) in enumerate(flops, 1)]
            mismatch = next((pair for pair in zip(rows, expected) if pair[0] != pair[1]), None)
            ok = rows == expected and length == len(flops)
            text = f"chain {index:2d} in the chain file: {len(rows)} flops, netlist {len(flops)}"
            if mismatch:
                listed_row, traced_row = mismatch
                text += (f", flop {listed_row[0]} is {listed_row[1]} (load {listed_row[2]}, unload {listed_row[3]}), "
                         f"netlist {traced_row[1]} (load {traced_row[2]}, unload {traced_row[3]})")
            result(ok, text)

    # launch and capture edges of each controller, against the RTL
    if args.rtl:
        with tempfile.TemporaryDirectory() as work:
            for entry in protocol["capture"]["domains"]:
                if "launch_edge" not in entry:
                    continue
                runs, error = capture_simulation(args.rtl, entry, work)
                if error:
                    result(False, f"{entry['domain']} capture simulation: {error}")
                    continue
                half = round(entry["period"] * 500)
                expected = [(entry["launch_edge"], half), (entry["capture_edge"], half)]
                for phase, pulses in runs:
                    result(pulses == expected,
                           f"{entry['controller']} at phase {phase} ps: pulses at edges "
                           f"{', '.join(f'{edge} ({width} ps)' for edge, width in pulses) or 'none'}, "
                           f"protocol {entry['launch_edge']} and {entry['capture_edge']}")
    return verdict()


if __name__ == "__main__":
    sys.exit(main())
