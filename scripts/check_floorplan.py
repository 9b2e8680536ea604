#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan targets."""

import argparse
import csv
import math
import os
import re
import sys

UPRIGHT = {"N", "S", "FN", "FS"}
HEIGHT_STEP = 1.08
SCAN_TWIN = re.compile(r"^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$")
PIN_EDGE_WEST = {"N", "FS"}
BUFFERS = re.compile(r"^(BUF|HB|INV)")
SOUTH_PORTS = re.compile(r"^(ahb_|rc_|scan_|core_clk$|core_rst_n$|hclk$|hresetn$)")


def read_config(path):
    settings = {}
    folder = os.path.dirname(os.path.abspath(path))
    for line in open(path):
        match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2).replace("$(FLOW_DIR)", folder)
    return settings


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def netlist_area(path, sizes):
    """Standard-cell area of a netlist, each flop counted at the size of its scan twin."""
    area = 0.0
    cell = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(")
    with open(path) as handle:
        for line in handle:
            match = cell.match(line)
            if not match:
                continue
            master = match.group(1)
            twin = SCAN_TWIN.match(master)
            if twin:
                master = f"SDF{twin.group(1)}x{twin.group(2)}_{twin.group(3)}"
            if master not in sizes:
                raise SystemExit(f"cell {master} of the netlist is not in the libraries")
            width, height = sizes[master]
            area += width * height
    if area == 0.0:
        raise SystemExit(f"no standard cell found in {path}")
    return area


def statements(lines):
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": set(), "wire_layers": set()}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                    design["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                parse_section(design, section, body)
                section = None
                continue
            body.append(line)
    return design


def parse_section(design, section, body):
    for text in statements(body):
        if not text.startswith("-"):
            continue
        words = text.split()
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            match = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            if match:
                design["components"][name] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))
            else:
                design["components"][name] = (words[2], None, None, None)
        elif section == "PINS":
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ", text + " ")
            if "+ SPECIAL" in text:
                continue
            if layer and place:
                x, y = int(place.group(2)), int(place.group(3))
                shape = tuple(int(layer.group(i)) + (x if i % 2 == 0 else y) for i in range(2, 6))
                design["pins"][name] = (layer.group(1), x, y, shape)
            else:
                design["pins"][name] = (layer.group(1) if layer else None, None, None, None)
        elif section == "NETS":
            head = text.split("+")[0]
            design["nets"][name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\w+)", text))


class Checks:
    def __init__(self):
        self.rows = []

    def add(self, name, passed, figure):
        self.rows.append((name, passed, figure))

    def note(self, name, figure):
        self.rows.append((name, None, figure))

    def report(self):
        width = max(len(name) for name, _, _ in self.rows)
        for name, passed, figure in self.rows:
            verdict = "INFO" if passed is None else "PASS" if passed else "FAIL"
            print(f"{verdict}  {name:<{width}}  {figure}")
        failed = sum(1 for _, passed, _ in self.rows if passed is False)
        passed = sum(1 for _, passed, _ in self.rows if passed)
        print(f"{passed} passed, {failed} failed")
        return failed == 0


def halo_box(box, orient, pin_halo, other_halo):
    x0, y0, x1, y1 = box
    west, east = (pin_halo, other_halo) if orient in PIN_EDGE_WEST else (other_halo, pin_halo)
    return (x0 - west, y0 - other_halo, x1 + east, y1 + other_halo)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def inside_l(box, width, height, corner_x, corner_y):
    x0, y0, x1, y1 = box
    in_box = x0 >= -1e-6 and y0 >= -1e-6 and x1 <= width + 1e-6 and y1 <= height + 1e-6
    return in_box and not (x1 > corner_x + 1e-6 and y1 > corner_y + 1e-6)


def trace_chain(design, index, loads_of, drivers_of):
    """Follows scan_in[index] through scan inputs and serial outputs to scan_out[index]."""
    components = design["components"]
    start = drivers_of.get(f"PIN:scan_in[{index}]")
    end = f"scan_out[{index}]"
    net = start
    length = 0
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        frontier = [net]
        step = None
        for _ in range(6):
            following = []
            for current in frontier:
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN":
                        if pin == end:
                            return length
                        continue
                    master = components.get(inst, ("",))[0]
                    if pin == "SI" and master.startswith("SDF"):
                        step = (inst, "QN")
                    elif pin == "D" and master.startswith("DLL") and step is None:
                        step = (inst, "Q")
                    elif pin == "A" and BUFFERS.match(master):
                        following.append(loads_of.get((inst, "Y")))
            if step:
                break
            frontier = [n for n in following if n]
        if step is None:
            return None
        if step[1] == "QN":
            length += 1
        net = loads_of.get(step)
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist that the outline was sized from")
    parser.add_argument("--max-start-util", type=float,
                        help="for a given outline (a speed grade): no band, only this ceiling on the starting utilization")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    options = parser.parse_args()

    settings = read_config(options.config)
    lef_folder = os.path.join(options.platform, "lef")
    lefs = [os.path.join(lef_folder, name) for name in os.listdir(lef_folder)
            if name.startswith("asap7sc7p5t_28_") or name in ("fakeram_256x64.lef", "fakeram7_64x256.lef")]
    sizes = read_sizes(lefs)
    design = read_def(options.def_file)
    dbu = design["dbu"]
    checks = Checks()

    # outline
    die = design["die"]
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    width = (xs[-1] - xs[0]) / dbu
    height = (ys[-1] - ys[0]) / dbu
    corner_x = 0.6 * width
    corner_y = 0.5 * height
    expected = {(0.0, 0.0), (width, 0.0), (width, corner_y), (corner_x, corner_y), (corner_x, height), (0.0, height)}
    drawn = {(x / dbu, y / dbu) for x, y in die}
    is_l = len(die) == 6 and all(min(math.dist(p, q) for q in drawn) < 0.02 for p in expected)
    checks.add("outline is the L", is_l and abs(width / height - 1.5) < 0.01,
               f"W {width:.2f} um, H {height:.2f} um, inner corner ({corner_x:.2f}, {corner_y:.2f})")
    l_area = 0.8 * width * height

    # macros
    pin_halo = float(settings["RBIN_HALO_PIN_EDGE"])
    other_halo = float(settings["RBIN_HALO_OTHER"])
    clearance = float(settings["RBIN_MERGER_CLEARANCE"])
    band = height / 3.0
    regions = {0: (0, 2 * band, corner_x, height), 1: (0, band, corner_x, 2 * band),
               2: (0, 0, corner_x, band), 3: (corner_x, 0, width, corner_y)}
    macros = []
    cells = []
    for name, (master, x, y, orient) in design["components"].items():
        if master not in sizes:
            checks.add(f"master of {name} known", False, master)
            continue
        if x is None:
            checks.add(f"{name} placed", False, "unplaced")
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = (x / dbu, y / dbu, x / dbu + w, y / dbu + h)
        (macros if master.startswith("fakeram") else cells).append((name, master, orient, box))

    faults = []
    blocked = 0.0
    for name, master, orient, box in macros:
        if orient not in UPRIGHT:
            faults.append(f"{name} stands {orient}")
        engine = re.search(r"gen_engine\W*(\d+)", name)
        region = regions.get(int(engine.group(1))) if engine else None
        if region is None or not (box[0] >= region[0] - 1e-6 and box[1] >= region[1] - 1e-6
                                  and box[2] <= region[2] + 1e-6 and box[3] <= region[3] + 1e-6):
            faults.append(f"{name} is outside its band")
        if not inside_l(box, width, height, corner_x, corner_y):
            faults.append(f"{name} is outside the L")
        dx = max(box[0] - corner_x, corner_x - box[2], 0)
        dy = max(box[1] - corner_y, corner_y - box[3], 0)
        if math.hypot(dx, dy) < clearance:
            faults.append(f"{name} is within {clearance:g} um of the inner corner")
        blocked += (box[2] - box[0] + pin_halo + other_halo) * (box[3] - box[1] + 2 * other_halo)
    for a in macros:
        for b in macros:
            if a[0] < b[0] and overlap(halo_box(a[3], a[2], pin_halo, other_halo), b[3]) > 0:
                faults.append(f"{a[0]} and {b[0]} overlap")
    checks.add("macros upright, in their bands, clear of the corner",
               len(macros) == 12 and not faults, f"{len(macros)} macros; " + ("; ".join(faults[:4]) or "no fault"))

    # starting utilization: the scan netlist's cell area over the L less macros and halos, with
    # halos counted whole as the outline formula counts them; the outline is the smallest on its
    # grid that holds the target, so the figure lies between the next smaller outline's and the target
    target = float(settings["RBIN_TARGET_UTILIZATION"])
    start_area = netlist_area(options.netlist, sizes)
    free = l_area - blocked
    smaller_height = height - HEIGHT_STEP
    floor = target * (1.2 * smaller_height ** 2 - blocked) / free
    starting = start_area / free
    if options.max_start_util is None:
        checks.add("starting utilization over the L less macros and halos", floor < starting <= target + 5e-5,
                   f"{100 * starting:.2f}% ({start_area:.1f} of {free:.1f} um2; "
                   f"band {100 * floor:.2f}% to {100 * target:.2f}% for one {HEIGHT_STEP} um step of H)")
    else:
        ceiling = options.max_start_util
        checks.add("starting utilization over the L less macros and halos", starting <= ceiling,
                   f"{100 * starting:.2f}% ({start_area:.1f} of {free:.1f} um2; at most {100 * ceiling:.2f}% "
                   f"in the given outline)")

    physical = re.compile(r"^(TAPCELL|FILLER|DECAP)")
    cell_area = sum((b[2] - b[0]) * (b[3] - b[1]) for _, m, _, b in cells if not physical.match(m))
    checks.note("placed utilization", f"{100 * cell_area / free:.1f}% ({cell_area:.0f} of {free:.0f} um2, "
                f"every placed standard cell but taps and fill)")

    outside = [name for name, _, _, box in cells if not inside_l(box, width, height, corner_x, corner_y)]
    checks.add("cells inside the L", not outside,
               f"{len(outside)} cells outside the die or in the notch" + (f", such as {outside[0]}" if outside else ""))

    # keep-outs
    halos = [halo_box(b, o, pin_halo, other_halo) for _, _, o, b in macros]
    intruders = [name for name, _, _, box in cells if any(overlap(box, halo) > 1e-9 for halo in halos)]
    checks.add("halos free of cells", not intruders,
               f"{len(intruders)} cells in halos" + (f", such as {intruders[0]}" if intruders else ""))

    # pins, each inside the L with one end on its edge
    faults = []
    edges = {
        "west": ("M4", lambda r: r[0] == 0),
        "south": ("M5", lambda r: r[1] == 0),
        "floor": ("M5", lambda r: abs(r[3] / dbu - corner_y) < 0.001 and r[0] / dbu > corner_x),
        "wall": ("M4", lambda r: abs(r[2] / dbu - corner_x) < 0.001 and r[1] / dbu > corner_y),
    }

    def on_edge(port, edge):
        layer, _, _, shape = design["pins"][port]
        box = tuple(v / dbu for v in shape)
        return layer == edges[edge][0] and edges[edge][1](shape) and inside_l(box, width, height, corner_x, corner_y)

    table = list(csv.DictReader(open(settings["RBIN_AC_PINS"])))
    for edge in ("floor", "wall"):
        rows = [row for row in table if row["edge"] == edge]
        placed = []
        for row in rows:
            pin = design["pins"].get(row["port"])
            if pin is None or pin[3] is None:
                faults.append(f"{row['port']} missing")
                continue
            if not on_edge(row["port"], edge):
                faults.append(f"{row['port']} off the notch {edge} or not on {edges[edge][0]}")
            offset = (pin[1] / dbu - corner_x) if edge == "floor" else (pin[2] / dbu - corner_y)
            if abs(offset - float(row["offset_um"])) > 0.03:
                faults.append(f"{row['port']} at {offset:.3f} um, not {row['offset_um']}")
            placed.append((offset, row["port"]))
        if [port for _, port in sorted(placed)] != [row["port"] for row in rows]:
            faults.append(f"notch {edge} out of order")
    for port, pin in design["pins"].items():
        if port.startswith("ac_"):
            continue
        if pin[3] is None:
            faults.append(f"{port} unplaced")
        elif port.startswith("q_"):
            if not on_edge(port, "west"):
                faults.append(f"{port} not on the west edge in M4")
        elif SOUTH_PORTS.match(port):
            if not on_edge(port, "south"):
                faults.append(f"{port} not on the south edge in M5")
        else:
            faults.append(f"{port} has no edge")
    clock = design["pins"].get("core_clk")
    if clock is None or clock[1] is None or abs(clock[1] / dbu - 0.43 * width) > 0.02 * width:
        faults.append("core_clk not below the centroid")
    checks.add("pin sides and the coder's order", not faults,
               f"{len(design['pins'])} pins, {len(table)} in the order table; " + ("; ".join(faults[:4]) or "no fault"))

    # scan chains
    loads_of = {}
    drivers_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            loads_of[(inst, pin)] = net
            if inst == "PIN":
                drivers_of[f"PIN:{pin}"] = net
    count = int(settings["RBIN_NUM_CHAINS"])
    lengths = [trace_chain(design, k, loads_of, drivers_of) for k in range(count)]
    scan_flops = sum(1 for _, m, _, _ in cells if m.startswith("SDF"))
    plain_flops = sum(1 for _, m, _, _ in cells if m.startswith("DFF"))
    traced = [n for n in lengths if n is not None]
    spread = (max(traced) - min(traced)) / max(traced) if len(traced) == count and min(traced) > 0 else 1.0
    checks.add("scan chains", len(traced) == count and spread <= 0.05 and sum(traced) == scan_flops and plain_flops == 0,
               f"{len(traced)} of {count} traced, lengths {lengths}, spread {100 * spread:.2f}%, "
               f"{sum(traced)} of {scan_flops} scan flops chained, {plain_flops} plain flops")

    # routing layers
    lowest = settings.get("MIN_ROUTING_LAYER", "M2")
    highest = settings.get("MAX_ROUTING_LAYER", "M7")
    signal_layers = {f"M{i}" for i in range(1, 8)}
    layer_number = lambda name: int(name[1:]) if re.match(r"^M\d$", name) else 99
    pin_layers = {pin[0] for pin in design["pins"].values()}
    passed = (1 <= layer_number(lowest) <= layer_number(highest) <= 7
              and design["wire_layers"] <= signal_layers and pin_layers <= {"M4", "M5"})
    checks.add("signal layers M1 to M7", passed,
               f"flow {lowest} to {highest}, wires on {sorted(design['wire_layers']) or 'none yet'}, "
               f"pins on {sorted(pin_layers)}, supplies on {sorted(design['special_layers'])}")

    sys.exit(0 if checks.report() else 1)


if __name__ == "__main__":
    main()
