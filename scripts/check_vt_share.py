#!/usr/bin/env python3
"""SLVT share of the standard cells at one level, from a netlist or a database."""

import argparse
import fnmatch
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "integer", "genvar"}
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s*(?:#\s*\(.*\))?\s*[A-Za-z_][\w$]*\s*(?:\[[^\]]*\])?\s*\(.*\)", re.S)


class CannotRun(Exception):
    pass


def netlist_masters(path, macros):
    """Leaf masters of the netlist's top module, with modules defined in the file expanded."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\\\S+", "escaped_name", text)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)(.*?)\bendmodule\b", text, re.S):
        statements = [statement.strip() for statement in match.group(2).split(";")[1:]]
        masters = Counter()
        for statement in filter(None, statements):
            if statement.split()[0] in DECLARATIONS:
                continue
            instance = INSTANCE.fullmatch(statement)
            if not instance:
                raise CannotRun(f"module {match.group(1)}: unparsed statement '{statement[:80]}'")
            masters[instance.group(1)] += 1
        modules[match.group(1)] = masters
    if not modules:
        raise CannotRun(f"{path} holds no module")

    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} top modules: {', '.join(tops)}")

    def flatten(name):
        leaves = Counter()
        for master, count in modules[name].items():
            if master in modules and not is_macro(master, macros):
                for leaf, leaf_count in flatten(master).items():
                    leaves[leaf] += count * leaf_count
            else:
                leaves[master] += count
        return leaves

    return tops[0], flatten(tops[0])


def database_masters(path):
    """Masters of the database's instances, listed by OpenROAD's Python."""
    command = ["openroad", "-python", "-exit", __file__, "--list-masters", str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    rows = [line.split() for line in result.stdout.splitlines() if line.startswith("MASTER ")]
    if result.returncode != 0 or not rows:
        raise CannotRun(f"openroad could not list the instances of {path} (exit {result.returncode}): "
                        + " ".join(result.stderr.split()[-30:]))
    top = next((line.split()[1] for line in result.stdout.splitlines() if line.startswith("BLOCK ")), path)
    return top, Counter({name: int(count) for _, name, count in rows})


def list_masters(path):
    from openroad import Design, Tech

    # The design holds no reference to its technology, so the technology must outlive it.
    technology = Tech()
    design = Design(technology)
    design.readDb(str(path))
    block = design.getBlock()
    print("BLOCK", block.getName())
    for name, count in Counter(instance.getMaster().getName() for instance in block.getInsts()).items():
        print("MASTER", name, count)


def is_macro(name, macros):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in macros)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="Verilog netlist or .odb")
    parser.add_argument("--macro", action="append", default=["fakeram7_*", "dim_probe"],
                        help="master pattern left out as a macro (repeatable)")
    parser.add_argument("--list-masters", action="store_true", help=argparse.SUPPRESS)
    arguments = parser.parse_args()

    if arguments.list_masters:
        list_masters(arguments.design)
        return 0

    try:
        if not Path(arguments.design).is_file():
            raise CannotRun(f"{arguments.design} does not exist")
        if arguments.design.endswith(".odb"):
            top, masters = database_masters(arguments.design)
        else:
            top, masters = netlist_masters(arguments.design, arguments.macro)

        cells, macros, physical, unknown = Counter(), 0, 0, []
        for master, count in masters.items():
            flavour = FLAVOUR.search(master)
            if is_macro(master, arguments.macro):
                macros += count
            elif master.startswith(PHYSICAL):
                physical += count
            elif flavour:
                cells[FLAVOURS[flavour.group(1)]] += count
            else:
                unknown.append(master)
        if unknown:
            raise CannotRun(f"masters that are neither ASAP7 cells nor macros: {', '.join(sorted(unknown)[:5])}")
        total = sum(cells.values())
        if total == 0:
            raise CannotRun(f"{arguments.design} holds no standard cell")
    except (CannotRun, OSError, UnicodeDecodeError) as error:
        print(f"check_vt_share: cannot run: {error}")
        return 2

    shares = {flavour: 100.0 * cells[flavour] / total for flavour in FLAVOURS.values()}
    print(f"check_vt_share: {top} ({arguments.design}): {total} standard cells, "
          f"left out {macros} macros and {physical} physical-only cells")
    print("  " + ", ".join(f"{flavour} {cells[flavour]} ({share:.1f}%)" for flavour, share in shares.items()))
    if shares["SLVT"] > SLVT_LIMIT_PCT:
        print(f"check_vt_share: FAIL: SLVT {shares['SLVT']:.1f}% is above {SLVT_LIMIT_PCT:g}%")
        return 1
    print(f"check_vt_share: PASS: SLVT {shares['SLVT']:.1f}% is at most {SLVT_LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
