#!/usr/bin/env python3
import argparse
import csv
import sys


def edge_of(box, die):
    x0, y0, x1, y1 = box
    sides = {"west": x0 <= die[0], "south": y0 <= die[1], "east": x1 >= die[2], "north": y1 >= die[3]}
    touching = [side for side, touches in sides.items() if touches]
    return touching[0] if len(touching) == 1 else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True)
    parser.add_argument("--ports", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die = None
    boxes = {}
    for line in open(args.ports):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:]]
        elif fields[0] == "port":
            boxes[fields[1]] = [float(value) for value in fields[4:]]

    order = []
    for row in csv.reader(line for line in open(args.order) if not line.startswith("#")):
        if row[0] != "position":
            order.append((int(row[0]), row[1]))
    order.sort()

    failures = []
    rows = []
    for position, pin in order:
        if pin not in boxes:
            failures.append(f"{pin} is not a port of the database")
            continue
        edge = edge_of(boxes[pin], die)
        if edge != "south":
            failures.append(f"{pin} is on the {edge} edge, not the south edge")
        offset = (boxes[pin][0] + boxes[pin][2]) / 2 - die[0]
        if rows and offset <= rows[-1][3]:
            failures.append(f"{pin} at {offset:.3f} um is not east of {rows[-1][0]}")
        rows.append((pin, edge, position, offset))
    listed = {pin for _, pin in order}
    for pin in sorted(boxes):
        if pin.startswith("dfi_") and pin not in listed:
            failures.append(f"{pin} is not in {args.order}")

    if failures:
        for failure in failures[:20]:
            print(f"view_pin_order: {failure}")
        sys.exit(1)
    with open(args.output, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["pin", "edge", "order", "offset_um"])
        for pin, edge, position, offset in rows:
            writer.writerow([pin, edge, position, f"{offset:.3f}"])
    print(f"view_pin_order: {len(rows)} pins from {rows[0][3]:.3f} to {rows[-1][3]:.3f} um")


if __name__ == "__main__":
    main()
