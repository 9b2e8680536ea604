#!/usr/bin/env python3
"""Hand-off LEF of the L-shaped block, from the router's abstract and the routed DEF."""

import argparse
import re
import sys

SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}


def read_def(path):
    """Database units, die polygon and the USE of each supply pin."""
    dbu = None
    die = None
    uses = {}
    section = False
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "UNITS":
                    dbu = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    die = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "PINS":
                    section = True
                continue
            if words[:2] == ["END", "PINS"]:
                break
            text.append(line.strip())
            if line.rstrip().endswith(";"):
                statement = " ".join(text)
                text = []
                match = re.match(r"- (\S+) .*\+ USE (POWER|GROUND)\b", statement)
                if match:
                    uses[match.group(1)] = match.group(2)
    if dbu is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    if len(die) == 2:
        (x0, y0), (x1, y1) = die
        die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return dbu, die, uses


def rectangles(polygon):
    """A rectilinear polygon as horizontal slabs, slabs with equal spans merged."""
    points = polygon + polygon[:1]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in zip(points, points[1:]) if a[0] == b[0]]
    if any(a[0] != b[0] and a[1] != b[1] for a, b in zip(points, points[1:])):
        raise SystemExit("the die polygon has an edge that is not horizontal or vertical")
    levels = sorted({y for _, y in polygon})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, bottom, top in verticals if bottom < middle < top)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        if slabs and slabs[-1][1] == low and slabs[-1][2] == spans:
            slabs[-1][1] = high
        else:
            slabs.append([low, high, spans])
    return [(x0, low, x1, high) for low, high, spans in slabs for x0, x1 in spans]


def covered_area(box, rects):
    return sum(max(0, min(box[2], r[2]) - max(box[0], r[0])) * max(0, min(box[3], r[3]) - max(box[1], r[1]))
               for r in rects)


def microns(value, dbu):
    return f"{value / dbu:.6f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("abstract", help="LEF from the router's abstract writer")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same level")
    parser.add_argument("-o", "--output", required=True)
    options = parser.parse_args()

    dbu, die, uses = read_def(options.def_file)
    if min(x for x, _ in die) != 0 or min(y for _, y in die) != 0:
        raise SystemExit(f"{options.def_file}: the die does not start at the origin, so LEF and DEF frames differ")
    outline = rectangles(die)
    lines = open(options.abstract).read().splitlines()

    # layers that the abstract obstructs, in its own order
    layers = []
    in_obs = False
    for line in lines:
        words = line.split()
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["END"]:
            in_obs = False
        elif in_obs and words[:1] == ["LAYER"] and words[1] not in layers:
            layers.append(words[1])
    if not layers:
        raise SystemExit(f"{options.abstract}: no obstruction to reshape")

    obstruction = ["  OBS"]
    for layer in layers + ["OVERLAP"]:
        obstruction.append(f"    LAYER {layer} ;")
        for rect in outline:
            obstruction.append("     RECT  " + " ".join(microns(v, dbu) for v in rect) + " ;")
    obstruction.append("  END")

    output = []
    pin = None
    use_seen = False
    found = set()
    faults = []
    in_obs = False
    for line in lines:
        words = line.split()
        if in_obs:
            if words[:1] == ["END"]:
                in_obs = False
            continue
        if words[:1] == ["OBS"]:
            in_obs = True
            output.extend(obstruction)
            obstruction = []
            continue

        # pins as written, with the supply's USE set from the DEF
        if words[:1] == ["PIN"] and pin is None:
            pin = words[1]
            use_seen = False
            found.add(pin)
        elif pin and words[:2] == ["END", pin]:
            pin = None
        elif pin in uses and words[:1] == ["PORT"] and not use_seen:
            output.append(f"    USE {uses[pin]} ;")
            use_seen = True
        elif pin in uses and words[:1] == ["USE"]:
            use_seen = True
            if words[1] != uses[pin]:
                print(f"pin {pin}: USE {words[1]} in the abstract, {uses[pin]} in the DEF; written as {uses[pin]}")
                line = f"    USE {uses[pin]} ;"
        elif pin and words[:1] == ["RECT"]:
            numbers = [v for v in words[3 if words[1] == "MASK" else 1:] if v != ";"]
            box = tuple(round(float(v) * dbu) for v in numbers[:4])
            area = (box[2] - box[0]) * (box[3] - box[1])
            if covered_area(box, outline) < area:
                faults.append(f"pin {pin}: shape {' '.join(numbers[:4])} reaches outside the L")
        output.append(line)

    for name, use in SUPPLY_USE.items():
        if uses.get(name) != use:
            faults.append(f"DEF pin {name} is not USE {use}")
        if name not in found:
            faults.append(f"the abstract has no pin {name}")
    with open(options.output, "w") as handle:
        handle.write("\n".join(output) + "\n")

    # faults are reported and left in the LEF for the check to fail on
    for fault in faults:
        print(fault, file=sys.stderr)
    print(f"{options.output}: {len(layers)} layers and OVERLAP obstructed as {len(outline)} rectangles of the L, "
          f"{len(found)} pins, {len(faults)} faults")


if __name__ == "__main__":
    main()
