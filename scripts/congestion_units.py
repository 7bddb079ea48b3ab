#!/usr/bin/env python3
"""Which units' cells fill a region of a placed block, and which nets cross a vertical cut through it."""

import argparse
import collections
import re
import sys
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "ASYNC", "DLL", "DHL", "ICG", "fakeram")


def unit_of_name(name):
    name = name.replace("\\", "")
    match = re.match(r"[A-Za-z_]\w*(\.g_\w+\[\d+\])?", name)
    return match.group(0) if match else name


def read(folder):
    masters, where = {}, {}
    for line in (folder / "cells.tsv").read_text().splitlines():
        name, master, x, y, _area, _pins = line.split("\t")
        masters[name] = master
        where[name] = (float(x), float(y))
    nets = {}
    pins_of = collections.defaultdict(list)
    for line in (folder / "nets.tsv").read_text().splitlines():
        fields = line.split("\t")
        pins = []
        for field in fields[1:]:
            inst, master, output, x, y = field.split("|")
            pins.append((inst, output == "1", float(x), float(y)))
            pins_of[inst].append((fields[0], output == "1"))
        nets[fields[0]] = pins
    if not masters or not nets:
        sys.exit(f"no cells or nets in {folder}")
    return masters, where, nets, pins_of


def unit_finder(masters, nets, pins_of):
    """A register's unit from its name; any other cell takes the unit of the registers it drives, within six stages."""
    cache = {}

    def unit(inst):
        if inst == "PORT":
            return "port"
        if masters.get(inst, "").startswith(SEQUENTIAL):
            return unit_of_name(inst)
        if inst in cache:
            return cache[inst]
        found = collections.Counter()
        frontier, seen = [inst], {inst}
        for _ in range(6):
            following = []
            for cell in frontier:
                for net, output in pins_of[cell]:
                    if not output:
                        continue
                    for load, load_output, _x, _y in nets[net]:
                        if load in seen or load_output:
                            continue
                        seen.add(load)
                        if load == "PORT":
                            found["port"] += 1
                        elif masters.get(load, "").startswith(SEQUENTIAL):
                            found[unit_of_name(load)] += 1
                        else:
                            following.append(load)
            if found:
                break
            frontier = following
        cache[inst] = found.most_common(1)[0][0] if found else "unknown"
        return cache[inst]

    return unit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path, help="folder with cells.tsv and nets.tsv from dump_placement.tcl")
    parser.add_argument("--region", nargs=4, type=float, action="append", default=[],
                        metavar=("X0", "X1", "Y0", "Y1"), help="region in um whose cells are counted by unit")
    parser.add_argument("--cut", type=float, action="append", default=[], help="x of a vertical cut in um")
    parser.add_argument("--top", type=int, default=12)
    arguments = parser.parse_args()

    masters, where, nets, pins_of = read(arguments.folder)
    unit = unit_finder(masters, nets, pins_of)
    for x0, x1, y0, y1 in arguments.region:
        counts = collections.Counter(unit(name) for name, (x, y) in where.items()
                                     if x0 <= x < x1 and y0 <= y < y1 and not masters[name].startswith(("TAP", "FILL")))
        print(f"region x {x0:g}-{x1:g} y {y0:g}-{y1:g}: {sum(counts.values())} cells")
        for name, count in counts.most_common(arguments.top):
            print(f"  {count:5d} {name}")
    for cut in arguments.cut:
        crossing = collections.Counter()
        for pins in nets.values():
            xs = [pin[2] for pin in pins]
            if len(pins) < 2 or not min(xs) < cut < max(xs):
                continue
            drivers = [pin[0] for pin in pins if pin[1]] or ["PORT"]
            loads = collections.Counter(unit(pin[0]) for pin in pins if not pin[1])
            crossing[(unit(drivers[0]), loads.most_common(1)[0][0] if loads else "none")] += 1
        print(f"nets across x = {cut:g}: {sum(crossing.values())}")
        for (source, target), count in crossing.most_common(arguments.top):
            print(f"  {count:5d} {source} -> {target}")


if __name__ == "__main__":
    main()
