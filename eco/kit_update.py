#!/usr/bin/env python3
"""Run-time copy of the kit's cell lists and extraction set-up with the kit update applied."""
import argparse
import re
import sys
from pathlib import Path

# wire capacitance per unit length, by routing layer
CAP_SCALE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.07, 5: 1.07, 6: 1.07, 7: 1.07}

BANNED = ["AOI33*", "OAI33*", "AOI333*", "OAI333*",
          "INVxp33_ASAP7_75t_SL", "INVxp67_ASAP7_75t_SL", "BUFx2_ASAP7_75t_SL"]


def scale_layer_rc(text):
    out = []
    pattern = re.compile(r"^(set_layer_rc -layer M(\d+) -resistance \S+ -capacitance )(\S+)(.*)$")
    changed = 0
    for line in text.splitlines():
        match = pattern.match(line)
        if match and int(match.group(2)) in CAP_SCALE:
            value = float(match.group(3)) * CAP_SCALE[int(match.group(2))]
            line = f"{match.group(1)}{value:.6E}{match.group(4)}"
            changed += 1
        out.append(line)
    if changed != len(CAP_SCALE):
        raise SystemExit(f"layer RC: {changed} of {len(CAP_SCALE)} layers found")
    return "\n".join(out) + "\n"


def scale_rcx(text):
    # a table row after "Metal N OVER|UNDER|DIAGUNDER ..." is: distance, coupling, fringe, resistance
    out = []
    layer = None
    rows = 0
    for line in text.splitlines():
        header = re.match(r"^Metal (\d+) (OVER|UNDER|DIAGUNDER|RESOVER)", line)
        if header:
            layer = int(header.group(1)) if header.group(2) != "RESOVER" else None
        elif line.startswith("END DIST"):
            pass
        elif layer in CAP_SCALE and re.match(r"^[0-9.eE+-]+( [0-9.eE+-]+){3}$", line):
            fields = line.split()
            scale = CAP_SCALE[layer]
            line = f"{fields[0]} {float(fields[1]) * scale:g} {float(fields[2]) * scale:g} {fields[3]}"
            rows += 1
        out.append(line)
    if rows == 0:
        raise SystemExit("extraction rules: no capacitance row found")
    return "\n".join(out) + "\n", rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the installed platform folder")
    parser.add_argument("--dont-use", required=True, help="the frozen flow's don't-use list, space separated")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = Path(args.platform)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    (out / "setRC.tcl").write_text(scale_layer_rc((platform / "setRC.tcl").read_text()))
    rules, rows = scale_rcx((platform / "rcx_patterns.rules").read_text())
    (out / "rcx_patterns.rules").write_text(rules)

    dont_use = args.dont_use.split()
    for name in BANNED:
        if name not in dont_use:
            dont_use.append(name)
    (out / "dont_use.txt").write_text(" ".join(dont_use) + "\n")
    (out / "banned.txt").write_text("\n".join(BANNED) + "\n")
    print(f"kit update in {out}: {len(CAP_SCALE)} layers rescaled, {rows} extraction rows, "
          f"{len(dont_use)} don't-use patterns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
