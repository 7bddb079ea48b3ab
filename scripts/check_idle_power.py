#!/usr/bin/env python3
"""Standard-cell power in the idle window of the workload against its load window."""

import argparse
import re
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

IDLE_LIMIT_PCT = 15.0
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
WINDOWS = ("load", "idle")


class CannotRun(Exception):
    pass


def bench_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*FIGURE\s+(\w+)\s+([-+\d.eE]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


def split_vcd(path, windows, folder):
    """Write one VCD for each window (start and end in ns), rebased to 0 and opening with every value at its start."""
    with open(path) as stream:
        header = []
        for line in stream:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise CannotRun(f"{path} has no $enddefinitions")
        scale = re.search(r"\$timescale\s+(\d+)\s*([a-z]+)\s+\$end", "".join(header))
        if not scale or scale.group(2) not in TIME_UNITS:
            raise CannotRun(f"{path} has no timescale that can be read")
        ticks_per_ns = 1.0 / (int(scale.group(1)) * TIME_UNITS[scale.group(2)])

        pending = {name: (round(start * ticks_per_ns), round(end * ticks_per_ns)) for name, (start, end) in windows.items()}
        open_files, values, now = {}, {}, 0
        files = {name: folder / f"{name}.vcd" for name in windows}

        def advance(time):
            for name, (start, end) in list(pending.items()):
                if name not in open_files and time > start:
                    output = open(files[name], "w")
                    output.writelines(header)
                    output.write("#0\n$dumpvars\n")
                    output.writelines(f"{value}\n" for value in values.values())
                    output.write("$end\n")
                    open_files[name] = output
                if name in open_files:
                    if time >= end:
                        open_files.pop(name).write(f"#{end - start}\n")
                        del pending[name]
                    else:
                        open_files[name].write(f"#{time - start}\n")

        tokens = (token for line in stream for token in line.split())
        for token in tokens:
            if token.startswith("#"):
                time = int(token[1:])
                if time < now:
                    raise CannotRun(f"{path}: time goes back to {token}")
                now = time
                advance(now)
                if not pending:
                    break
                continue
            if token == "$comment":
                while next(tokens) != "$end":
                    pass
                continue
            if token.startswith("$"):
                continue
            if token[0] in "bBrR":
                change = f"{token} {next(tokens)}"
                identifier = change.split()[1]
            elif token[0] in "01xXzZ":
                change, identifier = token, token[1:]
            else:
                raise CannotRun(f"{path}: unparsed value change '{token}' at time {now}")
            values[identifier] = change
            for output in open_files.values():
                output.write(change + "\n")

    for output in open_files.values():
        output.close()
    if pending:
        raise CannotRun(f"{path} ends at {now / ticks_per_ns:g} ns, before the end of the {', '.join(pending)} window")
    return files


def power(arguments, vcd, folder):
    """Total and SRAM power in watts, from one OpenSTA run on one window."""
    script = [f"read_liberty {liberty}" for liberty in arguments.liberty]
    script += [f"read_verilog {netlist}" for netlist in arguments.netlist]
    script += [f"link_design {arguments.top}"]
    script += [f"read_sdc {sdc}" for sdc in arguments.sdc]
    for spef in arguments.spef or []:
        instance, _, name = spef.rpartition("=")
        script.append(f"read_spef -path {instance} {name}" if instance else f"read_spef {name}")
    script += [
        f"read_vcd -scope {arguments.scope} {vcd}",
        "report_activity_annotation",
        "report_power -digits 8",
        f'set macros [get_cells -quiet -hierarchical -filter "ref_name =~ {arguments.macro}"]',
        'puts "MACROS [llength $macros]"',
        "if {[llength $macros]} { report_power -instances $macros -digits 8 }",
    ]
    tcl = folder / f"{vcd.stem}.tcl"
    tcl.write_text("\n".join(script) + "\n")
    log = folder / f"{vcd.stem}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_splash", "-exit", str(tcl)], stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text()
    if result.returncode != 0 or re.search(r"^Error", text, re.M):
        raise CannotRun(f"sta failed on the {vcd.stem} window (exit {result.returncode}); see {log}")

    number = r"([-+\d.eE]+)"
    total = re.search(rf"^Total\s+{number}\s+{number}\s+{number}\s+{number}", text, re.M)
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    macros = re.search(r"^MACROS (\d+)", text, re.M)
    if not (total and annotated and unannotated and macros):
        raise CannotRun(f"the {vcd.stem} report lacks a power total, an annotation count or a macro count; see {log}")
    rows = re.findall(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)\s*$", text, re.M)
    if len(rows) != int(macros.group(1)):
        raise CannotRun(f"the {vcd.stem} report has {len(rows)} macro rows for {macros.group(1)} macros; see {log}")
    return {
        "total": float(total.group(4)),
        "macros": sum(float(row[3]) for row in rows),
        "macro_count": len(rows),
        "annotated": int(annotated.group(1)),
        "pins": int(annotated.group(1)) + int(unannotated.group(1)),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist (repeatable)")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file (repeatable)")
    parser.add_argument("--sdc", action="append", required=True)
    parser.add_argument("--spef", action="append", help="SPEF file, or INSTANCE=FILE for a block (repeatable)")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the top's scope in the VCD, as tb/dut")
    parser.add_argument("--bench-log", help="workload log with the FIGURE lines of both windows")
    parser.add_argument("--load-ns", nargs=2, type=float, metavar=("START", "END"))
    parser.add_argument("--idle-ns", nargs=2, type=float, metavar=("START", "END"))
    parser.add_argument("--macro", default="fakeram7_*", help="master pattern whose power is left out")
    parser.add_argument("--out", help="folder for the window VCDs, scripts and logs")
    arguments = parser.parse_args()

    try:
        inputs = [*arguments.netlist, *arguments.liberty, *arguments.sdc, arguments.vcd,
                  *(spef.rpartition("=")[2] for spef in arguments.spef or [])]
        if missing := [name for name in inputs if not Path(name).is_file()]:
            raise CannotRun(f"missing {', '.join(missing)}")

        figures = bench_figures(arguments.bench_log) if arguments.bench_log else {}
        windows = {}
        for name in WINDOWS:
            given = getattr(arguments, f"{name}_ns")
            keys = (f"{name}_start_ns", f"{name}_end_ns")
            if not given and all(key in figures for key in keys):
                given = [figures[key] for key in keys]
            if not given:
                raise CannotRun(f"the {name} window is not given (--{name}-ns, or {' and '.join(keys)} in --bench-log)")
            if given[1] <= given[0]:
                raise CannotRun(f"the {name} window ends before it starts: {given[0]:g} to {given[1]:g} ns")
            windows[name] = tuple(given)

        folder = Path(arguments.out or tempfile.mkdtemp(prefix="idle_power_"))
        folder.mkdir(parents=True, exist_ok=True)
        files = split_vcd(arguments.vcd, windows, folder)
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(zip(WINDOWS, pool.map(lambda name: power(arguments, files[name], folder), WINDOWS)))
        for name, result in results.items():
            if result["annotated"] == 0:
                raise CannotRun(f"no pin of {arguments.top} matched the VCD in the {name} window; check --scope")
        cells = {name: result["total"] - result["macros"] for name, result in results.items()}
        if cells["load"] <= 0:
            raise CannotRun(f"the load window gives no standard-cell power ({cells['load']:g} W)")
    except (CannotRun, OSError, StopIteration, ValueError) as error:
        print(f"check_idle_power: cannot run: {error}")
        return 2

    share = 100.0 * cells["idle"] / cells["load"]
    print(f"check_idle_power: {arguments.top}, standard-cell power without {results['load']['macro_count']} "
          f"{arguments.macro} macros, in folder {folder}")
    for name in WINDOWS:
        result = results[name]
        print(f"  {name} {windows[name][0]:g} to {windows[name][1]:g} ns: {1e3 * cells[name]:.4g} mW "
              f"(total {1e3 * result['total']:.4g} mW, macros {1e3 * result['macros']:.4g} mW, "
              f"{result['annotated']} of {result['pins']} pins from the VCD)")
    if share > IDLE_LIMIT_PCT:
        print(f"check_idle_power: FAIL: idle is {share:.1f}% of load, above {IDLE_LIMIT_PCT:g}%")
        return 1
    print(f"check_idle_power: PASS: idle is {share:.1f}% of load, at most {IDLE_LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
