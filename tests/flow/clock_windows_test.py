#!/usr/bin/env python3
"""Tests of flow/scripts/clock_windows.py on random windows.

cover: the rectangles and the windows together cover the region on a unit
grid, and no rectangle overlaps a window or another rectangle.
pieces: no piece is longer than the limit on either side, every piece lies
inside its window, and pieces of one net from different windows keep the
gap between them.
groups: windows of one group (one cell's pins) that overlap keep their
pieces whole, and pieces of different groups keep the gap between them.
rounds: no two nets of one round have windows that overlap or touch.
halo: the ring lies between the two distances from the shapes and outside
the kept pins grown by the inner distance, and covers the ring's area.

With --fault, each function is handed a bad result on purpose (a rectangle
dropped, a piece grown, a piece of a group cut short, two neighbours put in
one round, a ring piece moved inwards) and the test must fail.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow", "scripts"))
import clock_windows  # noqa: E402


def check_cover(fault):
    random.seed(1)
    for trial in range(150):
        region = (0, 0, 60, 50)
        windows = []
        for _ in range(random.randint(1, 12)):
            x0, y0 = random.randint(-5, 58), random.randint(-5, 48)
            windows.append((x0, y0, x0 + random.randint(1, 15), y0 + random.randint(1, 15)))
        rectangles = clock_windows.cover(region, windows)
        if fault and rectangles:
            rectangles = rectangles[1:]
        for x in range(region[0], region[2]):
            for y in range(region[1], region[3]):
                inside = any(w[0] <= x < w[2] and w[1] <= y < w[3] for w in windows)
                count = sum(r[0] <= x < r[2] and r[1] <= y < r[3] for r in rectangles)
                if (inside and count) or (not inside and count != 1):
                    return "cover: trial %d, point %d %d: window %s, %d rectangles" % (trial, x, y, inside, count)
    return None


def check_pieces(fault):
    random.seed(2)
    longest, gap = 2800, 100
    for trial in range(300):
        windows = []
        for net in range(3):
            for _ in range(random.randint(1, 3)):
                x0, y0 = random.randint(0, 8000), random.randint(0, 8000)
                windows.append((net, x0, y0, x0 + random.randint(500, 9000), y0 + random.randint(500, 5000)))
        result = clock_windows.pieces(windows, longest, gap)
        if fault:
            net, x0, y0, x1, y1 = result[0]
            result[0] = (net, x0, y0, x0 + longest + 1, y1)
        for net, x0, y0, x1, y1 in result:
            if x1 - x0 > longest or y1 - y0 > longest:
                return "pieces: trial %d, piece %s longer than %d" % (trial, (x0, y0, x1, y1), longest)
            if not any(w[0] == net and w[1] <= x0 and x1 <= w[3] and w[2] <= y0 and y1 <= w[4] for w in windows):
                return "pieces: trial %d, piece %s outside its windows" % (trial, (x0, y0, x1, y1))
        owner = {}
        for piece in result:
            owner.setdefault(piece, [w for w in windows if w[0] == piece[0] and w[1] <= piece[1] and piece[3] <= w[3]
                                     and w[2] <= piece[2] and piece[4] <= w[4]])
        for i, a in enumerate(result):
            for b in result[i + 1:]:
                if a[0] != b[0] or set(owner[a]) & set(owner[b]):
                    continue
                apart = max(b[1] - a[3], a[1] - b[3], b[2] - a[4], a[2] - b[4])
                if apart < gap:
                    return "pieces: trial %d, pieces %s and %s of one net %d apart" % (trial, a, b, apart)
    return None


def check_groups(fault):
    random.seed(5)
    longest, gap = 2800, 100
    for trial in range(300):
        windows = []
        for group in range(3):
            for _ in range(random.randint(1, 3)):
                x0, y0 = random.randint(0, 3000), random.randint(0, 3000)
                windows.append((0, x0, y0, x0 + random.randint(500, 4000), y0 + random.randint(500, 4000), group))
        # Alone, each group keeps the plain cut of its windows.
        for group in range(3):
            members = [w for w in windows if w[5] == group]
            result = sorted(clock_windows.pieces(members, longest, gap))
            if fault and group == 0:
                net, x0, y0, x1, y1 = result[0]
                result[0] = (net, x0, y0, x1 - gap, y1)
            expected = sorted((0, a, c, b, d) for w in members
                              for a, b in clock_windows.split(w[1], w[3], longest, gap)
                              for c, d in clock_windows.split(w[2], w[4], longest, gap))
            if result != expected:
                return "groups: trial %d, group %d cut other than its windows" % (trial, group)
        # Together, pieces of different groups keep the gap.
        result = clock_windows.pieces(windows, longest, gap)
        groups = {}
        for piece in result:
            groups[piece] = {w[5] for w in windows if w[1] <= piece[1] and piece[3] <= w[3]
                             and w[2] <= piece[2] and piece[4] <= w[4]}
        for i, a in enumerate(result):
            for b in result[i + 1:]:
                if groups[a] & groups[b]:
                    continue
                apart = max(b[1] - a[3], a[1] - b[3], b[2] - a[4], a[2] - b[4])
                if apart < gap:
                    return "groups: trial %d, pieces %s and %s of two groups %d apart" % (trial, a, b, apart)
    return None


def check_rounds(fault):
    random.seed(3)
    for trial in range(100):
        windows = []
        for net in range(40):
            for _ in range(random.randint(1, 3)):
                x0, y0 = random.randint(0, 50000), random.randint(0, 20000)
                windows.append((net, x0, y0, x0 + random.randint(1000, 4000), y0 + random.randint(1000, 4000)))
        assigned = clock_windows.rounds(windows)
        if len(assigned) != 40:
            return "rounds: trial %d, %d of 40 nets assigned" % (trial, len(assigned))
        if fault:
            for a in windows:
                for b in windows:
                    if a[0] != b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                        assigned[b[0]] = assigned[a[0]]
                        break
                else:
                    continue
                break
        for a in windows:
            for b in windows:
                if a[0] != b[0] and assigned[a[0]] == assigned[b[0]] and \
                        a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]:
                    return "rounds: trial %d, nets %d and %d share round %d" % (trial, a[0], b[0], assigned[a[0]])
    return None


def check_halo(fault):
    import klayout.db as db
    random.seed(4)
    inner, outer = 300, 350
    for trial in range(50):
        shapes = []
        for _ in range(random.randint(1, 8)):
            x0, y0 = random.randint(0, 20000), random.randint(0, 20000)
            if random.random() < 0.5:
                shapes.append((x0, y0, x0 + random.randint(600, 8000), y0 + 600))
            else:
                shapes.append((x0, y0, x0 + 600, y0 + random.randint(600, 8000)))
        keep = []
        for _ in range(random.randint(0, 4)):
            x0, y0 = random.randint(0, 20000), random.randint(0, 20000)
            keep.append((x0, y0, x0 + 500, y0 + 1000))
        result = clock_windows.halo(shapes, keep, inner, outer)
        if fault and result:
            x0, y0, x1, y1 = result[0]
            result[0] = (x0 - inner, y0 - inner, x1 + inner, y1 + inner)
        ring = db.Region()
        for box in result:
            ring.insert(db.Box(*box))
        clock = db.Region()
        for box in shapes:
            clock.insert(db.Box(*box))
        kept = db.Region()
        for box in keep:
            kept.insert(db.Box(*box))
        expected = clock.sized(outer) - clock.sized(inner) - kept.sized(inner)
        if not (ring & clock.sized(inner)).is_empty():
            return "halo: trial %d, a ring piece inside the inner distance" % trial
        if not (ring & kept.sized(inner)).is_empty():
            return "halo: trial %d, a ring piece over a kept pin" % trial
        if not (ring - clock.sized(outer)).is_empty():
            return "halo: trial %d, a ring piece beyond the outer distance" % trial
        if not (expected - ring).is_empty():
            return "halo: trial %d, the ring is not covered" % trial
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fault", action="store_true", help="hand each function a bad result; the test must fail")
    args = parser.parse_args()
    failures = 0
    checks = (check_cover, check_pieces, check_groups, check_rounds, check_halo)
    for check in checks:
        message = check(args.fault)
        if message:
            print("FAIL " + message)
            failures += 1
        else:
            print("pass " + check.__name__[len("check_"):])
    print("CLOCK WINDOWS TEST %s (%d of %d failed)" % ("FAIL" if failures else "PASS", failures, len(checks)))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
