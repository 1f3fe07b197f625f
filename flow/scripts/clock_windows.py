#!/usr/bin/env python3
"""Blockages and rounds for the clock route under windows.

The clock route blocks met1 and met2 with rectangles while it routes the
clock nets above the leaf buffers, so that those nets reach the lower
layers only inside the windows around their own pins (see clock_route.tcl).

cover REGION WINDOWS OUTPUT: the region as four integers, a file of windows
(one rectangle per line, "x0 y0 x1 y1" in database units) and the output
file. Windows may overlap one another and the region's edge. The output
holds rectangles in the same form, which together with the windows cover
the region and do not overlap the windows. A sweep over the windows' y
edges finds the free intervals of each band between two edges, and a band
whose free intervals equal those of the band below extends that band's
rectangles.

pieces WINDOWS OUTPUT: a file of "net x0 y0 x1 y1" or "net x0 y0 x1 y1
group" lines, the pin windows of one round, and the output file of "x0 y0
x1 y1" lines. A window longer than LONGEST (2.80 um) on a side is cut into
equal pieces with a GAP (0.10 um) of blockage between them, and two pieces
of one net that overlap or touch are parted at the middle of their overlap
by the same gap, so that no met1 or met2 wire routed inside the open pieces
can be longer than the pin stub. Pieces of windows in one group (the pins
of one cell) are not parted from each other: a clock gate's or buffer's
input and output pins stand side by side, and parted windows left them no
legal access.

halo SHAPES KEEP INNER OUTER OUTPUT: files of "x0 y0 x1 y1" lines, the
routed clock shapes of one layer and the other nets' pins on it, two
distances in database units and the output file. The output covers the
ring from INNER to OUTER around the clock shapes, less the pins grown by
INNER, as rectangles.

rounds WINDOWS OUTPUT: a file of "net x0 y0 x1 y1" lines, the windows of
each net to route, and the output file of "net round" lines. Two nets whose
windows overlap or touch go to different rounds, so that no net can join
its pins through another net's window in the same round. Nets are taken in
order of falling conflict count and each gets the lowest round free of its
neighbours.
"""

import argparse
import sys


def free_intervals(active, x_min, x_max):
    free = []
    x = x_min
    for a, b in sorted(active):
        if a > x:
            free.append((x, a))
        x = max(x, b)
    if x < x_max:
        free.append((x, x_max))
    return free


def cover(region, windows):
    x_min, y_min, x_max, y_max = region
    clipped = []
    for x0, y0, x1, y1 in windows:
        if x0 >= x1 or y0 >= y1:
            raise ValueError("empty window %d %d %d %d" % (x0, y0, x1, y1))
        x0, y0, x1, y1 = max(x0, x_min), max(y0, y_min), min(x1, x_max), min(y1, y_max)
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    edges = sorted({y_min, y_max} | {w[1] for w in clipped} | {w[3] for w in clipped})
    starts = {}
    ends = {}
    for index, w in enumerate(clipped):
        starts.setdefault(w[1], []).append(index)
        ends.setdefault(w[3], []).append(index)
    active = {}
    growing = {}
    rectangles = []
    for lower, upper in zip(edges, edges[1:]):
        for index in ends.get(lower, []):
            del active[index]
        for index in starts.get(lower, []):
            active[index] = (clipped[index][0], clipped[index][2])
        free = set(free_intervals(active.values(), x_min, x_max))
        for key in [key for key in growing if key not in free]:
            rectangles.append((key[0], growing.pop(key), key[1], lower))
        for key in free:
            growing.setdefault(key, lower)
    for key, lower in growing.items():
        rectangles.append((key[0], lower, key[1], y_max))
    return rectangles


def rounds(windows, bucket=10000):
    """windows: list of (net, x0, y0, x1, y1). Returns {net: round}."""
    grid = {}
    for index, (net, x0, y0, x1, y1) in enumerate(windows):
        for gx in range(x0 // bucket, x1 // bucket + 1):
            for gy in range(y0 // bucket, y1 // bucket + 1):
                grid.setdefault((gx, gy), []).append(index)
    neighbours = {net: set() for net, *_ in windows}
    for members in grid.values():
        for i in members:
            a = windows[i]
            for j in members:
                b = windows[j]
                if a[0] == b[0]:
                    continue
                if a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                    neighbours[a[0]].add(b[0])
    order = sorted(neighbours, key=lambda net: (-len(neighbours[net]), net))
    assigned = {}
    for net in order:
        taken = {assigned[other] for other in neighbours[net] if other in assigned}
        choice = 0
        while choice in taken:
            choice += 1
        assigned[net] = choice
    return assigned


def split(low, high, longest, gap):
    count = max(1, -(-(high - low + gap) // (longest + gap)))
    size = (high - low - (count - 1) * gap) // count
    return [(low + i * (size + gap), high if i == count - 1 else low + i * (size + gap) + size) for i in range(count)]


def pieces(windows, longest=2800, gap=100):
    """windows: list of (net, x0, y0, x1, y1) or (net, x0, y0, x1, y1, group).
    Returns a list of (net, x0, y0, x1, y1)."""
    cut = []
    for origin, window in enumerate(windows):
        net, x0, y0, x1, y1 = window[:5]
        group = window[5] if len(window) > 5 else None
        for a, b in split(x0, x1, longest, gap):
            for c, d in split(y0, y1, longest, gap):
                cut.append([net, a, c, b, d, origin, group])
    # Part pieces of one net from different windows that overlap or touch.
    by_net = {}
    for piece in cut:
        by_net.setdefault(piece[0], []).append(piece)
    for members in by_net.values():
        for _ in range(4):
            changed = False
            for i, a in enumerate(members):
                for b in members[i + 1:]:
                    if a[5] == b[5] or (a[6] is not None and a[6] == b[6]):
                        continue
                    if a[1] >= a[3] or b[1] >= b[3] or a[2] >= a[4] or b[2] >= b[4]:
                        continue
                    depth_x = min(a[3], b[3]) - max(a[1], b[1])
                    depth_y = min(a[4], b[4]) - max(a[2], b[2])
                    if depth_x <= -gap or depth_y <= -gap:
                        continue
                    first, second = (a, b)
                    if depth_x + gap <= depth_y + gap and depth_x < depth_y:
                        if (first[1] + first[3]) > (second[1] + second[3]):
                            first, second = second, first
                        middle = (max(first[1], second[1]) + min(first[3], second[3])) // 2
                        first[3] = min(first[3], middle - gap // 2)
                        second[1] = max(second[1], middle + gap - gap // 2)
                    else:
                        if (first[2] + first[4]) > (second[2] + second[4]):
                            first, second = second, first
                        middle = (max(first[2], second[2]) + min(first[4], second[4])) // 2
                        first[4] = min(first[4], middle - gap // 2)
                        second[2] = max(second[2], middle + gap - gap // 2)
                    changed = True
            if not changed:
                break
    return [tuple(piece[:5]) for piece in cut if piece[1] < piece[3] and piece[2] < piece[4]]


def halo(shapes, keep, inner, outer):
    import klayout.db as db

    def region(boxes):
        result = db.Region()
        for box in boxes:
            result.insert(db.Box(*box))
        result.merge()
        return result

    clock = region(shapes)
    ring = clock.sized(outer) - clock.sized(inner) - region(keep).sized(inner)
    rectangles = []
    for polygon in ring.decompose_trapezoids_to_region(0).each():
        box = polygon.bbox()
        if not polygon.is_box():
            raise ValueError("halo piece is not a rectangle: %s" % polygon)
        rectangles.append((box.left, box.bottom, box.right, box.top))
    return rectangles


def read_rectangles(path, fields_per_line):
    allowed = fields_per_line if isinstance(fields_per_line, tuple) else (fields_per_line,)
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) not in allowed:
                sys.exit("%s:%d: not a rectangle: %r" % (path, number, line))
            try:
                rows.append(tuple(int(field) for field in fields))
            except ValueError:
                sys.exit("%s:%d: not a rectangle: %r" % (path, number, line))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    cover_parser = commands.add_parser("cover")
    cover_parser.add_argument("region", nargs=4, type=int)
    cover_parser.add_argument("windows")
    cover_parser.add_argument("output")
    pieces_parser = commands.add_parser("pieces")
    pieces_parser.add_argument("windows")
    pieces_parser.add_argument("output")
    halo_parser = commands.add_parser("halo")
    halo_parser.add_argument("shapes")
    halo_parser.add_argument("keep")
    halo_parser.add_argument("inner", type=int)
    halo_parser.add_argument("outer", type=int)
    halo_parser.add_argument("output")
    rounds_parser = commands.add_parser("rounds")
    rounds_parser.add_argument("windows")
    rounds_parser.add_argument("output")
    args = parser.parse_args()
    if args.command == "cover":
        windows = read_rectangles(args.windows, 4)
        rectangles = cover(args.region, windows)
        with open(args.output, "w") as handle:
            for rectangle in rectangles:
                handle.write("%d %d %d %d\n" % rectangle)
        print("%d windows, %d blocking rectangles" % (len(windows), len(rectangles)))
    elif args.command == "pieces":
        cut = pieces(read_rectangles(args.windows, (5, 6)))
        with open(args.output, "w") as handle:
            for piece in cut:
                handle.write("%d %d %d %d\n" % piece[1:])
        print("%d pieces" % len(cut))
    elif args.command == "halo":
        rectangles = halo(read_rectangles(args.shapes, 4), read_rectangles(args.keep, 4), args.inner, args.outer)
        with open(args.output, "w") as handle:
            for rectangle in rectangles:
                handle.write("%d %d %d %d\n" % rectangle)
        print("%d halo rectangles" % len(rectangles))
    else:
        assigned = rounds(read_rectangles(args.windows, 5))
        with open(args.output, "w") as handle:
            for net in sorted(assigned):
                handle.write("%d %d\n" % (net, assigned[net]))
        print("%d nets in %d rounds" % (len(assigned), max(assigned.values(), default=-1) + 1))


if __name__ == "__main__":
    main()
