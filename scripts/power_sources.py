"""Feed points for the sign-off IR analysis, as the [power] sources of signoff/whitefish_rbin.toml.

The chip reaches the block through bumps above its M9 straps. Each rail is taken to have a bump
every PITCH um in both directions over the die, starting half a pitch from its lower left corner,
with the ground bumps moved half a pitch in x. A bump feeds the nearest M9 strap of its rail that
passes its height, at that height, since the chip's top metal joins the two.
"""

import argparse
import re
from collections import defaultdict


def straps(path, layer):
    """{net: [(x, y_low, y_high)]} of the vertical stripes on a layer, in um."""
    found, net, scale = defaultdict(list), None, 1000.0
    in_section = False
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("SPECIALNETS"):
                in_section = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not in_section:
                continue
            head = re.match(r"\s*-\s+(\S+)", line)
            if head:
                net = head[1]
            shape = re.search(rf"\b{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\*|\d+)\s+(\*|\d+)\s*\)", line)
            if shape and net:
                x1, y1, x2, y2 = shape.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 == x2:
                    low, high = sorted((int(y1), int(y2)))
                    found[net].append((int(x1) / scale, low / scale, high / scale))
    return found


def die(path):
    """The die's outline as a list of corners in um; two corners stand for a rectangle."""
    scale = 1000.0
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            if line.startswith("DIEAREA"):
                corners = [(int(x) / scale, int(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(corners) == 2:
                    (x1, y1), (x2, y2) = corners
                    corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                return corners
    raise SystemExit("no DIEAREA")


def inside(corners, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def feeds(stripes, corners, pitch, shift):
    points = []
    width, height = max(x for x, _ in corners), max(y for _, y in corners)
    x = pitch / 2 + shift
    while x < width:
        y = pitch / 2
        while y < height:
            if not inside(corners, x, y):
                y += pitch
                continue
            under = [(abs(sx - x), sx) for sx, low, high in stripes if low <= y <= high]
            if under and min(under)[0] <= pitch / 2:
                points.append((min(under)[1], y))
            y += pitch
        x += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    args = parser.parse_args()
    corners = die(args.def_file)
    found = straps(args.def_file, args.layer)
    for net, shift in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        points = feeds(found[net], corners, args.pitch, shift)
        if not points:
            raise SystemExit(f"no bump of {net} lies over an {args.layer} strap")
        rows = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        print(f"sources.{net} = [{rows}]")


if __name__ == "__main__":
    main()
