#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict


def read_ports(path):
    die = None
    loads = defaultdict(list)
    straps = defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "load":
            loads[fields[1]].append((fields[2], fields[3], fields[4]))
        elif fields[0] == "strap":
            straps[(fields[1], fields[2])].append((fields[3], [float(value) for value in fields[4:]]))
    return die, loads, straps


# Antenna areas of every cell pin, the largest where a pin lists several.
def read_antennas(paths):
    areas = {}
    macro = pin = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
            elif words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA") and macro and pin:
                key = (macro, pin, words[0])
                areas[key] = max(areas.get(key, 0.0), float(words[1]))
    return areas


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def supply_pin(net, use, rects):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
    for layer in sorted({layer for layer, _ in rects}):
        lines.append(f"      LAYER {layer} ;")
        for rect_layer, (x0, y0, x1, y1) in sorted(rects, key=lambda entry: entry[1][1]):
            if rect_layer == layer:
                lines.append(f"        RECT  {number(x0)} {number(y0)} {number(x1)} {number(y1)} ;")
    lines += ["    END", f"  END {net}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--cell-lef", nargs="+", required=True)
    parser.add_argument("--strap-layer", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, loads, straps = read_ports(args.ports)
    areas = read_antennas(args.cell_lef)
    if die is None or not straps:
        sys.exit(f"view_lef: {args.ports} gives no outline or no straps")
    supplies = {net: use for net, use in straps}

    # Antenna areas of each signal pin, from the cell pins on its net.
    antennas = {}
    for port, pins in loads.items():
        gate = diff = 0.0
        for master, mterm, direction in pins:
            if (master, mterm, "ANTENNAGATEAREA") not in areas and (master, mterm, "ANTENNADIFFAREA") not in areas:
                if not master.startswith("sky130_fd_sc_hd__conb"):
                    sys.exit(f"view_lef: no antenna area for {master}/{mterm} on {port}")
            if direction == "INPUT":
                gate += areas.get((master, mterm, "ANTENNAGATEAREA"), 0.0)
            diff += areas.get((master, mterm, "ANTENNADIFFAREA"), 0.0)
        antennas[port] = (gate, diff)

    output = []
    pin = None
    in_obs = False
    skip_layer = False
    written = set()
    for line in open(args.abstract):
        line = line.rstrip("\n")
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
            if pin in supplies:
                continue
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            ended, pin = pin, None
            if ended in supplies:
                output += supply_pin(ended, supplies[ended], straps[(ended, supplies[ended])])
                written.add(ended)
                continue
        elif words[:1] == ["OBS"]:
            for net, use in sorted(supplies.items()):
                if net not in written:
                    output += supply_pin(net, use, straps[(net, use)])
                    written.add(net)
            in_obs = True
        if pin in supplies:
            continue

        # The top layer carries only the straps, which are pins now, so it
        # is left out of the obstructions.
        if in_obs:
            if words[:1] == ["LAYER"]:
                skip_layer = words[1] == args.strap_layer
            elif words[:1] == ["END"]:
                in_obs = skip_layer = False
            if skip_layer:
                continue

        output.append(line)
        if pin is not None and words == ["USE", "SIGNAL", ";"] and pin in antennas:
            gate, diff = antennas[pin]
            if gate > 0:
                output.append(f"    ANTENNAGATEAREA {number(gate)} ;")
            if diff > 0:
                output.append(f"    ANTENNADIFFAREA {number(diff)} ;")

    missing = set(supplies) - written
    if missing:
        sys.exit(f"view_lef: the abstract has no obstructions, so {sorted(missing)} were not written")
    with open(args.output, "w") as out:
        out.write("\n".join(output) + "\n")
    strap_count = {net: len(rects) for (net, _), rects in straps.items()}
    print(f"view_lef: {len(antennas)} signal pins with antenna areas, straps {strap_count}")


if __name__ == "__main__":
    main()
