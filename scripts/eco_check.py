#!/usr/bin/env python3
"""Banned instances and the share of changed instances of the kit-update ECO, or the banned
instances alone of a layout built on the updated kit."""
import argparse
import fnmatch
import re
import sys

# fill, decap and tap cells carry no logic, and the SRAMs are not standard cells
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL|fakeram)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    cells = {}
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                match = COMPONENT.match(" ".join(statement).strip())
                statement = []
                if not match:
                    raise SystemExit(f"{path}: unreadable component line")
                name, master, rest = match.groups()
                place = PLACE.search(rest)
                cells[name] = (master, place.groups()[1:] if place else None)
    if not inside or not cells:
        raise SystemExit(f"{path}: no COMPONENTS section")
    return cells


def outline_and_pins(path):
    die = None
    pins = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("DIEAREA"):
                die = line.strip()
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                pins.append(line.strip())
    if die is None or not pins:
        raise SystemExit(f"{path}: no DIEAREA or PINS section")
    return die, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", help="DEF of the signed-off database; without it only banned instances are counted")
    parser.add_argument("--eco", required=True, help="DEF of the ECO database, or of a layout built on the updated kit")
    parser.add_argument("--banned", required=True, help="banned cell patterns, one a line")
    parser.add_argument("--max-changed", type=float, default=0.05)
    args = parser.parse_args()

    patterns = open(args.banned).read().split()
    if not patterns:
        raise SystemExit(f"{args.banned}: no pattern")
    eco = {name: cell for name, cell in components(args.eco).items() if not SKIPPED.match(cell[0])}

    failed = 0

    def report(ok, label, detail):
        nonlocal failed
        failed += not ok
        print(f"{'PASS' if ok else 'FAIL'}  {label:<44} {detail}")

    def is_banned(master):
        return any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns)

    banned = sorted(name for name, (master, _) in eco.items() if is_banned(master))
    report(not banned, "no banned instance",
           f"{len(banned)} of {len(eco)} instances" + (f", such as {banned[0]} ({eco[banned[0]][0]})" if banned else ""))
    if args.frozen is None:
        print(f"{1 - failed} passed, {failed} failed")
        return 1 if failed else 0

    frozen = {name: cell for name, cell in components(args.frozen).items() if not SKIPPED.match(cell[0])}
    found = {}
    for master, _ in frozen.values():
        if is_banned(master):
            found[master] = found.get(master, 0) + 1
    print(f"INFO  banned instances in the signed-off database {sum(found.values())}"
          + "".join(f", {count} {master}" for master, count in sorted(found.items())))

    added = [name for name in eco if name not in frozen]
    removed = [name for name in frozen if name not in eco]
    resized = [name for name in eco if name in frozen and eco[name][0] != frozen[name][0]]
    moved = [name for name in eco if name in frozen and eco[name][0] == frozen[name][0] and eco[name][1] != frozen[name][1]]
    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = changed / len(frozen)
    report(share <= args.max_changed, "changed standard-cell instances",
           f"{100 * share:.2f}% ({changed} of {len(frozen)}: {len(added)} added, {len(removed)} removed, "
           f"{len(resized)} resized or swapped, {len(moved)} moved; at most {100 * args.max_changed:g}%)")

    frozen_die, frozen_pins = outline_and_pins(args.frozen)
    eco_die, eco_pins = outline_and_pins(args.eco)
    differing = [pin for pin, other in zip(eco_pins, frozen_pins) if pin != other]
    same = eco_die == frozen_die and len(eco_pins) == len(frozen_pins) and not differing
    report(same, "outline, pins and pin order as signed off",
           f"die {'equal' if eco_die == frozen_die else 'changed'}, {len(eco_pins)} of {len(frozen_pins)} pin lines, "
           f"{len(differing)} differ" + (f", such as {differing[0][:60]}" if differing else ""))

    print(f"{3 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
