#!/usr/bin/env python3
import re
import sys


def spef(text_in, out):
    # one capacitance of the first net 1 fF larger
    done = False
    for line in text_in:
        if not done and re.match(r"^1 \S+ \d", line):
            fields = line.split()
            fields[-1] = f"{float(fields[-1]) + 0.001:.6g}"
            line = " ".join(fields) + "\n"
            done = True
        out.write(line)
    if not done:
        raise SystemExit("no capacitance found")


def sdc(text_in, out):
    # a tighter dac_clk uncertainty, one output budget moved by 20 ps, the first reason dropped, a tool sourced
    dropped = False
    moved = False
    for line in text_in:
        if line.startswith("set_clock_uncertainty -setup 30.000000 dac_clk"):
            line = "set_clock_uncertainty -setup 40.000000 dac_clk\n"
        match = re.match(r"set_output_delay (\S+) (.* -max .*\[get_ports \{dac0_i\[0\]\}\])$", line)
        if match:
            line = f"set_output_delay {float(match.group(1)) + 20:.6f} {match.group(2)}\n"
            moved = True
        if not dropped and line.startswith("# reason in"):
            dropped = True
            continue
        out.write(line)
    out.write("source /opt/signoff/sdc.tcl\n")
    if not (dropped and moved):
        raise SystemExit("the SDC has no reason comment or no dac0_i[0] budget")


def clock_to_output(text, port, shift):
    for table in ("cell_rise", "cell_fall"):
        pin = re.search(r'pin\("' + re.escape(port) + r'"\) \{.*?' + table +
                        r'\(template_\d+\) \{\s*index_1\([^)]*\);\s*values\("([^"]*)"\)', text, re.S)
        moved = ",".join(f"{float(value) + shift:.5f}" for value in pin.group(1).split(","))
        text = text[:pin.start(1)] + moved + text[pin.end(1):]
    return text


def liberty(text_in, out):
    # late model: the header dropped, adc_data[0] setup and the dac0_i[0] delay each 20 ps smaller
    text = "".join(text_in)
    text = text.split("\n", 1)[1]
    pin = re.search(r'pin\("adc_data\[0\]"\) \{.*?timing_type : setup_rising;(.*?)\n      \}', text, re.S)
    earlier = re.sub(r'values\("(-?[\d.]+)"\)', lambda value: f'values("{float(value.group(1)) - 20:.5f}")', pin.group(1))
    text = text[:pin.start(1)] + earlier + text[pin.end(1):]
    out.write(clock_to_output(text, "dac0_i[0]", -20))


def liberty_early(text_in, out):
    # early model: the dac1_mark delay 1 ps later
    out.write(clock_to_output("".join(text_in), "dac1_mark", 1))


if __name__ == "__main__":
    view, source, target = sys.argv[1:4]
    with open(source) as text_in, open(target, "w") as out:
        {"spef": spef, "sdc": sdc, "liberty": liberty, "liberty_early": liberty_early}[view](text_in, out)
