#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: power_sources.py DEF")
text = open(sys.argv[1]).read()
units = int(re.search(r"\nUNITS DISTANCE MICRONS (\d+) ;", text).group(1))
die = [int(value) for value in re.search(r"\nDIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text).groups()]
section = re.search(r"\nSPECIALNETS \d+ ;(.*?)\nEND SPECIALNETS", text, re.S)
if not section:
    sys.exit("power_sources: FAIL, no SPECIALNETS in " + sys.argv[1])

# both ends of every met5 strap that spans the die, half a strap width inside its edge
lines = []
for net in re.split(r"\n\s*- ", section.group(1))[1:]:
    name = net.split()[0]
    extents = {}
    for width, left, y, right in re.findall(r"met5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) \S+ \)", net):
        right = left if right == "*" else right
        low, high = sorted((int(left), int(right)))
        span = extents.setdefault(int(y), [low, high, int(width)])
        span[0] = min(span[0], low)
        span[1] = max(span[1], high)
    points = []
    for y, (low, high, width) in sorted(extents.items()):
        if low > die[0] or high < die[2]:
            continue
        inset = width / 2
        for x in (low + inset, high - inset):
            points.append(f'["met5", {x / units:.2f}, {y / units:.2f}]')
    if not points:
        sys.exit(f"power_sources: FAIL, no met5 strap of {name} spans the die")
    lines.append(f"sources.{name} = [{', '.join(points)}]")
    print(f"power_sources: {name}, {len(points) // 2} straps", file=sys.stderr)
print("\n".join(lines))
