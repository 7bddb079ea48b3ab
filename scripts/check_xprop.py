#!/usr/bin/env python3
"""No control output of the top is unknown after reset, in a four-state Icarus run."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/xprop/xprop_tb.v"
SRAM_MODEL = ROOT / "tests/xprop/fakeram7_256x32.v"


def cannot_run(message):
    print(f"check_xprop: cannot run: {message}")
    sys.exit(2)


def run(command, log):
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        cannot_run(f"{command[0]} exited with {result.returncode}; see {log}\n  " + "\n  ".join(tail))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/kirtle_bsf.json")
    parser.add_argument("--files", nargs="+", help="design sources in place of the design file's")
    parser.add_argument("--top", help="top module, needed with --files")
    parser.add_argument("--out", default="build/xprop")
    arguments = parser.parse_args()

    if arguments.files:
        if not arguments.top:
            cannot_run("--files needs --top")
        files, top = arguments.files, arguments.top
    else:
        try:
            design = json.loads((ROOT / arguments.design).read_text())
            files, top = design["files"], design["top"]
        except (OSError, ValueError, KeyError) as error:
            cannot_run(f"{arguments.design}: {error}")
    if missing := [name for name in files if not (ROOT / name).is_file()]:
        cannot_run(f"missing sources: {', '.join(missing)}")

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    cell_liberty = platform / "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    cell_models = platform / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    for needed in (HARNESS, SRAM_MODEL, cell_liberty, cell_models):
        if not needed.is_file():
            cannot_run(f"missing {needed}")

    out = ROOT / arguments.out / top
    out.mkdir(parents=True, exist_ok=True)

    # Elaboration
    # Icarus does not read every construct of the RTL, so Yosys elaborates it to plain Verilog first. Registers
    # keep no initial value, so they start as X. write_verilog has no form for $bwmux, which simplemap splits into bit muxes.
    elaborated = out / "elaborated.v"
    script = "; ".join([
        f"read_liberty -lib {cell_liberty}",
        f"read_verilog -lib {SRAM_MODEL}",
        f"read_slang {' '.join(files)} --top {top}",
        "proc",
        "simplemap t:$bwmux",
        f"write_verilog -noattr {elaborated}",
    ])
    run(["yosys", "-m", "slang", "-q", "-p", script], out / "yosys.log")

    # Simulation
    image = out / "xprop.vvp"
    run(["iverilog", "-g2012", f"-DXPROP_TOP={top}", "-s", "xprop_tb", "-o", str(image),
         str(HARNESS), str(SRAM_MODEL), str(elaborated), str(cell_models)], out / "iverilog.log")
    run(["vvp", "-n", str(image)], out / "vvp.log")

    lines = (out / "vvp.log").read_text().splitlines()
    unknown = [line for line in lines if line.startswith("XPROP unknown")]
    summary = [re.match(r"XPROP checked (\d+) core cycles, (\d+) unknown samples", line) for line in lines]
    summary = [match for match in summary if match]
    if not summary:
        cannot_run(f"the run printed no summary; see {out / 'vvp.log'}")
    cycles, samples = int(summary[-1].group(1)), int(summary[-1].group(2))
    if cycles == 0:
        cannot_run("no cycle was watched")

    print(f"check_xprop: {top}: key_ready, load_ready, out_valid, out_mask, reg_ack and scan_out "
          f"over {cycles} core cycles from the last of reset on: {samples} unknown samples")
    for line in unknown[:5]:
        print(f"  {line}")
    if samples:
        print("check_xprop: FAIL")
        return 1
    print("check_xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
