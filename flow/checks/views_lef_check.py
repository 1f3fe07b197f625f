#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import sys

# The pin plan: edge and layer of every signal port.
PLAN = [
    ("dfi_*", "south", "met2"),
    ("req_*", "north", "met2"),
    ("wd_*", "north", "met2"),
    ("rsp_*", "north", "met2"),
    ("ring_*", "west", "met3"),
    ("scan_*", "west", "met3"),
    ("ctl_clk", "west", "met3"),
    ("ctl_rst_n", "west", "met3"),
]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
STRAP_LAYER = "met5"
OBSTRUCTED = ["met1", "met2", "met3", "met4"]
KNOWN = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "MACRO", "FOREIGN", "CLASS",
         "SIZE", "ORIGIN", "SYMMETRY", "PIN", "DIRECTION", "USE", "SHAPE", "ANTENNAGATEAREA",
         "ANTENNADIFFAREA", "PORT", "LAYER", "RECT", "OBS", "END"}


def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if words[0] not in KNOWN:
            raise ValueError(f"line {number} is not read: {line.strip()}")
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "rects": []}
        elif words[0] == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            rect = tuple(float(value) for value in words[1:5])
            if in_obs:
                obstructions.setdefault(layer, []).append(rect)
            elif pin:
                pins[pin]["rects"].append((layer, rect))
            else:
                raise ValueError(f"line {number} has a RECT outside a pin or the obstructions")
        elif words[0] == "END":
            if pin and words[1:2] == [pin]:
                pin = None
            elif in_obs and len(words) == 1 and layer is not None and pin is None:
                in_obs = False
    if size is None:
        raise ValueError("no SIZE")
    return size, pins, obstructions


def netlist_ports(path):
    text = open(path).read()
    module = re.search(r"module\s+ddrc\s*\((.*?)endmodule", text, re.S)
    if not module:
        raise ValueError(f"{path} has no module ddrc")
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;", module.group(1), re.M):
        name = match.group(4).lstrip("\\")
        if match.group(2) is None:
            ports.add(name)
        else:
            high, low = sorted((int(match.group(2)), int(match.group(3))), reverse=True)
            ports.update(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not ports:
        raise ValueError(f"{path} declares no ports")
    return ports


def planned(pin):
    base = pin.split("[")[0]
    for pattern, edge, layer in PLAN:
        if fnmatch.fnmatch(base, pattern):
            return edge, layer
    return None


def touches(rect, edge, width, height):
    x0, y0, x1, y1 = rect
    inside = x0 >= 0 and y0 >= 0 and x1 <= width and y1 <= height
    return inside and {"west": x0 == 0, "east": x1 == width, "south": y0 == 0, "north": y1 == height}[edge]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    failures = []
    try:
        (width, height), pins, obstructions = read_lef(args.lef)
        ports = netlist_ports(args.netlist)
        order = sorted((int(row[0]), row[1]) for row in csv.reader(
            line for line in open(args.order) if not line.startswith("#")) if row[0] != "position")
        table = list(csv.DictReader(line for line in open(args.pins) if not line.startswith("#")))
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  cannot read the views: {error}")
        print("VIEWS LEF CHECK FAIL")
        sys.exit(1)

    # PORTS AGAINST THE NETLIST
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(ports - signals):
        failures.append(f"port {name} of the netlist has no pin in the LEF")
    for name in sorted(signals - ports):
        failures.append(f"pin {name} is not a port of the netlist")

    # EDGES AND LAYERS
    for name in sorted(signals):
        plan = planned(name)
        if plan is None:
            failures.append(f"{name} has no edge in the pin plan")
            continue
        edge, layer = plan
        if not pins[name]["rects"]:
            failures.append(f"{name} has no shape")
        for rect_layer, rect in pins[name]["rects"]:
            if rect_layer != layer:
                failures.append(f"{name} is on {rect_layer}, planned {layer}")
            if not touches(rect, edge, width, height):
                sides = [side for side in ("west", "east", "south", "north") if touches(rect, side, width, height)]
                failures.append(f"{name} is on the {'/'.join(sides) or 'no'} edge, planned {edge}")

    # PHY ORDER ON THE SOUTH EDGE
    centre = {name: sum((rect[0] + rect[2]) / 2 for _, rect in pins[name]["rects"]) / len(pins[name]["rects"])
              for name in signals if pins[name]["rects"]}
    south = sorted((name for name in signals if planned(name) and planned(name)[0] == "south" and name in centre),
                   key=lambda name: centre[name])
    phy = [pin for _, pin in order]
    if sorted(south) != sorted(phy):
        failures.append(f"the south edge holds {len(south)} pins, the PHY order lists {len(phy)}")
    for position, (found, listed) in enumerate(zip(south, phy)):
        if found != listed:
            failures.append(f"position {position} from the west is {found}, the PHY order has {listed}")
            break

    # HAND-OFF TABLE
    rows = [(row["pin"], row["edge"], int(row["order"]), float(row["offset_um"])) for row in table]
    if [row[0] for row in sorted(rows, key=lambda row: row[2])] != phy:
        failures.append(f"{args.pins} does not list the PHY order")
    for pin, edge, position, offset in rows:
        if edge != "south" or pin not in centre or abs(centre[pin] - offset) > 0.0015:
            failures.append(f"{pin} is at {centre.get(pin, 'no place')} in the LEF, the table gives {edge} {offset}")
            break

    # SUPPLY STRAPS
    straps = {}
    for net, use in SUPPLIES.items():
        if net not in pins or pins[net]["use"] != use:
            failures.append(f"no {use} pin {net}")
            continue
        straps[net] = [rect for layer, rect in pins[net]["rects"] if layer == STRAP_LAYER]
        if not straps[net] or len(straps[net]) != len(pins[net]["rects"]):
            failures.append(f"{net} has shapes off {STRAP_LAYER}")
        for rect in straps[net]:
            if not (touches(rect, "west", width, height) and touches(rect, "east", width, height)):
                failures.append(f"{net} strap at y {rect[1]} does not reach both the west and the east edge")

    # OBSTRUCTIONS
    for layer in OBSTRUCTED:
        if not any(rect[0] <= 0 and rect[1] <= 0 and rect[2] >= width and rect[3] >= height
                   for rect in obstructions.get(layer, [])):
            failures.append(f"the obstructions on {layer} do not cover the outline")
    if STRAP_LAYER in obstructions:
        failures.append(f"{STRAP_LAYER} is obstructed over the straps")

    print(f"outline {width} x {height} um, {len(signals)} signal pins, {len(south)} on the south edge")
    print(f"straps on {STRAP_LAYER}: " + ", ".join(f"{net} {len(rects)}" for net, rects in straps.items()))
    if failures:
        for failure in failures[:20]:
            print(f"FAIL  {failure}")
        print(f"VIEWS LEF CHECK FAIL ({len(failures)})")
        sys.exit(1)
    print("VIEWS LEF CHECK PASS")


if __name__ == "__main__":
    main()
