#!/usr/bin/env python3
"""Flat timing of the top with every partition netlist linked under its instances: setup, hold and the
cells' slew limits, in each mode at each corner."""
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = [f"u_dim{index}" for index in range(8)]
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
SRAM = "fakeram7_256x32"


class CannotRun(Exception):
    pass


def corner_liberty(folder, corner):
    """One Liberty file per cell family and threshold voltage, the oldest release where two are kept."""
    chosen = {}
    for path in sorted(folder.glob("asap7sc7p5t_*_nldm_*.lib*")):
        match = re.match(rf"asap7sc7p5t_([A-Z]+)_(R|L|SL)VT_{corner}_nldm_\d+\.lib", path.name)
        if match:
            chosen.setdefault(match.groups(), path)
    sram = folder / f"{SRAM}.lib"
    if not chosen or not sram.is_file():
        raise CannotRun(f"no {corner} Liberty in {folder}")
    return [*chosen.values(), sram]


def add_level_options(parser):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--top-out", default="build/signoff/kirtle_bsf", help="sign-off folder of the top")
    parser.add_argument("--partition-out", default="build/signoff/dim_probe", help="sign-off folder of the partition")
    parser.add_argument("--top-netlist", help="instead of TOP_OUT/layout/final.v")
    parser.add_argument("--partition-netlist", help="instead of PARTITION_OUT/layout/final.v")
    parser.add_argument("--spef-name", default="{corner}.spef", help="file in OUT/parasitics, with {corner}")
    parser.add_argument("--no-spef", action="store_true", help="time without parasitics (placed netlists)")
    parser.add_argument("--liberty-folder", type=Path, default=flow_home / "platforms/asap7/lib/NLDM")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS), help="default: both")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)


def level_files(arguments, corner):
    """Netlists and SPEF of both levels at one corner, each checked to exist."""
    top = Path(arguments.top_netlist or Path(arguments.top_out) / "layout/final.v")
    partition = Path(arguments.partition_netlist or Path(arguments.partition_out) / "layout/final.v")
    spef = {}
    if not arguments.no_spef:
        name = arguments.spef_name.format(corner=corner)
        spef[""] = Path(arguments.top_out) / "parasitics" / name
        for instance in PARTITIONS:
            spef[instance] = Path(arguments.partition_out) / "parasitics" / name
    for path in [top, partition, *spef.values()]:
        if not path.is_file():
            raise CannotRun(f"missing {path}")
    return top.resolve(), partition.resolve(), {instance: path.resolve() for instance, path in spef.items()}


# The top's port budgets count from the mean clock arrival at its own registers (at_mean_arrival in the
# SDC). Linked flat, the partitions' registers join that mean and move the reference (the load inputs
# read -76.6 ps against the top's own -6.7 ps on the top of d19aa08). The flat session therefore reads a
# copy of the top's SDC in which each at_mean_arrival call takes the mean over the top's own registers,
# the ones outside the partition instances, with the sign-off helper's own latency and edge procedures.
FLAT_REFERENCE_TCL = """
proc flat_mean_arrival {clock} {
    set name [sta::get_name [sta::get_clock_error clock $clock]]
    if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
        puts "FLAT reference $name ideal"
        return [list -clock $name]
    }
    set_propagated_clock [get_clocks $name]
    set all [::clock_arrival::latencies]
    if {![dict exists $all $name]} { error "flat_mean_arrival: $name reaches no register" }
    set own {}
    dict for {pin corners} [dict get $all $name] {
        if {[regexp {^u_dim[0-9]+/} [sta::get_full_name $pin]]} continue
        dict set own $pin $corners
    }
    if {![dict size $own]} { error "flat_mean_arrival: $name reaches none of the top's own registers" }
    set times {}
    dict for {pin corners} $own { dict for {corner time} $corners { dict lappend times $corner $time } }
    set means [dict map {corner values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $name]} continue
        set off 0
        dict for {corner time} [dict get $rising $name] { set off [expr {max($off, abs($time - [dict get $means $corner]))}] }
        lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} { error "flat_mean_arrival: $name reaches the top's registers only inverted" }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
    puts "FLAT reference $name $label ([dict size $own] own registers)"
    return [list -clock $name -reference_pin $pin]
}
"""


def flat_sdc(sdc, folder):
    """A copy of the top's SDC whose port budgets count from the mean over the top's own registers."""
    text = sdc.read_text()
    calls = len(re.findall(r"\[at_mean_arrival ", text))
    anchor = "source /opt/signoff/sdc.tcl\n"
    if not calls or anchor not in text:
        raise CannotRun(f"{sdc} has no at_mean_arrival budget after sourcing the sign-off helper")
    text = text.replace(anchor, anchor + FLAT_REFERENCE_TCL, 1).replace("[at_mean_arrival ", "[flat_mean_arrival ")
    copy = folder / f"flat_{sdc.name}"
    copy.write_text(f"# Generated by scripts/flat_timing.py from {sdc.name}: budgets from the top's own registers\n" + text)
    return copy


def link_tcl(liberty, netlists, top, spef, sdc, mode, extra_sdc=(), ideal=False):
    """Tcl that links a level, reads its parasitics and constraints, and propagates the clocks unless ideal."""
    lines = [f"read_liberty {path}" for path in liberty]
    lines += [f"read_verilog {path}" for path in netlists]
    lines.append(f"link_design {top}")
    for instance, path in spef.items():
        lines.append(f"read_spef -path {instance} {path}" if instance else f"read_spef {path}")
    lines += [
        f"set ::env(SIGNOFF_MODE) {mode}",
        f"set ::clock_tree_built {0 if ideal else 1}",
        f"read_sdc {sdc}",
    ]
    lines += [f"read_sdc {path}" for path in extra_sdc]
    lines += [
        "unset_propagated_clock [all_clocks]" if ideal else "set_propagated_clock [all_clocks]",
        "# The SRAM has a typical view only, so it is derated twice as much as the cells.",
        f"set_timing_derate -early 0.90 -cell_delay [get_lib_cells */{SRAM}]",
        f"set_timing_derate -late 1.10 -cell_delay [get_lib_cells */{SRAM}]",
    ]
    return "\n".join(lines) + "\n"


REPORT_TCL = """
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

puts "FLAT setup_wns [ns [sta::worst_slack_cmd max]]"
puts "FLAT setup_tns [ns [sta::total_negative_slack_cmd max]]"
puts "FLAT hold_wns [ns [sta::worst_slack_cmd min]]"

# Worst paths into and out of the partitions
foreach direction {input output} {
    set boundary [get_pins {PARTITION_PINS} -filter "direction == $direction"]
    foreach side {max min} {
        foreach path [find_timing_paths -path_delay $side -through $boundary -group_path_count 2 -endpoint_path_count 1] {
            puts "FLAT crossing $direction $side [ns [$path slack]] [get_full_name [get_property $path startpoint]] [get_full_name [$path pin]]"
        }
    }
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::out/max.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::out/min.rpt
# Slew against the cells' own limits, flat: a partition's input buffer sees the top's wire to its pin,
# which neither level's sign-off reads against that buffer's limit.
report_check_types -max_slew -violators > $::out/slew.rpt
puts "FLAT done"
"""

SLEW_LINE = re.compile(r"^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \(VIOLATED\)$")


def slew_violations(report):
    """Pins over their slew limit in a report_check_types -max_slew -violators report, as (pin, limit,
    slew) in the report's time unit (the first Liberty's, ps). Any other line than the header stops."""
    if not report.is_file():
        raise CannotRun(f"missing {report}")
    pins = []
    for line in report.read_text().splitlines():
        line = line.strip()
        if not line or line == "max slew" or line.startswith("Pin ") or set(line) == {"-"}:
            continue
        match = SLEW_LINE.match(line)
        if not match:
            raise CannotRun(f"unparsed line in {report}: {line}")
        pins.append((match.group(1), float(match.group(2)), float(match.group(3))))
    return pins


def run_session(arguments, mode, corner):
    folder = arguments.out / f"{mode}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)
    top, partition, spef = level_files(arguments, corner)
    liberty = corner_liberty(arguments.liberty_folder, corner)
    script = f"set ::out {folder}\n"
    sdc = flat_sdc(ROOT / "constraints/kirtle_bsf.sdc", folder)
    script += link_tcl(liberty, [partition, top], "kirtle_bsf", spef, sdc, mode,
                       [Path(path).resolve() for path in arguments.sdc_override], arguments.ideal_clocks)
    script += REPORT_TCL.replace("PARTITION_PINS", " ".join(f"{instance}/*" for instance in PARTITIONS))
    (folder / "flat.tcl").write_text(script + "exit\n")
    log = folder / "flat.log"
    with open(log, "w") as stream:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(folder / "flat.tcl")],
                                stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT)
    text = log.read_text()
    if result.returncode != 0 or "FLAT done" not in text:
        raise CannotRun(f"sta failed in {mode} at {corner} (exit {result.returncode}); see {log}")
    if not re.search(r"^FLAT reference core_clk ", text, re.M):
        raise CannotRun(f"no port-budget reference for core_clk in {log}")
    figures = dict(re.findall(r"^FLAT (setup_wns|setup_tns|hold_wns) (\S+)", text, re.M))
    if len(figures) != 3:
        raise CannotRun(f"no slack figures in {log}")
    crossings = re.findall(r"^FLAT crossing (input|output) (max|min) (\S+) (\S+) (\S+)", text, re.M)
    if not crossings:
        raise CannotRun(f"no timed path crosses a partition boundary in {log}")
    return {name: float(value) for name, value in figures.items()}, crossings, slew_violations(folder / "slew.rpt")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_level_options(parser)
    parser.add_argument("--mode", action="append", choices=MODES, help="default: both")
    parser.add_argument("--sdc-override", action="append", default=[], help="SDC read after the top's (repeatable)")
    parser.add_argument("--ideal-clocks", action="store_true", help="before the clock tree (placed netlists)")
    arguments = parser.parse_args()

    sessions = [(mode, corner) for mode in arguments.mode or MODES for corner in arguments.corner or CORNERS]
    try:
        for path in arguments.sdc_override:
            if not Path(path).is_file():
                raise CannotRun(f"missing {path}")
        with ThreadPoolExecutor(max_workers=arguments.threads) as pool:
            results = list(pool.map(lambda session: run_session(arguments, *session), sessions))
    except CannotRun as error:
        print(f"CANNOT RUN  flat timing: {error}")
        return 2

    failed = False
    print(f"{'mode':6} {'corner':6} {'setup WNS ns':>12} {'setup TNS ns':>12} {'hold WNS ns':>12}")
    for (mode, corner), (figures, crossings, slews) in zip(sessions, results):
        print(f"{mode:6} {corner:6} {figures['setup_wns']:12.3f} {figures['setup_tns']:12.3f} {figures['hold_wns']:12.3f}")
        for direction, side, slack, start, end in crossings:
            kind = "setup" if side == "max" else "hold "
            print(f"    {kind} {'into' if direction == 'input' else 'from'} a partition {float(slack):8.3f} ns  {start} -> {end}")
        for kind, slack in (("setup", figures["setup_wns"]), ("hold", figures["hold_wns"])):
            if slack < 0:
                print(f"MISS  flat {kind}/{mode}/{corner}: worst slack {slack:.3f} ns")
                failed = True
        if slews:
            pin, limit, slew = max(slews, key=lambda entry: entry[2] - entry[1])
            inside = sum(1 for entry in slews if re.match(r"u_dim\d+/", entry[0]))
            print(f"MISS  flat slew/{mode}/{corner}: {len(slews)} pins over their limit ({inside} inside a partition),"
                  f" worst {pin} {slew:.1f} ps against {limit:.1f} ps")
            failed = True
    if failed:
        return 1
    print("PASS  flat timing: no negative setup or hold slack and no pin over its slew limit in any mode at either corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
