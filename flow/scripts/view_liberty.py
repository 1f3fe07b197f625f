#!/usr/bin/env python3
import argparse
import math
import re
import sys
from bisect import bisect_left
from pathlib import Path

TABLE = re.compile(r"^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(")
HANDLED = {"setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path"}


# A top of one ddrc instance, each port tied to a top port of the same name.
def write_wrapper(netlist, path):
    module = re.search(r"module\s+ddrc\s*\((.*?)endmodule", Path(netlist).read_text(), re.S)
    if not module:
        sys.exit(f"view_liberty: {netlist} has no module ddrc")
    declarations = re.findall(r"^\s*((?:input|output|inout)\s+(?:\[\d+:\d+\]\s*)?(\S+)\s*;)", module.group(1), re.M)
    names = [name for _, name in declarations]
    lines = [f"module ddrc_wrapper ({', '.join(names)});"]
    lines += [f"  {declaration}" for declaration, _ in declarations]
    lines.append("  ddrc u_ddrc (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def read_timing(path):
    slack = {}
    latency = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            slack[fields[1]] = dict(zip(("max rise", "max fall", "min rise", "min fall"), fields[2:6]))
        elif fields[0] == "latency":
            latency[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
    return slack, latency


def interpolate(index, values, point):
    position = min(max(bisect_left(index, point), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def sdc_number(text, pattern, what):
    match = re.search(pattern, text, re.M)
    if not match:
        sys.exit(f"view_liberty: the SDC gives no {what}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--wrapper", nargs=2, metavar=("NETLIST", "OUTPUT"))
    parser.add_argument("--raw")
    parser.add_argument("--block")
    parser.add_argument("--model")
    parser.add_argument("--sdc")
    parser.add_argument("--library")
    parser.add_argument("--output-max")
    parser.add_argument("--output-min")
    args = parser.parse_args()
    if args.wrapper:
        write_wrapper(*args.wrapper)
        return

    block, latency = read_timing(args.block)
    model, _ = read_timing(args.model)
    sdc = Path(args.sdc).read_text()
    load = sdc_number(sdc, r"^set_load (\S+) \[all_outputs\]", "output load")
    derate = {"max": sdc_number(sdc, r"^set_timing_derate -late (\S+) -cell_delay$", "late cell derate"),
              "min": sdc_number(sdc, r"^set_timing_derate -early (\S+) -cell_delay$", "early cell derate")}
    if set(block) != set(model):
        sys.exit(f"view_liberty: the model and the block differ in ports {sorted(set(block) ^ set(model))[:5]}")

    # The model is too optimistic by the difference in slack, port by port
    # and edge by edge.
    offset = {}
    for port in block:
        for key in block[port]:
            found, expected = model[port][key], block[port][key]
            timed = [math.isfinite(float(value)) for value in (found, expected)]
            if timed == [True, True]:
                offset[(port, key)] = float(found) - float(expected)
            elif found != expected:
                sys.exit(f"view_liberty: {port} {key} is {found} in the model and {expected} in the block")

    outputs = {"max": [], "min": []}
    pin = timing_type = table = clock = None
    capacitance = 0.0
    index = []
    seen = set()
    changed = 0
    for line in open(args.raw):
        line = line.rstrip("\n")
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin, capacitance, seen = match.group(1), 0.0, set()
        match = re.match(r"^\s*capacitance\s*:\s*(\S+);", line)
        if match:
            capacitance = float(match.group(1))
        match = re.match(r'^\s*related_pin\s*:\s*"([^"]+)"', line)
        if match:
            clock = match.group(1)
        match = re.match(r"^\s*timing_type\s*:\s*(\S+);", line)
        if match:
            timing_type = match.group(1)
            if timing_type not in HANDLED:
                sys.exit(f"view_liberty: {pin} has a {timing_type} arc, which is not handled")
            if timing_type in seen:
                sys.exit(f"view_liberty: {pin} has two {timing_type} arcs")
            seen.add(timing_type)
            if timing_type.endswith("clock_tree_path"):
                clock = pin
        match = TABLE.match(line)
        if match:
            table, index = match.group(1), []
        match = re.match(r'^\s*index_1\("([^"]+)"\)', line)
        if match:
            index = [float(value) for value in match.group(1).split(",")]

        match = re.match(r'^(\s*values\(")([^"]+)("\);.*)$', line)
        if not match or table.endswith("transition"):
            for side in outputs:
                library = re.match(r"^library \((\S+)\)", line)
                outputs[side].append(f"library ({args.library}_{side}) {{" if library else line)
            continue
        values = [float(value) for value in match.group(2).split(",")]
        edge = "rise" if table in ("rise_constraint", "cell_rise") else "fall"
        for side in outputs:
            if timing_type.endswith("clock_tree_path"):
                early, late = latency[(clock, edge)]
                patched = [early if timing_type.startswith("min") else late]
            elif timing_type in ("setup_rising", "hold_rising"):
                key = ("max " if timing_type == "setup_rising" else "min ") + edge
                patched = [value + offset.get((pin, key), 0.0) for value in values]
            else:
                # Clock to output: the offset holds at the specified load,
                # and the load slope takes the cell derate of its side.
                point = load + capacitance
                base = interpolate(index, values, point)
                shift = offset.get((pin, f"{side} {edge}"), 0.0)
                shift = shift if side == "max" else -shift
                patched = [base + shift + derate[side] * (value - base) for value in values]
            outputs[side].append(match.group(1) + ",".join(f"{value:.5f}" for value in patched) + match.group(3))
        changed += 1

    Path(args.output_max).write_text("\n".join(outputs["max"]) + "\n")
    Path(args.output_min).write_text("\n".join(outputs["min"]) + "\n")
    worst = max(offset.items(), key=lambda item: abs(item[1]))
    print(f"view_liberty: {changed} tables set from the block's timing, largest change {worst[1]:.4f} ns at {worst[0][0]} ({worst[0][1]})")


if __name__ == "__main__":
    main()
