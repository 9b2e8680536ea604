"""Feed points for the sign-off IR analysis, as the [power] sources of signoff/whitefish_rbin.toml.

The chip reaches the block through bumps above its M9 straps. Each rail has a bump every PITCH um
in both directions, on a lattice that starts half a pitch from the die's lower left corner, with
the ground bumps moved half a pitch in x. The lattice runs on past the die's edges, since the
chip's bumps do, and a bump counts wherever its pad reaches over the L.

A bump's pad is a square of PAD um, and the chip's top metal joins it to every M9 strap of its rail
that lies wholly under the pad. Each such strap is fed along the length that the pad covers, by
points one strap width apart, since sign-off makes a square of the strap's width at each point.
"""

import argparse
import re
from collections import defaultdict


def straps(path, layer):
    """{net: [(x, y_low, y_high, width)]} of the vertical stripes on a layer, in um."""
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
            shape = re.search(rf"\b{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\*|\d+)\s+(\*|\d+)\s*\)", line)
            if shape and net:
                width, x1, y1, x2, y2 = shape.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                if x1 == x2:
                    low, high = sorted((int(y1), int(y2)))
                    found[net].append((int(x1) / scale, low / scale, high / scale, int(width) / scale))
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


def bumps(corners, pitch, pad, origin):
    """Lattice sites of one rail whose pad overlaps the die's bounding box."""
    width, height = max(x for x, _ in corners), max(y for _, y in corners)
    x0, y0 = origin[0] % pitch, origin[1] % pitch
    sites = []
    for i in range(-1, int(width // pitch) + 2):
        x = x0 + i * pitch
        if x + pad / 2 <= 0 or x - pad / 2 >= width:
            continue
        for j in range(-1, int(height // pitch) + 2):
            y = y0 + j * pitch
            if y + pad / 2 <= 0 or y - pad / 2 >= height:
                continue
            sites.append((x, y))
    return sites


def feeds(stripes, sites, pad):
    """Points along each strap under each pad, one strap width apart, grouped by bump."""
    groups = []
    for bx, by in sites:
        points = []
        for x, low, high, width in sorted(stripes):
            if x - width / 2 < bx - pad / 2 or x + width / 2 > bx + pad / 2:
                continue
            bottom, top = max(low, by - pad / 2), min(high, by + pad / 2)
            count = int((top - bottom) / width + 1e-6)
            if count < 1:
                continue
            start = bottom + (top - bottom - count * width) / 2 + width / 2
            points += [(x, start + k * width) for k in range(count)]
        if points:
            groups.append(points)
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--origin", type=float, nargs=2, metavar=("X", "Y"),
                        help="a power bump's centre in die coordinates; default half a pitch from the lower left corner")
    args = parser.parse_args()
    origin = args.origin or (args.pitch / 2, args.pitch / 2)
    corners = die(args.def_file)
    found = straps(args.def_file, args.layer)
    for net, shift in (("VDD", 0.0), ("VSS", args.pitch / 2)):
        sites = bumps(corners, args.pitch, args.pad, (origin[0] + shift, origin[1]))
        groups = feeds(found[net], sites, args.pad)
        if not groups:
            raise SystemExit(f"no bump of {net} covers an {args.layer} strap")
        rows = [", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points) for points in groups]
        print(f"sources.{net} = [\n    " + ",\n    ".join(rows) + ",\n]")


if __name__ == "__main__":
    main()
