"""Standard cells, flops and cell area of each unit, from a synthesized netlist that keeps the module hierarchy."""

import argparse
import gzip
import re
from collections import Counter, defaultdict

UNITS = {
    "rbin_engine": "engines",
    "rbin_tu_distributor": "distributor",
    "rbin_merger": "merger",
    "rbin_ctu_counter": "counters",
    "rbin_regs": "regs",
    "rbin_cdc_sync": "crossings",
    "rbin_cdc_handshake": "crossings",
    "rbin_coeff_buffer": "coefficient buffers",
    "rbin_bin_buffer": "bin buffers",
}
ORDER = ["engines", "distributor", "merger", "counters", "regs", "crossings", "coefficient buffers", "bin buffers", "top level"]
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def liberty_cells(paths):
    """{cell: (area, is_macro, is_flop)} from Liberty files."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = [(match.start(), match[1]) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
            body = text[start:end]
            area = re.search(r"^\s*area\s*:\s*([\d.eE+-]+)", body, re.M)
            macro = bool(re.search(r"^\s*memory\s*\(|is_macro_cell\s*:\s*true", body, re.M)) or name.startswith("fakeram")
            flop = bool(re.search(r"^\s*ff\s*\(", body, re.M))
            cells.setdefault(name, (float(area[1]) if area else 0.0, macro, flop))
    return cells


def modules(path):
    """{module: [(type, instance)]} of a structural netlist."""
    found, current = defaultdict(list), None
    with open(path) as source:
        text = re.sub(r"/\*.*?\*/", "", source.read(), flags=re.S)
    for statement in text.split(";"):
        statement = re.sub(r"^\s*endmodule\b", "", statement)
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            current = re.match(r"\s*module\s+\\?([^\s(]+)", statement)[1]
            found[current]
            continue
        if current is None or words[0] in KEYWORDS:
            continue
        match = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\].]+)\s*\(", statement)
        if match:
            found[current].append((match[1].lstrip("\\"), match[2].lstrip("\\")))
    return found


def base(name):
    return re.sub(r"(\$\w+|__\w+)$", "", name)


def count(netlist, top, cells):
    table = modules(netlist)
    totals = {unit: Counter() for unit in ORDER}
    unknown = set()

    def walk(module, unit):
        for kind, _ in table[module]:
            if kind in table:
                walk(kind, UNITS.get(base(kind), unit))
            elif kind in cells:
                area, macro, flop = cells[kind]
                key = "macros" if macro else "cells"
                totals[unit][key] += 1
                totals[unit]["flops"] += flop and not macro
                totals[unit]["area"] += 0 if macro else area
            else:
                unknown.add(kind)

    walk(top, "top level")
    if unknown:
        raise SystemExit(f"cells without a Liberty view: {', '.join(sorted(unknown))}")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--top", default="whitefish_rbin")
    args = parser.parse_args()
    totals = count(args.netlist, args.top, liberty_cells(args.liberty))
    rows = [(unit, totals[unit]) for unit in ORDER]
    whole = sum((figures for _, figures in rows), Counter())
    width = max(len(unit) for unit in ORDER + ["total"])
    rule = f"{'=' * width}  ======  ======  ========  ======"
    print(rule)
    print(f"{'Unit':<{width}}  {'Cells':>6}  {'Flops':>6}  {'Area um2':>8}  {'Macros':>6}")
    print(rule)
    for unit, figures in rows + [("total", whole)]:
        print(f"{unit:<{width}}  {figures['cells']:>6}  {figures['flops']:>6}  {figures['area']:>8.1f}  {figures['macros']:>6}")
    print(rule)


if __name__ == "__main__":
    main()
