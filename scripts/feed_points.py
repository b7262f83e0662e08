#!/usr/bin/env python3
"""Prints the [power] sources of the sign-off configuration: both ends of every met5 stripe of each supply."""
import re
import sys

text = open(sys.argv[1]).read()
special = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
inset = 0.6

stripes = {}
net = None
for line in special.split("\n"):
    start = re.match(r"\s*-\s+(\S+)", line)
    if start:
        net = start.group(1)
    shape = re.search(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if shape and net:
        x0, y0, x1, y1 = (int(value) / units for value in shape.groups())
        stripes.setdefault(net, []).append((min(x0, x1), max(x0, x1), y0))

for net in sorted(stripes):
    points = []
    for x0, x1, y in sorted(stripes[net], key=lambda stripe: stripe[2]):
        points.append(f'["met5", {x0 + inset:.2f}, {y:.2f}]')
        points.append(f'["met5", {x1 - inset:.2f}, {y:.2f}]')
    print(f"sources.{net} = [")
    for point in points:
        print(f"  {point},")
    print("]")
