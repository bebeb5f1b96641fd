#!/usr/bin/env python3
import argparse
import gzip
import json
import os
import re
import sys
import tomllib

LOG_FIELDS = {
    "Supply voltage": "supply",
    "Worstcase voltage": "worst_voltage",
    "Average IR drop": "average_drop",
    "Worstcase IR drop": "worst_drop",
    "Percentage drop": "percent",
}
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")


class InputError(Exception):
    pass


def read_log(path):
    values = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        for line in handle:
            match = re.match(r"^(\w[\w ]*?)\s*:\s*([-+0-9.eE]+)\s*(V|%)?\s*$", line)
            if match and match.group(1) in LOG_FIELDS:
                values[LOG_FIELDS[match.group(1)]] = float(match.group(2))
    missing = sorted(set(LOG_FIELDS.values()) - set(values))
    if missing:
        raise InputError(f"{path} has no {', '.join(missing)}")
    return values


def read_voltages(path):
    points = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        header = handle.readline().strip().split(",")
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                points.append((fields[0], fields[1], fields[2], float(fields[3]), float(fields[4]), float(fields[5])))
            except ValueError:
                raise InputError(f"{path}:{number} cannot be read: {line.strip()[:100]}")
    if not points:
        raise InputError(f"{path} holds no pin")
    return points


def read_outline(path):
    outline = {"macros": [], "blockages": [], "obstructions": []}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(str(error))
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if not fields or fields[0] == "#":
                    continue
                if fields[0] in ("die", "core") and len(fields) == 5:
                    outline[fields[0]] = tuple(float(value) for value in fields[1:])
                elif fields[0] == "macro" and len(fields) == 7:
                    outline["macros"].append((fields[1], fields[2], tuple(float(value) for value in fields[3:])))
                elif fields[0] == "blockage" and len(fields) == 5:
                    outline["blockages"].append(tuple(float(value) for value in fields[1:]))
                elif fields[0] == "obstruction" and len(fields) > 5:
                    outline["obstructions"].append((tuple(float(value) for value in fields[1:5]), fields[5:]))
                else:
                    raise ValueError
            except ValueError:
                raise InputError(f"{path}:{number} cannot be read: {line.strip()}")
    if "die" not in outline:
        raise InputError(f"{path} has no die")
    return outline


def read_sources(path, rail):
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(str(error))
    sources = config.get("power", {}).get("sources", {}).get(rail)
    if not sources:
        raise InputError(f"{path} has no [power] sources.{rail}")
    return [(layer, float(x), float(y)) for layer, x, y in sources]


def rails(signoff):
    folder = os.path.join(signoff, "ir")
    found = sorted(name[:-len(".voltage.csv")] for name in os.listdir(folder) if name.endswith(".voltage.csv")) \
        if os.path.isdir(folder) else []
    if not found:
        raise InputError(f"no ir/*.voltage.csv in {signoff}")
    return found


def supply_volts(signoff, names):
    supplies = [read_log(os.path.join(signoff, "ir", f"{name}.log"))["supply"] for name in names]
    if max(supplies) <= 0:
        raise InputError(f"no rail in {signoff}/ir has a supply above 0 V")
    return max(supplies)


def drops(points, log):
    # a ground rail rises, a supply rail falls
    if log["supply"] > 0:
        return [log["supply"] - point[5] for point in points]
    return [point[5] for point in points]


def limit_percent(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    if "ir_drop_pct" not in limits.get("limits", {}):
        raise InputError(f"{path} has no ir_drop_pct")
    return float(limits["limits"]["ir_drop_pct"])


def write_rail(signoff, rail, supply, limit, outline, sources, database, out):
    log = read_log(os.path.join(signoff, "ir", f"{rail}.log"))
    points = read_voltages(os.path.join(signoff, "ir", f"{rail}.voltage.csv"))
    values = drops(points, log)
    worst = max(range(len(points)), key=values.__getitem__)
    worst_mv = values[worst] * 1000
    average_mv = sum(values) / len(values) * 1000

    # The solver's log gives three digits, so the worst pin must agree with it to that rounding.
    logged_mv = log["worst_drop"] * 1000
    if abs(worst_mv - logged_mv) > max(0.05, 0.006 * logged_mv):
        raise InputError(f"{rail}: worst pin drop {worst_mv:.2f} mV, the solver's log gives {logged_mv:.2f} mV")

    limit_mv = limit / 100 * supply * 1000
    over = sum(1 for value in values if value * 1000 > limit_mv)
    ordered = sorted(values)
    name, terminal, layer, x, y, _ = points[worst]
    lines = [
        f"# generated by handoff/ir_report.py from {signoff} (ir/{rail}.voltage.csv, ir/{rail}.log), database {database}",
        f"varazze_awg static IR drop on {rail}",
        "",
        f"supply          {supply:.3f} V",
        f"feed points     {len(sources)} on {', '.join(sorted({source[0] for source in sources}))}, "
        f"the [power] sources of the sign-off configuration",
        f"worst drop      {worst_mv:.2f} mV ({worst_mv / supply / 10:.2f}% of the supply, limit {limit:g}%, "
        f"{'met' if worst_mv <= limit_mv else 'missed'}) at {name}/{terminal} on {layer} ({x:.3f}, {y:.3f}) um",
        f"solver's log    worst {logged_mv:.2f} mV, average {log['average_drop'] * 1000:.2f} mV, {log['percent']:.2f}%",
        f"average drop    {average_mv:.2f} mV over {len(points)} pins",
        f"over the limit  {over} pins ({100 * over / len(points):.1f}%) above {limit_mv:.1f} mV",
        "",
        f"{'percentile':12s} {'mV':>7s}",
    ]
    for percent in (50, 90, 99, 100):
        index = min(len(ordered) - 1, int(round(percent / 100 * (len(ordered) - 1))))
        lines.append(f"{percent:<12d} {ordered[index] * 1000:7.2f}")

    lines += ["", f"{'macro':20s} {'pins':>5s} {'worst mV':>9s} {'at x, y (um)':>20s}"]
    for macro, _, _ in outline["macros"]:
        indices = [index for index, point in enumerate(points) if point[0] == macro]
        if not indices:
            lines.append(f"{macro:20s} {0:5d} {'-':>9s}")
            continue
        index = max(indices, key=values.__getitem__)
        lines.append(f"{macro:20s} {len(indices):5d} {values[index] * 1000:9.2f} "
                     f"{points[index][3]:9.3f}, {points[index][4]:9.3f}")

    lines += ["", "worst pins, fill, tap and edge cells left out",
              f"{'instance':48s} {'pin':5s} {'x':>9s} {'y':>9s} {'mV':>7s}"]
    logic = [index for index, point in enumerate(points) if not PHYSICAL.match(point[0])]
    for index in sorted(logic, key=lambda index: -values[index])[:20]:
        point = points[index]
        lines.append(f"{point[0]:48s} {point[1]:5s} {point[3]:9.3f} {point[4]:9.3f} {values[index] * 1000:7.2f}")

    report = os.path.join(out, f"varazze_awg.{rail}.ir.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the pin voltages as the solver wrote them, behind the generator line
    with open(os.path.join(signoff, "ir", f"{rail}.voltage.csv"), "rb") as source, \
            gzip.open(os.path.join(out, f"varazze_awg.{rail}.voltage.csv.gz"), "wb") as target:
        target.write(f"# generated by handoff/ir_report.py from {signoff}/ir/{rail}.voltage.csv, "
                     f"database {database}\n".encode())
        target.write(source.read())
    return worst_mv


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--outline", required=True, help="written by handoff/ir_outline.tcl")
    parser.add_argument("--config", required=True, help="sign-off configuration with the [power] sources")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--out", required=True, help="folder")
    args = parser.parse_args()

    try:
        names = rails(args.signoff)
        supply = supply_volts(args.signoff, names)
        limit = limit_percent(args.limits)
        outline = read_outline(args.outline)
        os.makedirs(args.out, exist_ok=True)
        worst = {}
        for rail in names:
            worst[rail] = write_rail(args.signoff, rail, supply, limit, outline, read_sources(args.config, rail),
                                     args.database, args.out)
            print(f"ir: {rail} worst drop {worst[rail]:.2f} mV ({worst[rail] / supply / 10:.2f}%, limit {limit:g}%)")

        # the sign-off's own figure is the worst rail
        with open(os.path.join(args.signoff, "report.json")) as handle:
            figures = json.load(handle).get("figures", {})
        if "ir_drop_mv" not in figures:
            raise InputError("report.json has no figure ir_drop_mv")
        if abs(max(worst.values()) - figures["ir_drop_mv"]) > 0.01:
            raise InputError(f"worst rail {max(worst.values()):.3f} mV, sign-off reports {figures['ir_drop_mv']:.3f} mV")
    except (InputError, OSError, ValueError) as error:
        print(f"ir_report: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
