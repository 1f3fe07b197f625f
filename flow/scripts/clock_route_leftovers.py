#!/usr/bin/env python3
"""Markers of a routed database's reports, as one line each for clock_route_leftovers.tcl."""

import argparse
import json
import re
import sys


def unescape(name):
    return name.replace("\\", "")


# Router check reports (detailed_route -output_drc, drt::check_drc)
def router_markers(path):
    markers = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        kind = re.match(r"violation type: (.+)$", line)
        sources = re.match(r"\s*srcs:(.*)$", lines[index + 1]) if index + 1 < len(lines) else None
        box = None
        if index + 2 < len(lines):
            box = re.match(r"\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$", lines[index + 2])
        if not (kind and sources and box):
            sys.exit("%s:%d: not a router marker: %r" % (path, index + 1, line))
        items = sources.group(1).split()
        nets = [unescape(item[4:]) for item in items if item.startswith("net:")]
        blockages = sum(1 for item in items if item.startswith("obstruction"))
        others = [item for item in items if not item.startswith(("net:", "obstruction"))]
        markers.append({
            "source": path, "kind": kind.group(1), "layer": box.group(5),
            "box": [float(box.group(n)) for n in range(1, 5)], "nets": nets,
            "note": "blockage" if blockages else ("other:" + ",".join(others) if others else ""),
        })
        index += 3
    return markers


# Sign-off's routing markers: "Kind/layer: NET [and NET] at X Y um"
def routing_markers(path):
    markers = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            found = re.match(r"(.+)/(\S+): (\S+)(?: and (\S+))? at ([-\d.]+) ([-\d.]+) um$", line.rstrip("\n"))
            if not found:
                sys.exit("%s:%d: not a routing marker: %r" % (path, number, line))
            x, y = float(found.group(5)), float(found.group(6))
            nets = [unescape(found.group(3))] + ([unescape(found.group(4))] if found.group(4) else [])
            markers.append({"source": path, "kind": found.group(1), "layer": found.group(2),
                            "box": [x, y, x, y], "nets": nets, "note": ""})
    return markers


# Sign-off's LVS shorts, from the summary: it names the first few shorts and
# a probe pin of each net, not the place of the short.
def lvs_shorts(path):
    with open(path) as handle:
        report = json.load(handle)
    items = [item for item in report["checks"]["lvs"].get("items", []) if item["name"] == "shorts"]
    if len(items) != 1:
        sys.exit("%s: no single LVS shorts item" % path)
    text = items[0]["text"]
    head = re.match(r"(\d+) shorts?(?:: (.*))?$", text)
    if not head:
        sys.exit("%s: LVS shorts text not understood: %r" % (path, text))
    total = int(head.group(1))
    body = head.group(2) or ""
    more = re.search(r" and (\d+) more$", body)
    hidden = int(more.group(1)) if more else 0
    if more:
        body = body[:more.start()]
    pin = r"(\S+) \[(\S+) \(([-\d.]+), ([-\d.]+)\)\]"
    markers = []
    pairs = list(re.finditer(pin + " with " + pin, body))
    if ", ".join(found.group(0) for found in pairs) != body:
        sys.exit("%s: LVS shorts not understood: %r" % (path, body))
    for found in pairs:
        markers.append({"source": path, "kind": "LVS short", "layer": "-", "box": None,
                        "nets": [found.group(1), found.group(5)],
                        "note": "%s %s %s | %s %s %s" % found.group(2, 3, 4, 6, 7, 8)})
    if len(markers) + hidden != total:
        sys.exit("%s: %d LVS shorts named and %d more, against %d" % (path, len(markers), hidden, total))
    return markers, hidden


# check_antennas reports
def antenna_misses(path):
    misses = []
    net = pin = master = layer = None
    ratio = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            found = re.match(r"Net: (\S+)", line)
            if found:
                net, pin, layer = unescape(found.group(1)), None, None
                continue
            found = re.match(r"\s+Pin:\s+(\S+)(?: \((\S+)\))?", line)
            if found:
                pin, master, layer = unescape(found.group(1)), found.group(2) or "", None
                continue
            found = re.match(r"\s+Layer: (\S+)", line)
            if found:
                layer = found.group(1)
                continue
            found = re.match(r"\s+(?:Partial|Cumulative)[a-z ]* ratio:\s+([\d.]+)", line)
            if found:
                ratio = found.group(1)
                continue
            if "VIOLATED" in line:
                required = re.match(r"\s+Required ratio:\s+([\d.]+) \(([^)]*)\)", line)
                if not (net and pin and layer and ratio and required):
                    sys.exit("%s:%d: violation without its net, pin or layer: %r" % (path, number, line))
                misses.append({"net": net, "pin": pin, "master": master, "layer": layer,
                               "ratio": ratio, "required": required.group(1), "rule": required.group(2)})
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--router", nargs="*", default=[])
    parser.add_argument("--routing")
    parser.add_argument("--signoff-json")
    parser.add_argument("--antenna")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    markers = []
    for path in args.router:
        markers.extend(router_markers(path))
    # A same-session check repeats the route's markers against the windows'
    # blockages without naming the blockage, so those are matched by place.
    blocked = {(m["kind"], m["layer"], tuple(m["box"])) for m in markers if m["note"] == "blockage"}
    seen = set()
    unique = []
    for marker in markers:
        key = (marker["kind"], marker["layer"], tuple(marker["box"]))
        if marker["note"] != "blockage" and key in blocked:
            marker["note"] = "blockage"
        if (key, tuple(sorted(marker["nets"]))) in seen:
            continue
        seen.add((key, tuple(sorted(marker["nets"]))))
        unique.append(marker)
    if args.routing:
        unique.extend(routing_markers(args.routing))
    hidden = 0
    if args.signoff_json:
        shorts, hidden = lvs_shorts(args.signoff_json)
        # Placed at sign-off's routing short between the same two nets.
        for short in shorts:
            for marker in unique:
                if marker["kind"] == "Short" and sorted(marker["nets"]) == sorted(short["nets"]):
                    short["box"] = marker["box"]
                    short["layer"] = marker["layer"]
                    break
        unique.extend(shorts)
    misses = antenna_misses(args.antenna) if args.antenna else []

    with open(args.output, "w") as handle:
        for marker in unique:
            box = marker["box"] or [0, 0, 0, 0]
            handle.write("marker\t%s\t%s\t%s\t%s\t%s\t%s\n" % (
                marker["source"], marker["kind"], marker["layer"], " ".join("%.4f" % v for v in box),
                " ".join(marker["nets"]), marker["note"] or ("unplaced" if marker["box"] is None else "-")))
        for miss in misses:
            handle.write("antenna\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (
                miss["net"], miss["pin"], miss["master"], miss["layer"], miss["ratio"], miss["required"], miss["rule"]))
        if hidden:
            handle.write("unnamed\tLVS short\t%d\n" % hidden)
    print("%d markers (%d against blockages), %d antenna violations, %d LVS shorts not named" % (
        len(unique), sum(1 for m in unique if m["note"] == "blockage"), len(misses), hidden))


if __name__ == "__main__":
    main()
