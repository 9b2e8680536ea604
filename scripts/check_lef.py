#!/usr/bin/env python3
"""Hold the hand-off LEF of the L-shaped block to its routed DEF."""

import argparse
import csv
import re
import sys

SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYERS = {"M8", "M9"}

PIN_SHAPE = re.compile(r"\+ LAYER (\S+)(?: \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")

# DEF orientations as maps of a point relative to the placement
ORIENT = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def statements(handle):
    text = []
    for line in handle:
        if line.startswith("END "):
            yield line.strip()
            continue
        if line.strip():
            text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"dbu": None, "die": None, "pins": {}, "layers": set()}
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] == "PINS":
                    for text in statements(handle):
                        if text.startswith("END PINS"):
                            break
                        read_pin(design, text)
                elif words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
            elif "ROUTED" in line or "NEW" in line:
                design["layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", line))
    if design["dbu"] is None or design["die"] is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")
    if len(design["die"]) == 2:
        (x0, y0), (x1, y1) = design["die"]
        design["die"] = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return design


def read_pin(design, text):
    name = text.split()[1].replace("\\", "")
    use = re.search(r"\+ USE (\w+)", text)
    ports = text.split("+ PORT")
    shapes = set()
    for port in ports[1:] if len(ports) > 1 else ports:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        for layer, *corners in PIN_SHAPE.findall(port):
            if place is None:
                shapes.add((layer, None))
                continue
            x, y = int(place.group(1)), int(place.group(2))
            turn = ORIENT[place.group(3)]
            a = turn(int(corners[0]), int(corners[1]))
            b = turn(int(corners[2]), int(corners[3]))
            shapes.add((layer, (x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1]))))
    design["pins"][name] = {"use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_lef(path, macro_name, dbu):
    macro = {"size": None, "pins": {}, "obstructions": {}, "unread": []}
    tokens = re.sub(r"#.*", "", open(path).read()).split()
    current = False
    pin_name = None
    pin = None
    layer = None
    in_obs = False
    index = 0

    def statement_end(start):
        return tokens.index(";", start) + 1 if ";" in tokens[start:] else len(tokens)

    while index < len(tokens):
        key = tokens[index]
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if key == "MACRO":
            current = following == macro_name
            index += 2
        elif not current:
            index += 1
        elif key == "END":
            if following == macro_name:
                current = False
                index += 2
            elif pin is not None and following == pin_name:
                pin = pin_name = None
                index += 2
            else:
                in_obs = False
                layer = None
                index += 1
        elif key == "PIN":
            pin_name = following
            pin = macro["pins"][following] = {"use": "SIGNAL", "shapes": set()}
            index += 2
        elif key in ("OBS", "PORT"):
            in_obs = in_obs or key == "OBS"
            index += 1
        else:
            end = statement_end(index)
            words = tokens[index:end - 1]
            if key == "SIZE":
                macro["size"] = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and layer:
                numbers = words[3:] if words[1] == "MASK" else words[1:]
                x0, y0, x1, y1 = (round(float(v) * dbu) for v in numbers[:4])
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                if in_obs:
                    macro["obstructions"].setdefault(layer, []).append(rect)
                elif pin is not None:
                    pin["shapes"].add((layer, rect))
            elif key in ("POLYGON", "PATH", "VIA", "ITERATE") and (in_obs or pin is not None):
                macro["unread"].append(f"{pin_name or 'OBS'} {key}")
            index = end
    return macro


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, figure):
        self.rows.append((name, passed, figure))

    def report(self):
        width = max(len(name) for name, _, _ in self.rows)
        for name, passed, figure in self.rows:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {figure}")
        failed = sum(1 for _, passed, _ in self.rows if not passed)
        print(f"{len(self.rows) - failed} passed, {failed} failed")
        return failed == 0


class Outline:
    """The die polygon: containment, area, and the edges at its inner corner."""

    def __init__(self, points):
        self.points = points
        closed = points + points[:1]
        self.edges = list(zip(closed, closed[1:]))
        self.area2 = sum(a[0] * b[1] - b[0] * a[1] for a, b in self.edges)

    def contains_point(self, x, y):
        inside = False
        for (x0, y0), (x1, y1) in self.edges:
            if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
                inside = not inside
        return inside

    def contains(self, rect):
        """True when no edge runs through the rectangle's interior and its centre lies inside."""
        x0, y0, x1, y1 = rect
        for (ax, ay), (bx, by) in self.edges:
            if ax == bx and x0 < ax < x1 and min(ay, by) < y1 and max(ay, by) > y0:
                return False
            if ay == by and y0 < ay < y1 and min(ax, bx) < x1 and max(ax, bx) > x0:
                return False
        return self.contains_point((x0 + x1) / 2, (y0 + y1) / 2)

    def inner_corners(self):
        sign = 1 if self.area2 > 0 else -1
        corners = []
        count = len(self.points)
        for index, point in enumerate(self.points):
            before = self.points[index - 1]
            after = self.points[(index + 1) % count]
            turn = (point[0] - before[0]) * (after[1] - point[1]) - (point[1] - before[1]) * (after[0] - point[0])
            if turn * sign < 0:
                corners.append((before, point, after))
        return corners


def covered_area(rects, outline):
    """Area of the outline that the rectangles cover, overlaps counted once."""
    xs = sorted({v for r in rects for v in (r[0], r[2])} | {x for x, _ in outline.points})
    ys = sorted({v for r in rects for v in (r[1], r[3])} | {y for _, y in outline.points})
    area = 0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if outline.contains_point((x0 + x1) / 2, (y0 + y1) / 2) and \
                    any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                area += (x1 - x0) * (y1 - y0)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the same level")
    parser.add_argument("--ac-pins", required=True, help="order of the coder's pins along the notch")
    parser.add_argument("--macro", default="whitefish_rbin")
    options = parser.parse_args()

    design = read_def(options.def_file)
    dbu = design["dbu"]
    macro = read_lef(options.lef, options.macro, dbu)
    outline = Outline(design["die"])
    l_area = abs(outline.area2) // 2
    um = lambda value: f"{value / dbu:g}"
    box_text = lambda rect: "(" + " ".join(um(v) for v in rect) + ")"
    checks = Checks()

    # size and frame
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    box = (max(xs) - min(xs), max(ys) - min(ys))
    size = macro["size"]
    checks.add("SIZE is the die's bounding box", size == box and min(xs) == 0 and min(ys) == 0,
               f"SIZE {um(size[0]) + ' x ' + um(size[1]) if size else 'missing'}, "
               f"die box {um(box[0])} x {um(box[1])} um from ({um(min(xs))}, {um(min(ys))})")
    checks.add("LEF geometry readable", not macro["unread"] and bool(macro["pins"]),
               f"{len(macro['pins'])} pins; " + (f"not read: {', '.join(macro['unread'][:3])}" if macro["unread"]
                                                 else "every shape a RECT"))

    # obstructions inside the L and covering it
    blocking = {layer: rects for layer, rects in macro["obstructions"].items() if layer != "OVERLAP"}
    outside = [(layer, rect) for layer, rects in blocking.items() for rect in rects if not outline.contains(rect)]
    checks.add("OBS inside the L", bool(blocking) and not outside,
               f"{sum(map(len, blocking.values()))} rectangles on {len(blocking)} layers; "
               + (f"{len(outside)} outside the L, such as {outside[0][0]} {box_text(outside[0][1])}"
                  if outside else "none in the notch or past the die"))
    short = [layer for layer in sorted(design["layers"]) if covered_area(blocking.get(layer, []), outline) != l_area]
    checks.add("OBS covers the L on every routed layer", bool(design["layers"]) and not short,
               f"routed layers {', '.join(sorted(design['layers']))}; "
               + (f"not covered: {', '.join(short)}" if short else "each covered whole"))
    overlap = macro["obstructions"].get("OVERLAP", [])
    stray = [rect for rect in overlap if not outline.contains(rect)]
    covered = covered_area(overlap, outline)
    checks.add("OVERLAP is the L", bool(overlap) and not stray and covered == l_area,
               f"{len(overlap)} rectangles covering {covered / dbu ** 2:.1f} of {l_area / dbu ** 2:.1f} um2"
               + (f"; {len(stray)} outside the L, such as {box_text(stray[0])}" if stray else ""))

    # pins
    shapes = [(name, layer, rect) for name, pin in macro["pins"].items() for layer, rect in pin["shapes"]]
    outside = [(name, layer, rect) for name, layer, rect in shapes if not outline.contains(rect)]
    checks.add("pin shapes inside the L", bool(shapes) and not outside,
               f"{len(shapes)} shapes; " + (f"{len(outside)} outside the L, such as "
                                            f"{outside[0][0]} {outside[0][1]} {box_text(outside[0][2])}"
                                            if outside else "none in the notch or past the die"))
    missing = sorted(set(design["pins"]) - set(macro["pins"]))
    extra = sorted(set(macro["pins"]) - set(design["pins"]))
    checks.add("same pins as the DEF", not missing and not extra,
               f"{len(design['pins'])} in the DEF, {len(macro['pins'])} in the LEF"
               + (f"; missing {', '.join(missing[:3])}" if missing else "")
               + (f"; not in the DEF {', '.join(extra[:3])}" if extra else ""))
    signals = [name for name in design["pins"] if name not in SUPPLY_USE]
    moved = [name for name in signals
             if name in macro["pins"] and macro["pins"][name]["shapes"] != design["pins"][name]["shapes"]]
    unplaced = [name for name in signals if not design["pins"][name]["shapes"]
                or any(rect is None for _, rect in design["pins"][name]["shapes"])]
    checks.add("signal pins' layer and shape as in the DEF", bool(signals) and not moved and not unplaced,
               f"{len(signals)} signal pins; " + (f"{len(moved)} differ, such as {moved[0]}" if moved else "all equal")
               + (f"; {len(unplaced)} unplaced in the DEF" if unplaced else ""))

    # the coder's pins along the notch, from the inner corner outwards
    faults = []
    corners = outline.inner_corners()
    table = list(csv.DictReader(open(options.ac_pins)))
    if len(corners) != 1:
        faults.append(f"the die has {len(corners)} inner corners, not one")
    else:
        before, corner, after = corners[0]
        edges = {}
        for end in (before, after):
            edges["floor" if end[1] == corner[1] else "wall"] = end
        for edge in ("floor", "wall"):
            end = edges[edge]
            axis = 0 if edge == "floor" else 1
            low, high = sorted((corner[axis], end[axis]))
            rows = [row for row in table if row["edge"] == edge]
            distances = []
            for row in rows:
                pin = macro["pins"].get(row["port"])
                if pin is None or not pin["shapes"]:
                    faults.append(f"{row['port']} missing")
                    continue
                for layer, rect in pin["shapes"]:
                    across = (rect[1], rect[3]) if axis == 0 else (rect[0], rect[2])
                    along = (rect[axis], rect[axis + 2])
                    if corner[1 - axis] not in across or along[0] < low or along[1] > high \
                            or not outline.contains(rect):
                        faults.append(f"{row['port']} {box_text(rect)} off the notch {edge}")
                distances.append(min(abs((rect[axis] + rect[axis + 2]) / 2 - corner[axis])
                                     for _, rect in pin["shapes"]))
            if any(b <= a for a, b in zip(distances, distances[1:])):
                faults.append(f"notch {edge} out of the table's order")
    listed = {row["port"] for row in table}
    unlisted = sorted(name for name in macro["pins"] if name.startswith("ac_") and name not in listed)
    if unlisted:
        faults.append(f"{len(unlisted)} ac_ pins not in the table, such as {unlisted[0]}")
    checks.add("ac_ pins on the notch's inner edges in order", not faults,
               f"{len(table)} in the table; " + ("; ".join(faults[:3]) or "floor and wall in order from the corner"))

    # supply pins
    faults = []
    for name, use in SUPPLY_USE.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            faults.append(f"{name} is {'missing' if pin is None else 'USE ' + pin['use']}, not USE {use}")
    checks.add("VDD USE POWER, VSS USE GROUND", not faults, "; ".join(faults) or "as required")
    counts = []
    stray = []
    for name in SUPPLY_USE:
        layers = [layer for layer, _ in macro["pins"].get(name, {"shapes": set()})["shapes"]]
        counts.append(f"{name} " + (", ".join(f"{layers.count(layer)} on {layer}" for layer in sorted(set(layers)))
                                    or "no shape"))
        if not layers or not set(layers) <= SUPPLY_LAYERS:
            stray.append(name)
    checks.add("supply shapes on M8 and M9 only", not stray, "; ".join(counts))
    differ = [name for name in SUPPLY_USE if name in design["pins"] and name in macro["pins"]
              and macro["pins"][name]["shapes"] != design["pins"][name]["shapes"]]
    absent = [name for name in SUPPLY_USE if name not in design["pins"]]
    checks.add("supply shapes as in the DEF", not differ and not absent,
               ("; ".join([f"{name} differs" for name in differ] + [f"{name} not in the DEF" for name in absent]))
               or "VDD and VSS equal")

    sys.exit(0 if checks.report() else 1)


if __name__ == "__main__":
    main()
