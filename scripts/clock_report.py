#!/usr/bin/env python3
"""Clock insertion delay and skew of the partition alone, the top's own registers and the flat design."""
import argparse
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import ROOT, CORNERS, SRAM, CannotRun, add_level_options, corner_liberty, level_files, link_tcl

PERIOD_PS = 889
SPREAD_LIMIT_PS = 0.05 * PERIOD_PS
CLOCK = "core_clk"
UNTIMED_INPUTS = ("core_clk", "reg_clk", "scan_en", "test_mode")

# Arrivals of the core clock's edge at every register, and the registers on port paths
ARRIVAL_TCL = """
foreach pin [all_registers -clock_pins] {
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {"CLOCK" ni $clocks} continue
    set cell [get_cells -of_objects $pin]
    puts "ARRIVAL [get_full_name $pin] [get_property $cell ref_name] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]"
}

# A port register is one whose port path is budgeted against its own clock: a path from an input delay
# on CLOCK to a register on CLOCK, or from such a register to an output delay on CLOCK. Paths from the
# register port (reg_clk) into the core domain are bounded crossings, not budgets, and do not count.
proc clock_name {clock} { expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]} }
set inputs [get_ports * -filter "direction == input"]
set inputs [lsearch -all -inline -not -regexp [lmap port $inputs { get_name $port }] {^(UNTIMED)$}]
foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -from [get_ports $inputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[clock_name [get_property $path startpoint_clock]] ne "CLOCK"} continue
        puts "PORT [get_full_name [$path pin]]"
    }
    foreach path [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[clock_name [get_property $path endpoint_clock]] ne "CLOCK"} continue
        puts "PORT [get_full_name [get_property $path startpoint]]"
    }
}
puts "CLOCK done"
""".replace("CLOCK\" ni", f"{CLOCK}\" ni").replace("ne \"CLOCK\"", f"ne \"{CLOCK}\"").replace("UNTIMED", "|".join(UNTIMED_INPUTS))


def session(arguments, level, corner):
    folder = arguments.out / f"{level}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    top, partition, spef = level_files(arguments, corner)
    liberty = corner_liberty(arguments.liberty_folder, corner)
    if level == "dim_probe":
        netlists = [partition]
        spef = {"": spef["u_dim0"]} if spef else {}
    else:
        netlists = [partition, top]
    script = link_tcl(liberty, netlists, level, spef, ROOT / f"constraints/{level}.sdc", "func", arguments.sdc_override)
    (folder / "clock.tcl").write_text(script + ARRIVAL_TCL + "exit\n")
    log = folder / "clock.log"
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(folder / "clock.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    if result.returncode != 0 or "CLOCK done" not in text:
        raise CannotRun(f"sta failed on {level} at {corner} (exit {result.returncode}); see {log}")
    arrivals = {}
    for pin, cell, early, late in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+) (\S+)", text, re.M):
        if cell.startswith("ICG"):
            continue
        arrivals[pin.rsplit("/", 1)[0]] = (cell == SRAM, (float(early) + float(late)) / 2)
    ports = {pin.rsplit("/", 1)[0] for pin in re.findall(r"^PORT (\S+)", text, re.M)}
    if not arrivals:
        raise CannotRun(f"no register on {CLOCK} in {log}")
    return arrivals, ports & set(arrivals)


def figures(arrivals, members, ports):
    """Latency range and mean of the registers, the SRAM clock pins' range, and the port registers' spread."""
    registers = [arrivals[name][1] for name in members if not arrivals[name][0]]
    memories = [arrivals[name][1] for name in members if arrivals[name][0]] or [float("nan")]
    mean = sum(registers) / len(registers)
    spread = max(abs(arrivals[name][1] - mean) for name in ports) if ports else 0.0
    return (len(registers), min(registers), max(registers), mean, max(registers) - min(registers),
            min(memories), max(memories), len(ports), spread)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_level_options(parser)
    parser.add_argument("--sdc-override", action="append", default=[], help="SDC read after each level's (repeatable)")
    arguments = parser.parse_args()
    arguments.sdc_override = [Path(path).resolve() for path in arguments.sdc_override]

    corners = arguments.corner or list(CORNERS)
    sessions = [(level, corner) for corner in corners for level in ("dim_probe", "kirtle_bsf")]
    try:
        for path in arguments.sdc_override:
            if not path.is_file():
                raise CannotRun(f"missing {path}")
        with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            results = dict(zip(sessions, pool.map(lambda item: session(arguments, *item), sessions)))
    except CannotRun as error:
        print(f"CANNOT RUN  clock report: {error}")
        return 2

    failed = False
    print(f"{CLOCK} in ps, arrival midway between early and late; port registers judged against "
          f"{SPREAD_LIMIT_PS:.0f} ps around their level's mean")
    print(f"{'scope':22} {'corner':6} {'registers':>9} {'min':>7} {'max':>7} {'mean':>7} {'skew':>6} "
          f"{'SRAM min':>8} {'SRAM max':>8} {'ports':>5} {'spread':>6}")
    for corner in corners:
        alone, alone_ports = results[("dim_probe", corner)]
        flat, top_ports = results[("kirtle_bsf", corner)]
        top_own = [name for name in flat if not name.startswith("u_dim")]
        boundary = {f"u_dim{index}/{name}" for index in range(8) for name in alone_ports} & set(flat)
        scopes = [
            ("partition alone", alone, list(alone), alone_ports),
            ("top's own registers", flat, top_own, top_ports),
            ("flat", flat, list(flat), top_ports | boundary),
        ]
        for scope, arrivals, members, ports in scopes:
            count, low, high, mean, skew, memory_low, memory_high, port_count, spread = figures(arrivals, members, ports)
            print(f"{scope:22} {corner:6} {count:9d} {low:7.1f} {high:7.1f} {mean:7.1f} {skew:6.1f} "
                  f"{memory_low:8.1f} {memory_high:8.1f} {port_count:5d} {spread:6.1f}")
            if spread > SPREAD_LIMIT_PS:
                print(f"MISS  port register spread, {scope} at {corner}: {spread:.1f} ps > {SPREAD_LIMIT_PS:.0f} ps")
                failed = True
    if failed:
        return 1
    print(f"PASS  clock report: port registers within {SPREAD_LIMIT_PS:.0f} ps of the mean at every level and corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
