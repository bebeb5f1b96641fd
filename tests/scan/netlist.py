#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?: )?)\s*=\s*(\S+(?: )?)\s*$", re.S)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:text.rindex("endmodule")]
    cells = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire)\b", statement):
            continue
        match = ASSIGN.match(statement)
        if match:
            target, source = clean(match.group(1)), clean(match.group(2))
            name = "assign " + target
            cells[name] = ("assign", {"A": source, "Y": target})
            drivers[target] = (name, "Y")
            continue
        match = INSTANCE.match(statement)
        if not match:
            sys.exit(f"cannot read statement: {statement[:120]}")
        master, name = match.group(1), clean(match.group(2))
        pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3)) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"):
                drivers[net] = (name, pin)
    return text, cells, drivers


def base_of(master):
    match = CELL.match(master)
    return match.group(1) if match else master


def through_buffers(net, cells, drivers):
    # follows a net back through buffers, returns the source net
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, _ = drivers[net]
        master, pins = cells[name]
        base = base_of(master)
        if master == "assign" or base.startswith(("BUF", "HB")):
            net = pins["A"]
        else:
            break
    return net


CLOCK_ROOTS = {"u_occ_dac.": "dac", "u_occ_adc.": "adc", "u_apb_clk_mux.": "apb"}
SHIFT_ENABLES = {"dac": "u_occ_dac.u_shift_and", "adc": "u_occ_adc.u_shift_and"}


def clock_domain(net, cells, drivers):
    # follows a clock net back through buffers and clock gates to its controller or mux
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, _ = drivers[net]
        master, pins = cells[name]
        base = base_of(master)
        for prefix, domain in CLOCK_ROOTS.items():
            if name.startswith(prefix):
                return domain, name
        if master == "assign" or base.startswith(("BUF", "HB")):
            net = pins["A"]
        elif base.startswith("ICG"):
            net = pins.get("CLK", "")
        else:
            return None, name
    return None, net


def shift_enable_error(name, pins, cells, drivers):
    # dac and adc flops shift on their controller's enable, APB flops on scan_en
    domain, root = clock_domain(pins.get("CLK", ""), cells, drivers)
    if domain is None:
        return None, f"{name} is clocked from {root}, not from a clock controller or the APB clock mux"
    source = through_buffers(pins.get("SE", ""), cells, drivers)
    if domain == "apb":
        return domain, None if source == "scan_en" else f"{name} (apb) has SE from {source}, not scan_en"
    driver = drivers.get(source, ("port " + source, ""))[0]
    if driver != SHIFT_ENABLES[domain]:
        return domain, f"{name} ({domain}) has SE from {driver}, not {SHIFT_ENABLES[domain]}"
    return domain, None


def trace(chain, cells, drivers):
    # walks back from scan_out to scan_in, returns flops in shift order
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    gates = []
    seen = set()
    while True:
        if net == f"scan_in[{chain}]":
            flops.reverse()
            return flops, inversions, gates, None
        if not net:
            return flops, inversions, gates, f"{flops[-1] if flops else 'scan_out'} has an unconnected input"
        if net in seen:
            return flops, inversions, gates, f"loop at net {net}"
        seen.add(net)
        if net not in drivers:
            return flops, inversions, gates, f"net {net} has no driver"
        name, pin = drivers[net]
        master, pins = cells[name]
        base = base_of(master)
        if base.startswith("SDF") and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif master == "assign" or base.startswith(("BUF", "HB")):
            net = pins["A"]
        elif base.startswith("INV"):
            inversions += 1
            net = pins["A"]
        elif base.startswith("AND2"):
            enabled = [p for p in ("A", "B") if through_buffers(pins.get(p, ""), cells, drivers) == "scan_en"]
            if len(enabled) != 1:
                return flops, inversions, gates, f"{name} ({master}) is not gated by scan_en"
            gates.append(name)
            net = pins["B" if enabled[0] == "A" else "A"]
        else:
            return flops, inversions, gates, f"chain passes through {name} ({master})"


def write_simulation(text, netlist_out):
    # The liberty functions are read for the R flavor only. L and SL cells have
    # the same functions. Cells without pins are dropped.
    mapped = re.sub(r"^\s+(TAPCELL|FILLER|DECAP)\w* \S+ \(\);\n", "", text, flags=re.M)
    mapped = re.sub(r"^(\s+)(\w+)_ASAP7_75t_(?:L|SL) ", r"\1\2_ASAP7_75t_R ", mapped, flags=re.M)
    with open(netlist_out, "w") as handle:
        handle.write("// generated by tests/scan/netlist.py from the placed database\n")
        handle.write(mapped)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text, cells, drivers = read_netlist(args.netlist)
    # Spare flops have their clock and scan pins tied low until an ECO wires
    # them, so they are left out.
    scan_flops = {name for name, (master, _) in cells.items()
                  if base_of(master).startswith("SDF") and not name.startswith("spare_")}

    on_chain = {}
    problems = []
    with open(os.path.join(args.out, "chains.txt"), "w") as handle:
        for chain in range(args.chains):
            flops, inversions, gates, error = trace(chain, cells, drivers)
            for name in flops:
                if name in on_chain:
                    problems.append(f"{name} is on chains {on_chain[name]} and {chain}")
                on_chain[name] = chain
            if error:
                problems.append(f"chain {chain}: {error}")
                handle.write(f"{chain} broken {len(flops)} {inversions % 2}\n")
            else:
                handle.write(f"{chain} traced {len(flops)} {inversions % 2}\n")
            print(f"INFO  chain {chain:2d} traced: {len(flops):4d} flops, {inversions} inversions, "
                  f"{len(gates)} scan_en gate{'s' if len(gates) != 1 else ''}"
                  + (f", BROKEN: {error}" if error else f", first {flops[0] if flops else '-'}"))

    # shift enable of every scan flop, on a chain or not
    domains = {}
    wrong = []
    for name in sorted(scan_flops):
        domain, error = shift_enable_error(name, cells[name][1], cells, drivers)
        domains[domain] = domains.get(domain, 0) + 1
        if error:
            wrong.append(error)
    print("INFO  scan flops by clock: " + ", ".join(f"{domain} {count}" for domain, count in sorted(domains.items(), key=str))
          + f"; {len(wrong)} with the wrong shift enable")
    problems.extend(wrong[:10])
    if len(wrong) > 10:
        problems.append(f"{len(wrong) - 10} more scan flops have the wrong shift enable")

    missing = sorted(scan_flops - set(on_chain))
    for name in missing[:10]:
        problems.append(f"scan flop {name} is on no chain")
    if len(missing) > 10:
        problems.append(f"{len(missing) - 10} more scan flops are on no chain")
    print(f"INFO  {len(scan_flops)} scan flops in the netlist, {len(on_chain)} on traced chains")
    with open(os.path.join(args.out, "trace_problems.txt"), "w") as handle:
        for problem in problems:
            print(f"ERROR {problem}")
            handle.write(problem + "\n")

    write_simulation(text, os.path.join(args.out, "netlist_sim.v"))


if __name__ == "__main__":
    main()
