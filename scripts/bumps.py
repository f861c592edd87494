"""Supply bumps of the top as feed points on its M9 straps, for the sign-off's IR analysis."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pitch", type=float, default=32.4, help="bump pitch of one rail, um")
parser.add_argument("--pad", type=float, default=12.0, help="pad size, um")
parser.add_argument("--points", type=int, default=5, help="feed points along each pad")
args = parser.parse_args()

with open(args.def_file) as stream:
    text = stream.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
corners = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]


def inside(x, y):
    """Point in the die's outline, by ray crossing."""
    crossings = 0
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


# M9 straps of each supply net: x and the y extent
straps = {"VDD": [], "VSS": []}
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M).group(0)
for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for x0, y0, x1, y1 in re.findall(
            r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)", block):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 == x1:
            straps[net].append((int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))

half = args.pad / 2
step = args.pad / (args.points - 1)
everything = straps["VDD"] + straps["VSS"]
left = min(x for x, _, _ in everything)
bottom_edge = min(low for _, low, _ in everything) + half
right = max(x for x, _, _ in everything) + half
top_edge = max(high for _, _, high in everything)
# Each rail's bumps stand on a square grid, the other rail's shifted by half a pitch both ways.
for index, net in enumerate(["VDD", "VSS"]):
    shift = index * args.pitch / 2
    bumps = []
    column = left + shift
    while column < right:
        # The bump is centred on the strap of its net nearest to its column, and feeds every
        # strap of its net under the pad.
        x = min(straps[net], key=lambda strap: abs(strap[0] - column))[0]
        y = bottom_edge + shift
        while y < top_edge:
            pad = [(x + dx, y + dy) for dx in (-half, half) for dy in (-half, half)]
            under = [(sx, low, high) for sx, low, high in straps[net]
                     if abs(sx - x) < half and low - 1e-6 <= y - half and y + half <= high + 1e-6]
            if all(inside(px, py) for px, py in pad) and any(sx == x for sx, _, _ in under):
                bumps.append([(sx, y - half + k * step) for sx, _, _ in under for k in range(args.points)])
            y += args.pitch
        column += args.pitch
    print(f"# {net}: {len(bumps)} bumps of {args.pad:g} um at a pitch of {args.pitch:g} um, one a line")
    print(f"sources.{net} = [")
    for points in bumps:
        print("  " + ", ".join(f'["M9", {x:.3f}, {y:.3f}]' for x, y in points) + ",")
    print("]")
