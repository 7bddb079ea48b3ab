#!/usr/bin/env python3
"""Core reset at every point of a register access, on a port netlist with metastable flops."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HARNESS = ROOT / "tests/reg_port_meta/reg_port_meta_tb.sv"
FLOP_MODEL = ROOT / "tests/reg_port_meta/meta_flop.v"
PORT_SOURCES = [ROOT / "rtl/bit_sync.sv", ROOT / "rtl/reset_watch.sv"]
CORE_SOURCES = [ROOT / "rtl/bsf_registers.sv", ROOT / "rtl/bit_sync.sv", ROOT / "rtl/reset_sync.sv"]

MISS = 1
CANNOT_RUN = 2

# Times in ps, as the harness prints them
REG_PERIOD = 10_000
CORE_PERIOD = 889
# The shortest core reset allowed (three core cycles) and one of ten cycles
RESET_LOWS = (3 * CORE_PERIOD, 10 * CORE_PERIOD)
ACK_LIMIT = 8 * REG_PERIOD
# A flop of the port settles at random when D moved this close before the edge
SETUP = 25
# Falls of core_rst_n: every SWEEP_STEP from the rise of reg_req up to E, the
# edge that raises reg_ack in a run without a reset, and NEAR_EDGE before E
SWEEP_STEP = 1000
NEAR_EDGE = (10, 20)

WRITTEN = 0x6E
LEFT_ON_BUS = 0x55
PATTERN = 0xA5A5A5A5

# The access near which the core reset falls, by form
TARGET = {"write": 0, "read": 2}


class CannotRun(Exception):
    pass


def run(command, log, timeout=300):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=dict(os.environ, TMPDIR="/tmp"), timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{Path(command[0]).name} ran past {timeout} s; see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-5:]
        raise CannotRun(f"{Path(command[0]).name} exited with {result.returncode}; see {log}\n  " + "\n  ".join(tail))


def ns(picoseconds):
    return f"{picoseconds / 1000:.3f} ns"


# Netlist and image

def build(port, out):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
    cell_liberty = platform / "lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib"
    cell_models = platform / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    for tool in ("yosys", "iverilog", "vvp"):
        if not shutil.which(tool):
            raise CannotRun(f"{tool} is not installed")
    for needed in [port, HARNESS, FLOP_MODEL, cell_liberty, cell_models] + PORT_SOURCES + CORE_SOURCES:
        if not needed.is_file():
            raise CannotRun(f"missing {needed}")

    # Generic gates
    # Every flop of the port becomes a plain rising-edge flop with its reset and
    # enable as logic in front, and then the metastable model. The reset watch
    # cells stay ASAP7 instances.
    netlist = out / "bsf_reg_port.v"
    script = "; ".join([
        f"read_liberty -lib {cell_liberty}",
        f"read_slang {port} {' '.join(str(source) for source in PORT_SOURCES)} --top bsf_reg_port",
        "hierarchy -top bsf_reg_port",
        "synth -flatten -top bsf_reg_port",
        "dfflegalize -cell $_DFF_P_ 01",
        "opt_clean",
        "select -assert-min 1 t:$_DFF_P_",
        "chtype -map $_DFF_P_ meta_flop",
        "select -assert-none t:$_*DFF* t:$_*LATCH* t:$*dff* t:$*latch*",
        "stat",
        f"write_verilog -noattr {netlist}",
    ])
    run(["yosys", "-p", script], out / "yosys.log")
    flops = len(re.findall(r"^\s*meta_flop\s", netlist.read_text(), re.MULTILINE))

    image = out / "reg_port_meta.vvp"
    run(["iverilog", "-g2012", "-s", "reg_port_meta_tb", "-o", str(image), str(HARNESS), str(FLOP_MODEL),
         str(netlist)] + [str(source) for source in CORE_SOURCES] + [str(cell_models)],
        out / "iverilog.log")
    return image, flops


# Trace

class Trace:
    def __init__(self, path):
        self.path = path
        self.lines = path.read_text().splitlines()
        self.signals = {"reg_req": [(0, "0")], "core_rst_n": [(0, "0")]}
        self.accesses = {}
        self.data = {}
        self.core = []
        self.idle_data = []
        self.timeout = None
        self.end = None
        for line in self.lines:
            try:
                self.take(line)
            except (ValueError, IndexError):
                raise CannotRun(f"{path}: cannot read the line '{line}'")
        if self.end is None and self.timeout is None:
            raise CannotRun(f"{path} has neither an END nor a TIMEOUT line")
        if not self.accesses:
            raise CannotRun(f"{path} shows no access")

    def take(self, line):
        fields = line.split()
        if not fields:
            return
        if fields[0] == "T":
            history = self.signals.setdefault(fields[2], [])
            if not history or history[-1][1] != fields[3]:
                history.append((int(fields[1]), fields[3]))
        elif fields[0] == "ACCESS":
            self.accesses[int(fields[1])] = {"time": int(fields[2]), "write": fields[4] == "1",
                                             "addr": int(fields[6], 16), "wdata": int(fields[8], 16)}
        elif fields[0] == "DATA":
            self.data[int(fields[1])] = fields[3]
        elif fields[0] == "CORE":
            self.core.append({"time": int(fields[1]), "write": fields[3] == "1", "addr": fields[5],
                              "wdata": fields[7], "read": fields[9]})
        elif fields[0] == "IDLE_DATA":
            self.idle_data.append(line)
        elif fields[0] == "TIMEOUT":
            self.timeout = line
        elif fields[0] == "END":
            self.end = int(fields[1])

    def value(self, name, moment):
        """Settled value of a signal at the end of the time step at moment."""
        current = "x"
        for change, value in self.signals.get(name, []):
            if change > moment:
                break
            current = value
        return current

    def before(self, name, moment):
        return self.value(name, moment - 1)

    def rises(self, name):
        history = self.signals.get(name, [])
        return [moment for index, (moment, value) in enumerate(history)
                if value == "1" and (index == 0 or history[index - 1][1] != "1")]

    def window(self, index):
        start = self.accesses[index]["time"]
        later = [access["time"] for access in self.accesses.values() if access["time"] > start]
        return start, min(later) if later else (self.end or 1 << 62)

    def excerpt(self, start, stop):
        kept = []
        for line in self.lines:
            fields = line.split()
            if len(fields) < 3 or not fields[1].isdigit():
                continue
            moment = int(fields[1]) if fields[0] not in ("ACCESS", "DATA") else int(fields[2])
            if start <= moment <= stop:
                kept.append(line)
        return kept


def as_number(text):
    try:
        return int(text, 16)
    except ValueError:
        return None


# Judging

def same(core, access):
    return (core["write"] == access["write"] and as_number(core["addr"]) == access["addr"]
            and (not access["write"] or as_number(core["wdata"]) == access["wdata"]))


def judge(trace, form, target, edge=None, fall=None, low=None):
    """Outcome ('a', 'b' or None) and the problems of one run. Without fall it is a dry run.

    Outcome a: reg_ack took the acknowledge before the fall, or on an edge whose
    flops saw the fall inside their setup window; the reset clears the access,
    and the core must not perform it after the reset. Outcome b: reg_ack rose
    after core_rst_n rose; the core must have performed the access exactly once
    after the rise, before reg_ack, with the bus the host held."""
    problems = []
    acks = trace.rises("reg_ack")
    rise = fall + low if fall is not None else None

    if trace.timeout:
        problems.append(trace.timeout.replace("TIMEOUT ", "timeout at "))

    # Handshake order
    for moment in acks:
        if trace.value("reg_req", moment) != "1":
            problems.append(f"reg_ack rose at {ns(moment)} with reg_req low")
        if fall is not None and trace.value("core_rst_n", moment) != "1" and not 0 <= moment - fall < SETUP:
            problems.append(f"reg_ack rose at {ns(moment)} with core_rst_n low")
        if trace.value("request", moment + REG_PERIOD) != "0":
            problems.append(f"request to the core still high at {ns(moment + REG_PERIOD)}, "
                            f"an edge after reg_ack rose")
    first = min(access["time"] for access in trace.accesses.values())
    for moment in acks:
        if moment < first:
            problems.append(f"reg_ack rose at {ns(moment)} before any request")

    # Read data
    for line in trace.idle_data[:3]:
        problems.append("reg_rdata not 0 with reg_ack low: " + line.split(None, 1)[1])
    for moment, value in trace.signals.get("reg_rdata", []):
        if trace.before("reg_ack", moment) == "1" and trace.value("reg_ack", moment) == "1":
            problems.append(f"reg_rdata changed to {value} at {ns(moment)} while reg_ack was high")

    # Writes of what the host left on the bus
    for access in trace.core:
        if access["write"] and as_number(access["wdata"]) == LEFT_ON_BUS:
            problems.append(f"the core wrote 0x55 to address {access['addr']} at {ns(access['time'])}")

    # Each access
    outcome = None
    acknowledged_at = {}
    for index, access in sorted(trace.accesses.items()):
        start, stop = trace.window(index)
        own_acks = [moment for moment in acks if start <= moment < stop]
        performed = [core for core in trace.core if start <= core["time"] < stop]
        if not own_acks:
            problems.append(f"access {index} got no reg_ack")
            continue
        if len(own_acks) > 1:
            problems.append(f"access {index} got reg_ack {len(own_acks)} times, at "
                            + ", ".join(ns(moment) for moment in own_acks))
        acknowledged = acknowledged_at[index] = own_acks[0]
        rdata = trace.value("reg_rdata", acknowledged)
        if access["write"] and rdata.strip("0"):
            problems.append(f"reg_rdata {rdata} during the acknowledge of write {index}")

        if fall is None or index != target:
            if acknowledged - start > ACK_LIMIT:
                problems.append(f"access {index} acknowledged {ns(acknowledged - start)} after reg_req rose, "
                                "beyond 8 reg_clk cycles")
            if len(performed) != 1:
                problems.append(f"access {index} performed {len(performed)} times in the core")
            continue

        # The access across the reset. Performances between the fall and the
        # rise come before the reset reaches the logic, and the reset clears them.
        after_rise = [core for core in performed if core["time"] > rise]
        if acknowledged - fall < SETUP:
            outcome = "a"
            for core in after_rise:
                problems.append(f"outcome a, but the core performed the access again after the reset, "
                                f"at {ns(core['time'])}")
        elif acknowledged > rise:
            outcome = "b"
            redone = [core for core in after_rise if core["time"] < acknowledged and same(core, access)]
            if len(after_rise) != 1 or len(redone) != 1:
                kind = "write" if access["write"] else "read"
                problems.append(f"outcome b, but the core performed the {kind} {len(after_rise)} times after "
                                f"the reset rose, {len(redone)} of them before reg_ack, at "
                                + (", ".join(ns(core["time"]) for core in after_rise) or "none"))
            if acknowledged - rise > ACK_LIMIT:
                problems.append(f"acknowledged {ns(acknowledged - rise)} after core_rst_n rose, "
                                "beyond 8 reg_clk cycles")
        else:
            problems.append(f"reg_ack rose at {ns(acknowledged)}, while core_rst_n was low from {ns(fall)} "
                            f"to {ns(rise)}")

    # Register values seen by the host
    if form == "write":
        expected = {"a": 0, "b": WRITTEN, None: WRITTEN if fall is None else None}[outcome]
        seen = as_number(trace.data.get(1, "x"))
        if 1 in trace.data and expected is not None and seen != expected:
            problems.append(f"DIM_ENABLE read {trace.data[1]}, expected {expected:#x}")
    else:
        seen = as_number(trace.data.get(1, "x"))
        if 1 in trace.data and seen != PATTERN:
            problems.append(f"ROW_BASE read back {trace.data[1]} after its write, expected {PATTERN:#x}")
        if target in acknowledged_at:
            shown = trace.value("reg_rdata", acknowledged_at[target])
            rdata = as_number(shown)
            expected = {"a": PATTERN, "b": 0, None: PATTERN if fall is None else None}[outcome]
            if rdata not in (PATTERN, 0):
                problems.append(f"read data {shown} during reg_ack, neither {PATTERN:#x} nor 0")
            elif expected is not None and rdata != expected:
                problems.append(f"read data {rdata:#x} during reg_ack in outcome {outcome}, expected {expected:#x}")

    return outcome, list(dict.fromkeys(problems))


# Runs

def simulate(image, out, name, seed, form, phase, fall=None, low=None):
    log = out / "runs" / f"{name}.log"
    command = ["vvp", "-n", str(image), f"+seed={seed}", f"+read_form={int(form == 'read')}",
               f"+core_phase={phase}"]
    if fall is not None:
        command += [f"+reset_fall={fall}", f"+reset_low={low}"]
    run(command, log, timeout=120)
    return Trace(log)


def falls(start, edge):
    """Falls of core_rst_n over the access, with how far each lies before E."""
    sweep = list(range(start, edge, SWEEP_STEP))
    near = [edge - offset for offset in NEAR_EDGE]
    return sorted(set(sweep + near))


def run_seed(image, out, form, seed):
    """Dry run, then one run for each fall and reset length. Returns a list of result dicts."""
    target = TARGET[form]

    # Each seed has its own core clock phase as well as its own draws
    phase = seed * 331 % CORE_PERIOD
    label = f"{form:5} seed {seed:2} phase {phase:3} ps"
    dry = simulate(image, out, f"{form}_seed{seed}_dry", seed, form, phase)
    _, problems = judge(dry, form, target)
    edges = [moment for moment in dry.rises("reg_ack")
             if target in dry.accesses and dry.window(target)[0] <= moment < dry.window(target)[1]]
    if problems or not edges:
        return [{"label": f"{label} dry run", "outcome": None, "problems": problems or ["no E found"],
                 "detail": "no reset", "trace": dry,
                 "span": dry.window(target) if target in dry.accesses else (0, 1 << 62)}]

    edge = edges[0]
    start = dry.accesses[target]["time"]
    results = []
    for low in RESET_LOWS:
        for fall in falls(start, edge):
            trace = simulate(image, out, f"{form}_low{low}_fall{fall}_seed{seed}", seed, form, phase, fall, low)
            if trace.accesses.get(target, {}).get("time") != dry.accesses[target]["time"]:
                raise CannotRun(f"{trace.path} left its dry run before the reset")
            outcome, problems = judge(trace, form, target, edge, fall, low)
            acks = [moment for moment in trace.rises("reg_ack") if trace.window(target)[0] <= moment]
            detail = f"E {ns(edge)}, reg_ack at {ns(acks[0]) if acks else 'none'}"
            results.append({"label": f"{label} low {ns(low)} fall {ns(edge - fall)} before E", "outcome": outcome,
                            "problems": problems, "detail": detail, "trace": trace, "span": trace.window(target)})
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", default="rtl/bsf_reg_port.sv", help="register port source, module bsf_reg_port")
    parser.add_argument("--seeds", type=int, default=8, help="seeds per form, each with its own core clock phase")
    parser.add_argument("--out", default="build/checks/reg_port_meta")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--traces", type=int, default=3, help="misses printed with their trace")
    parser.add_argument("--verbose", action="store_true", help="print every run, not only the misses")
    arguments = parser.parse_args()

    started = time.monotonic()
    port = (ROOT / arguments.port).resolve()
    out = ROOT / arguments.out
    (out / "runs").mkdir(parents=True, exist_ok=True)

    # Any fault of the script itself must stop it as unable to run, never read as a miss.
    try:
        if arguments.seeds < 1:
            raise CannotRun("--seeds must be at least 1")
        image, flops = build(port, out)
        print(f"check_reg_port_meta: {arguments.port}: {flops} flops of the port settle at random when D moved "
              f"within {SETUP} ps before the edge; core_rst_n falls every {SWEEP_STEP} ps over the access and "
              f"{' and '.join(str(offset) for offset in NEAR_EDGE)} ps before E, low for "
              f"{' or '.join(ns(low) for low in RESET_LOWS)}")
        with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
            batches = [pool.submit(run_seed, image, out, form, seed)
                       for form in TARGET for seed in range(1, arguments.seeds + 1)]
            results = [result for batch in batches for result in batch.result()]
    except CannotRun as error:
        print(f"check_reg_port_meta: cannot run: {error}")
        return CANNOT_RUN
    except Exception as error:
        print(f"check_reg_port_meta: cannot run: {type(error).__name__}: {error}")
        return CANNOT_RUN

    # Report
    misses = [result for result in results if result["problems"]]
    for result in results:
        verdict = "MISS" if result["problems"] else "pass"
        outcome = f"outcome {result['outcome']}" if result["outcome"] else "no outcome"
        if arguments.verbose or result["problems"]:
            print(f"  {result['label']}: {outcome}, {result['detail']}: {verdict}")
        for problem in result["problems"]:
            print(f"      {problem}")

    for result in misses[:arguments.traces]:
        trace = result["trace"]
        start, stop = result["span"]
        print(f"check_reg_port_meta: trace of {result['label']} ({os.path.relpath(trace.path, ROOT)}):")
        for line in trace.excerpt(start, stop)[:60]:
            print(f"      {line}")

    passed = [result for result in results if not result["problems"]]
    counted = {outcome: sum(result["outcome"] == outcome for result in passed) for outcome in ("a", "b")}
    print(f"check_reg_port_meta: {arguments.port}: {len(results)} runs, {len(passed)} pass "
          f"(outcome a {counted['a']}, outcome b {counted['b']}), {len(misses)} miss, "
          f"{time.monotonic() - started:.0f} s")
    if misses:
        print("check_reg_port_meta: FAIL")
        return MISS
    print("check_reg_port_meta: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
