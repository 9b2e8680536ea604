#!/usr/bin/env python3
"""Cones of a functional change, taken from the resynthesized netlist, as a Tcl patch for the
routed database: the new registers with their fan-in, and the fan-in of each changed output."""
import argparse
import pathlib
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$")


def odb_name(name):
    """The database's name of a Verilog identifier: escaped names keep their brackets escaped."""
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def pin_directions(lefs):
    directions = {}
    for path in lefs:
        master = pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1].rstrip(";")
    return directions


def read_netlist(path):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    ports = {}
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = DECLARATION.match(statement)
        if match:
            kind, high, low, name = match.groups()
            if high is None:
                ports[name] = kind
            else:
                for bit in range(int(low), int(high) + 1):
                    ports[f"{name}[{bit}]"] = kind
            continue
        if statement.startswith("wire"):
            continue
        match = STATEMENT.match(statement)
        if not match:
            sys.exit(f"{path}: unread statement: {statement[:80]}")
        master, name, connections = match.groups()
        pins = {pin: (net or "").strip() for pin, net in CONNECTION.findall(connections)}
        instances[odb_name(name)] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="the resynthesized netlist of the changed RTL")
    parser.add_argument("--start", required=True, help="the start database's netlist")
    parser.add_argument("--points", required=True, help="changed outputs, one port a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--prefix", default="idle_eco")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    ports, instances = read_netlist(args.netlist)
    start_ports, start_instances = read_netlist(args.start)
    points = [line.split("#")[0].strip() for line in open(args.points)]
    points = [point for point in points if point]

    if set(ports) != set(start_ports):
        sys.exit("the ports of the two netlists differ")

    def is_output(master, pin):
        if (master, pin) not in directions:
            sys.exit(f"no direction for {master}/{pin} in the LEF files")
        return directions[(master, pin)] == "OUTPUT"

    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if net and is_output(master, pin):
                drivers[net] = (name, pin)

    # A register keeps its name through synthesis but for the suffix of its inferred type, which
    # changes where the change adds or folds a reset.
    def base(name):
        return re.sub(r"\$_\w+_$", "", name)

    registers = {name for name, (master, _) in instances.items() if SEQUENTIAL.match(master)}
    start_registers = {base(name): name for name, (master, _) in start_instances.items() if SEQUENTIAL.match(master)}
    start_name = {name: start_registers[base(name)] for name in registers if base(name) in start_registers}
    added = sorted(name for name in registers if name not in start_name)
    for name in added:
        master, pins = instances[name]
        if not re.match(r"^DFFHQNx[123]_", master):
            sys.exit(f"new register {name} is {master}, which has no scan twin here")
        if pins.get("CLK") not in ("core_clk", "hclk"):
            sys.exit(f"new register {name} is clocked by {pins.get('CLK')}, not straight from a clock port")
    # a point is an output port, or INSTANCE/PIN for a register input that the change drives anew
    pins_changed = []
    for point in points:
        if "/" in point:
            name, pin = point.rsplit("/", 1)
            if name not in start_name:
                sys.exit(f"{point}: {name} is not a register of both netlists")
            if not instances[name][1].get(pin):
                sys.exit(f"{point}: {name} has no connection on {pin}")
            pins_changed.append((name, pin))
        elif ports.get(point) != "output":
            sys.exit(f"{point} is not an output port")
    points = [point for point in points if "/" not in point]

    cone = []
    boundary = {}
    seen = set()

    def trace(net):
        if net in seen:
            return
        seen.add(net)
        if ports.get(net) == "input":
            boundary[net] = ("port", net)
            return
        if net not in drivers:
            sys.exit(f"net {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        if name in registers or master.startswith("fakeram"):
            if name in start_name:
                boundary[net] = ("pin", f"{start_name[name]} {pin}")
            elif name in start_instances:
                boundary[net] = ("pin", f"{name} {pin}")
            return
        cone.append(name)
        for other, source in pins.items():
            if source and not is_output(master, other):
                trace(source)

    for name in added:
        trace(instances[name][1]["D"])
    for name, pin in pins_changed:
        trace(instances[name][1][pin])
    for point in points:
        trace(point)

    local = {}
    for index, net in enumerate(sorted(seen - set(boundary) - set(points))):
        local[net] = f"{args.prefix}_net_{index}"

    def reference(net):
        if net in boundary:
            return boundary[net]
        if net in points:
            return ("output", net)
        return ("new", local[net])

    cells = [(name, instances[name][0], "register", instances[name][1]["CLK"]) for name in added]
    renamed = {name: f"{args.prefix}_{index}" for index, name in enumerate(cone)}
    cells += [(renamed[name], instances[name][0], "gate", "") for name in cone]
    connections = []
    for name in added + cone:
        master, pins = instances[name]
        for pin, net in sorted(pins.items()):
            if not net or (pin == "CLK" and name in added):
                continue
            if is_output(master, pin):
                kind, value = ("output", net) if net in points else ("new", local.setdefault(net, f"{args.prefix}_net_{len(local)}"))
            elif net in boundary and name in added:
                # A new register fed straight from the start design gets a buffer of its own, so that
                # hold repair has a new net to work on.
                buffer = f"{args.prefix}_{len(cells)}"
                cells.append((buffer, "BUFx2_ASAP7_75t_R", "gate", ""))
                local_net = f"{args.prefix}_net_{len(local)}"
                local[local_net] = local_net
                connections.append((buffer, "A", *boundary[net]))
                connections.append((buffer, "Y", "new", local_net))
                kind, value = "new", local_net
            else:
                kind, value = reference(net)
            connections.append((renamed.get(name, name), pin, kind, value))
    for name, pin in pins_changed:
        connections.append((start_name[name], pin, *reference(instances[name][1][pin])))

    def quote(word):
        return "{" + word + "}"

    with open(args.output, "w") as tcl:
        tcl.write(f"# written by eco/idle/cone.py from {args.netlist}\n")
        tcl.write("set idle_cells {\n")
        for name, master, role, clock in cells:
            tcl.write(f"  {{{quote(name)} {master} {role} {quote(clock)}}}\n")
        tcl.write("}\nset idle_connections {\n")
        for name, pin, kind, value in connections:
            tcl.write(f"  {{{quote(name)} {pin} {kind} {quote(value)}}}\n")
        tcl.write("}\n")
        # start registers that keep their place and take the name of their partner in the
        # resynthesized netlist, so that equivalence pairs them by name
        tcl.write("set idle_renames {\n")
        for name in sorted(start_name):
            if start_name[name] != name:
                tcl.write(f"  {{{quote(start_name[name])} {quote(name)}}}\n")
        tcl.write("}\n")
    renames = sum(1 for name in start_name if start_name[name] != name)
    print(f"{len(added)} new registers, {len(cone)} gates in their cones and in the cones of {len(points)} changed outputs "
          f"and {len(pins_changed)} changed register inputs, {renames} registers renamed, "
          f"{len(boundary)} connections to the start design")


if __name__ == "__main__":
    main()
