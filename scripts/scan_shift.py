"""Write the file list and chain lengths for the scan shift simulation of a stitched netlist."""

import argparse
import pathlib
import re
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def chain_lengths(report):
    lengths = {}
    with open(report) as lines:
        for line in lines:
            match = re.match(r"chain (\d+):\s+(\d+) flops", line)
            if match:
                lengths[int(match[1])] = int(match[2])
    if not lengths:
        sys.exit(f"{report} lists no chain")
    if sorted(lengths) != list(range(len(lengths))):
        sys.exit(f"{report} skips a chain: {sorted(lengths)}")
    return [lengths[chain] for chain in range(len(lengths))]


def masters_of(netlist):
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    with open(netlist) as source:
        text = source.read()
    return {name for name in instance.findall(text) if name not in KEYWORDS}


# modules of the cell models, with their ports in order and their directions
def cell_models(folder):
    header = re.compile(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", re.M | re.S)
    declaration = re.compile(r"^\s*(input|output|inout)\s+([^;]+);", re.M)
    models = {}
    for path in sorted(pathlib.Path(folder).glob("asap7sc7p5t_*.v")):
        for name, ports, body in header.findall(path.read_text()):
            direction = {}
            for kind, names in declaration.findall(body):
                for port in names.split(","):
                    direction[port.strip()] = kind
            order = [port.strip() for port in ports.split(",") if port.strip()]
            models[name] = (path, [(port, direction[port]) for port in order])
    return models


def wrapper(name, base, ports):
    lines = [f"module {name} ({', '.join(port for port, _ in ports)});"]
    for kind in ("output", "input", "inout"):
        names = [port for port, direction in ports if direction == kind]
        if names:
            lines.append(f"  {kind} {', '.join(names)};")
    connections = ", ".join(f".{port}({port})" for port, _ in ports)
    lines.append(f"  {base} regular ({connections});")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--macro", action="append", default=[], help="model of a macro")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="folder for the file list and the threshold wrappers")
    args = parser.parse_args()

    lengths = chain_lengths(args.report)
    models = cell_models(args.cells)
    macros = {}
    for path in args.macro:
        for name in re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M):
            macros[name] = path

    # the kit models only the regular threshold, so the other thresholds wrap it
    files = set()
    wrappers = []
    missing = []
    for master in sorted(masters_of(args.netlist)):
        if master in models:
            files.add(str(models[master][0]))
            continue
        if master in macros:
            files.add(macros[master])
            continue
        base = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", master)
        if base != master and base in models:
            files.add(str(models[base][0]))
            wrappers.append(wrapper(master, base, models[base][1]))
            continue
        missing.append(master)
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    threshold_cells = out / "threshold_cells.v"
    threshold_cells.write_text("`timescale 1ns/10ps\n" + "\n\n".join(wrappers) + "\n")

    entries = [args.netlist, *sorted(files), str(threshold_cells), args.bench]
    entries.append(f"+chains={len(lengths)}")
    entries += [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    (out / "scan.f").write_text("\n".join(entries) + "\n")
    print(f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(wrappers)} threshold wrappers, {len(files)} model files")


if __name__ == "__main__":
    main()
