#!/usr/bin/env python3
import argparse
import os
import sys

MIN_COMPARED = 64
STEPS = (1, 2, 3)


def read_chains(folder):
    chains = {}
    with open(os.path.join(folder, "chains.txt")) as handle:
        for line in handle:
            chain, status, length, parity = line.split()
            chains[int(chain)] = (status, int(length), int(parity))
    with open(os.path.join(folder, "trace_problems.txt")) as handle:
        problems = [line.strip() for line in handle if line.strip()]
    return chains, problems


def read_log(path, count):
    shifts = {}
    pulses = {}
    shifting = {}
    idle = {}
    done = False
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "shift":
                step, cycle, pattern, response = int(fields[1]), int(fields[2]), fields[3], fields[4]
                streams = shifts.setdefault(step, ([[] for _ in range(count)], [[] for _ in range(count)]))
                if cycle != len(streams[0][0]):
                    sys.exit(f"cycle {cycle} of shift {step} out of order")
                for chain in range(count):
                    streams[0][chain].append(pattern[count - 1 - chain])
                    streams[1][chain].append(response[count - 1 - chain])
            elif fields[0] == "idle":
                idle[fields[1]] = fields[2]
            elif fields[0] == "pulses":
                pulses[fields[1]] = tuple(int(value) for value in fields[2:5])
            elif fields[0] == "shifting":
                shifting[fields[1]] = tuple(int(value) for value in fields[2:5])
            elif fields[0] == "done":
                done = True
            elif fields[0] == "error":
                sys.exit(line.strip())
    shifts = {step: ([''.join(s) for s in streams[0]], [''.join(s) for s in streams[1]])
              for step, streams in shifts.items()}
    return shifts, pulses, shifting, idle, done


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(pattern, response):
    # every lag and polarity at which the response repeats the pattern
    cycles = len(pattern)
    inverted = invert(pattern)
    matches = []
    for lag in range(1, cycles - MIN_COMPARED + 1):
        tail = response[lag:]
        if tail == pattern[:cycles - lag]:
            matches.append((lag, 0))
        if tail == inverted[:cycles - lag]:
            matches.append((lag, 1))
    return matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    chains, errors = read_chains(args.folder)
    errors = list(errors)
    shifts, pulses, shifting, idle, done = read_log(os.path.join(args.folder, "scan.log"), args.chains)
    if not done:
        errors.append("simulation did not finish")
    for step in STEPS:
        if step not in shifts:
            errors.append(f"no shift {step} in the log")
    if any(step not in shifts for step in STEPS):
        for error in errors:
            print(f"ERROR {error}")
        return 1

    cycles = len(shifts[1][0][0])

    # domain clock edges, and those that find their shift enable at 1
    steps = (("enter1", None, (0, 0, 0)), ("shift1", (cycles,) * 3, (cycles,) * 3),
             ("capture", (2, 2, 1), (0, 0, 0)), ("shift2", (cycles,) * 3, (cycles,) * 3),
             ("enter2", None, (0, 0, 0)), ("shift3", (cycles,) * 3, (cycles,) * 3))
    for name, expected, expected_shifting in steps:
        counted = pulses.get(name)
        counted_shifting = shifting.get(name)
        print(f"INFO  {name:8s} clock edges dac {counted[0] if counted else '-'}, adc {counted[1] if counted else '-'}, "
              f"apb {counted[2] if counted else '-'}"
              + (f" (expected {expected[0]}, {expected[1]}, {expected[2]})" if expected else " (not checked)")
              + f"; with the shift enable at 1: {', '.join(str(value) for value in counted_shifting) if counted_shifting else '-'}"
              + f" (expected {', '.join(str(value) for value in expected_shifting)})")
        if counted is None or counted_shifting is None:
            errors.append(f"{name}: no clock edge count in the log")
            continue
        if expected and counted != expected:
            errors.append(f"{name}: domain clock edges {counted}, expected {expected}")
        if counted_shifting != expected_shifting:
            errors.append(f"{name}: {counted_shifting} domain clock edges found the shift enable at 1, expected {expected_shifting}")

    # scan_out is gated by scan_en
    for mode in ("func", "capture"):
        value = idle.get(mode, "missing")
        print(f"INFO  scan_out in {mode}: {value}")
        if value != "0" * args.chains:
            errors.append(f"scan_out in {mode} is {value}, not 0")

    print()
    print("chain  traced  parity  shift 1       after capture  after func  captured bits changed")
    for chain in range(args.chains):
        status, length, parity = chains.get(chain, ("missing", 0, 0))
        results = []
        for step in STEPS:
            pattern, response = shifts[step][0][chain], shifts[step][1][chain]
            matches = measure(pattern, response)
            if len(matches) == 1:
                lag, polarity = matches[0]
                results.append(f"{lag} {'inv' if polarity else 'true'}")
                if status != "traced":
                    errors.append(f"chain {chain} shift {step}: returns the pattern after {lag} but its trace is {status}")
                elif lag != length or polarity != parity:
                    errors.append(f"chain {chain} shift {step}: pattern back after {lag} cycles "
                                  f"{'inverted' if polarity else 'true'}, traced {length} "
                                  f"{'inverted' if parity else 'true'}")
                elif cycles - lag < lag:
                    errors.append(f"chain {chain} shift {step}: only {cycles - lag} bits compared, chain holds {lag}")
            elif matches:
                results.append("ambiguous")
                errors.append(f"chain {chain} shift {step}: pattern matches at {matches[:4]}")
            else:
                results.append("no match")
                known = response.replace("x", "").replace("z", "")
                errors.append(f"chain {chain} shift {step}: pattern not returned "
                              f"({len(response) - len(known)} unknown bits, {response.count('1')} ones in {len(response)})")

        # what the chain held after shift 1 against what it gave after capture
        changed = "-"
        if status == "traced" and 0 < length <= cycles:
            held = shifts[1][0][chain][cycles - length:]
            if parity:
                held = invert(held)
            unloaded = shifts[2][1][chain][:length]
            changed = str(sum(1 for a, b in zip(held, unloaded) if a != b))
        print(f"{chain:5d}  {length:6d}  {('inv' if parity else 'true') if status == 'traced' else status:6s}  "
              f"{results[0]:12s}  {results[1]:13s}  {results[2]:10s}  {changed}")
    print()

    for error in errors:
        print(f"ERROR {error}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
