#!/usr/bin/env python3
# Share of a start placement's placed cells that a later placement moved or removed, from two DEF files
import argparse
import re
import sys

PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def components(path):
    """Cell name to (master, status, x, y, orientation) from the COMPONENTS section of a DEF file."""
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    cells = {}
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        placement = PLACEMENT.search(entry)
        if placement:
            status, x, y, orientation = placement.groups()
            cells[fields[1]] = (fields[2], status, int(x), int(y), orientation)
        else:
            cells[fields[1]] = (fields[2], "UNPLACED", 0, 0, "")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start placement")
    parser.add_argument("final", help="DEF of the placement after the change")
    parser.add_argument("--max-percent", type=float, default=2.0,
                        help="most of the start's placed cells that may move or go (default 2)")
    parser.add_argument("--list", type=int, default=20, help="moved cells to name")
    args = parser.parse_args()

    try:
        start = components(args.start)
        final = components(args.final)
    except (OSError, ValueError) as error:
        print(f"moved_cells: cannot compare: {error}")
        return 2

    # Fixed cells (macros, taps) are frozen by status; only placed cells count.
    placed = {name: cell for name, cell in start.items() if cell[1] == "PLACED"}
    if not placed:
        print(f"moved_cells: cannot compare: {args.start} has no placed cells")
        return 2
    moved = sorted(name for name, cell in placed.items()
                   if name in final and final[name][2:] != cell[2:])
    removed = sorted(name for name in placed if name not in final)
    fixed_changed = sorted(name for name, cell in start.items()
                           if cell[1] != "PLACED" and (name not in final or final[name][2:] != cell[2:]))
    added = [name for name in final if name not in start]
    share = 100.0 * (len(moved) + len(removed)) / len(placed)

    print(f"start {args.start}: {len(placed)} placed cells")
    fill = sum(1 for name in added if re.match(r"(FILLER|DECAP)", final[name][0]))
    print(f"final {args.final}: {len(added) - fill} cells added, {fill} fill cells")
    print(f"moved {len(moved)}, removed {len(removed)}, fixed cells changed {len(fixed_changed)}")
    for name in (moved + removed + fixed_changed)[:args.list]:
        before = start[name]
        after = final.get(name)
        where = f"({after[2]} {after[3]}) {after[4]}" if after else "removed"
        print(f"  {name} {before[0]}: ({before[2]} {before[3]}) {before[4]} -> {where}")
    verdict = "PASS" if share <= args.max_percent and not fixed_changed else "MISS"
    print(f"{verdict}  moved share {share:.3f}% (limit {args.max_percent}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
