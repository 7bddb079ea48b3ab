#!/usr/bin/env python3
"""Workload run of the testbench on netlists or RTL, with a VCD of the design under test."""
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests" / "power"
BENCH = ROOT / "tb" / "kirtle_bsf_tb.sv"
FIGURES = ("rows_per_cycle", "load_start_ns", "load_end_ns", "idle_start_ns", "idle_end_ns")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


class CannotRun(Exception):
    pass


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CannotRun(f"{command[0]} failed (exit {result.returncode}); see {log}")


def write_cell_models(sources, liberty_folder, out):
    """Cell models from the typical Liberty by Yosys, with the clock gates and physical cells written here."""
    liberty = sorted(liberty_folder.glob("asap7sc7p5t_*_*VT_TT_nldm_2*.lib*"))
    liberty = [path for path in liberty if "_SRAM_" not in path.name]
    if not liberty:
        raise CannotRun(f"no typical Liberty in {liberty_folder}")
    models = out / "cells.v"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    commands.append(f"write_verilog -noattr {models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], out / "cells.log")

    # Only the cells in use are kept, since Verilator makes every module that nothing instantiates a top.
    written = dict(re.findall(r"^module\s+(\w+)(.*?^endmodule\n)", models.read_text(), re.M | re.S))
    defined = set()
    used = set()
    for source in sources:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", source.read_text(), re.M))
        used |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", source.read_text()))

    # Yosys writes no clock gate, whose Liberty is a state table, and no cell without pins.
    # Cell internals are left out of the VCD: the nets at their pins are the netlist's own.
    text = "/* verilator tracing_off */\n"
    for name in sorted(used - defined):
        if name.startswith("ICG"):
            text += CLOCK_GATE.format(name=name)
        elif name in written:
            text += f"module {name}{written[name]}"
        elif name.startswith(PHYSICAL):
            text += f"module {name} ();\nendmodule\n"
        else:
            raise CannotRun(f"no model for cell {name}")
    models.write_text(text)
    return models


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[], help="final netlist of a level (repeatable)")
    parser.add_argument("--design", help="design JSON whose RTL stands in for the netlists")
    parser.add_argument("--bench", default=str(BENCH), help="testbench source, by default the base revision's")
    parser.add_argument("--plusarg", action="append", default=[], help="extra plusarg of the run, as +revision=xor (repeatable)")
    parser.add_argument("--liberty-folder", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                                 "platforms/asap7/lib/NLDM"))
    parser.add_argument("--period-ns", default="0.889")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/power")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.design:
            design = json.loads(Path(arguments.design).read_text())
            sources = [ROOT / name for name in design["files"]]
        else:
            sources = [Path(name).resolve() for name in arguments.netlist]
        if not sources:
            raise CannotRun("give --netlist or --design")
        bench = Path(arguments.bench).resolve()
        for path in [*sources, bench]:
            if not path.is_file():
                raise CannotRun(f"missing {path}")

        # Build
        started = time.time()
        models = write_cell_models(sources, Path(arguments.liberty_folder), out)
        files = [models, *sources, HARNESS / "fakeram7_256x32.v", bench, HARNESS / "workload_dump.v"]
        # Synthesis names most nets with a leading underscore, which Verilator leaves out of the trace unless told.
        run(["verilator", "--binary", "--trace", "--trace-underscore", "-O1", "-j", str(arguments.threads), "--build-jobs", str(arguments.threads),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "--trace-max-array", "32",
             "-Mdir", str(out / "obj"), "-o", "workload", *map(str, files)], out / "build.log")
        built = time.time()

        # Workload
        log = out / "workload.log"
        vcd = out / "workload.vcd"
        vcd.unlink(missing_ok=True)
        run([str(out / "obj" / "workload"), "+test=workload", f"+period_ns={arguments.period_ns}", f"+vcd={vcd}",
             *arguments.plusarg], log)
        finished = time.time()
    except CannotRun as error:
        print(f"CANNOT RUN  power workload: {error}")
        return 2

    text = log.read_text()
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    missing = [name for name in FIGURES if name not in figures]
    if not vcd.is_file() or vcd.stat().st_size == 0:
        print(f"CANNOT RUN  power workload: no VCD at {vcd}")
        return 2
    if missing:
        print(f"CANNOT RUN  power workload: no FIGURE {' '.join(missing)} in {log}")
        return 2
    windows = " ".join(f"{name} {figures[name]}" for name in FIGURES[1:])
    print(f"power workload: bench {arguments.bench}" + "".join(f" {plusarg}" for plusarg in arguments.plusarg))
    print(f"power workload: build {built - started:.0f} s, run {finished - built:.0f} s, "
          f"VCD {vcd.stat().st_size / 1e6:.1f} MB, {windows}")
    print(f"FIGURE rows_per_cycle {figures['rows_per_cycle']}")
    if "BENCH PASS" not in text:
        print(f"MISS  power workload: the bench did not pass; see {log}")
        return 1
    print("PASS  power workload: bench passed, VCD and windows written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
