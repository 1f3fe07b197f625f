#!/usr/bin/env python3
# The first two pins of the PHY order trade places, and wd_valid moves from
# the north edge to the south edge, so the LEF check must fail on the order
# and on the edge.
import re
import sys

source, order, target = sys.argv[1:4]
first, second = [line.split(",")[1] for line in open(order)
                 if re.match(r"^[01],", line)]

text = open(source).read()
shapes = {}
for pin in (first, second, "wd_valid"):
    match = re.search(r"(  PIN %s\n.*?RECT  )([^;]*)(;)" % re.escape(pin), text, re.S)
    shapes[pin] = match
x0, y0, x1, y1 = shapes["wd_valid"].group(2).split()
moved = f"{x0} 0 {x1} {float(y1) - float(y0):g} "

edits = {first: shapes[second].group(2), second: shapes[first].group(2), "wd_valid": moved}
for pin in sorted(edits, key=lambda pin: shapes[pin].start(), reverse=True):
    match = shapes[pin]
    text = text[:match.start(2)] + edits[pin] + text[match.end(2):]
open(target, "w").write(text)
