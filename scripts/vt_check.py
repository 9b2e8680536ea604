#!/usr/bin/env python3
"""Threshold-voltage mix of the standard cells in a DEF, held to a ceiling on the SLVT share."""
import argparse
import re
import sys
from collections import Counter

from eco_check import SKIPPED, components

VT = re.compile(r"_ASAP7_75t_([A-Z]+)$")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--max-slvt", type=float, required=True, help="highest SLVT share of the cells, 0 to 1")
    args = parser.parse_args()

    # cells as the flow's stage report counts them
    left_out = Counter()
    vts = Counter()
    for master, _ in components(args.def_file).values():
        skipped = SKIPPED.match(master)
        if skipped:
            left_out[skipped[1]] += 1
            continue
        match = VT.search(master)
        vts[NAMES.get(match[1], match[1]) if match else "other"] += 1

    cells = sum(vts.values())
    if not cells:
        raise SystemExit(f"{args.def_file}: no standard cell")
    print(f"INFO  {cells} standard cells in {args.def_file}, without "
          + ", ".join(f"{count} {prefix}" for prefix, count in sorted(left_out.items())) + " instances")
    for name in ["LVT", "RVT", "SLVT"] + sorted(set(vts) - {"LVT", "RVT", "SLVT"}):
        print(f"INFO  {name:<5} {vts[name]:6d} cells {100 * vts[name] / cells:5.1f}%")

    share = vts["SLVT"] / cells
    ok = share <= args.max_slvt
    print(f"{'PASS' if ok else 'FAIL'}  {'SLVT share of cells':<44} {100 * share:.2f}% "
          f"({vts['SLVT']} of {cells}; at most {100 * args.max_slvt:g}%)")
    print(f"{int(ok)} passed, {int(not ok)} failed")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
