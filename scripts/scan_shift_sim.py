#!/usr/bin/env python3
"""Scan shift simulation through every chain of a gate-level netlist."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

MISS = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


# Liberty functions

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def parse_expression(text):
    """Liberty boolean expression to a function of a dict of pin values."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "!":
            inner = primary()
            value = lambda pins, inner=inner: not inner(pins)
        elif token in ("0", "1"):
            value = lambda pins, constant=token == "1": constant
        else:
            value = lambda pins, name=token: bool(pins[name])
        while peek() == "'":
            take()
            value = lambda pins, inner=value: not inner(pins)
        return value

    def exclusive():
        value = primary()
        while peek() == "^":
            take()
            left, right = value, primary()
            value = lambda pins, left=left, right=right: left(pins) != right(pins)
        return value

    def both():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            left, right = value, exclusive()
            value = lambda pins, left=left, right=right: left(pins) and right(pins)
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            left, right = value, both()
            value = lambda pins, left=left, right=right: left(pins) or right(pins)
        return value

    return either()


def read_liberty(paths):
    """Pins, functions and storage groups of every cell."""
    cells = {}
    cell = pin = group = None
    for path in paths:
        with open_text(path) as stream:
            for line in stream:
                match = re.match(r"\s*(cell|pin|ff|latch|statetable)\s*\(\s*\"?([^\",)]*)", line)
                if match:
                    kind, name = match.groups()
                    if kind == "cell":
                        cell = cells.setdefault(name, {"inputs": [], "outputs": {}, "storage": None, "gate": False})
                        pin = group = None
                    elif kind == "pin":
                        pin, group = name, None
                    elif kind in ("ff", "latch"):
                        names = re.findall(r"[A-Za-z_]\w*", line.split("(", 1)[1])
                        group = {"kind": kind, "state": names[0], "complement": names[1]}
                        cell["storage"] = group
                    else:
                        cell["gate"] = True
                    continue
                match = re.match(r"\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
                if not match or cell is None:
                    continue
                key, value = match.groups()
                if key == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif group is not None and key in ("next_state", "data_in", "clocked_on", "enable"):
                    group[key] = value.strip()
                elif pin is not None and key == "direction":
                    if value == "input":
                        cell["inputs"].append(pin)
                    elif value == "output":
                        cell["outputs"].setdefault(pin, None)
                elif pin is not None and key == "function":
                    cell["outputs"][pin] = value.strip()
    return cells


def path_role(cell):
    """How a cell passes scan data: ('repeater', input, inverts), ('flop' or 'latch', input, inverts)."""
    outputs = {name: function for name, function in cell["outputs"].items() if function}
    if len(outputs) != 1:
        return None
    output = parse_expression(next(iter(outputs.values())))
    storage = cell["storage"]
    if storage is None:
        if len(cell["inputs"]) != 1:
            return None
        source = cell["inputs"][0]
        if output({source: 0}) == output({source: 1}):
            return None
        return ("repeater", source, output({source: 0}))
    if storage["kind"] == "ff":
        if "SE" not in cell["inputs"]:
            return None
        next_state = parse_expression(storage["next_state"])
        clock = storage["clocked_on"].strip("!() ")
        others = [name for name in cell["inputs"] if name not in (clock, "SE")]
        kind = "flop"
    else:
        next_state = parse_expression(storage["data_in"])
        others = [storage["data_in"].strip("!() ")]
        kind = "latch"
    for source in others:
        rest = [name for name in others if name != source]
        values = set()
        for bits in range(2 ** len(rest)):
            pins = {name: bits >> index & 1 for index, name in enumerate(rest)}
            pins["SE"] = 1
            for value in (0, 1):
                pins[source] = value
                state = next_state(pins)
                stored = output({storage["state"]: state, storage["complement"]: not state})
                values.add((value, stored))
        if values == {(0, 0), (1, 1)}:
            return (kind, source, False)
        if values == {(0, 1), (1, 0)}:
            return (kind, source, True)
    return None


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.assigns = []


def bits_of(name, declared):
    if name in declared:
        high, low = declared[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def expression_bits(tokens, declared):
    """Bits of a net expression, most significant first."""
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
        elif "'" in token:
            width, value = token.split("'")
            number = int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()])
            bits += [f"1'b{number >> position & 1}" for position in reversed(range(int(width)))]
            index += 1
        elif index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            bits.append(f"{token}[{tokens[index + 2]}]")
            index += 4
        else:
            bits += bits_of(token, declared)
            index += 1
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", stream.read(), flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] == "endmodule":
                tokens = tokens[1:]
                if not tokens:
                    continue
            keyword = tokens[0]
            if keyword == "module":
                module = Module(tokens[1])
                module.ports = [token for token in tokens[2:] if token not in "(),"]
                modules[module.name] = module
            elif keyword in ("input", "output", "inout", "wire"):
                declared = (int(tokens[2]), int(tokens[4])) if tokens[1] == "[" else None
                names = [token for token in tokens[(6 if declared else 1):] if token != ","]
                for name in names:
                    if declared:
                        module.range[name] = declared
                    if keyword != "wire":
                        module.direction[name] = keyword
            elif keyword == "assign":
                split = tokens.index("=")
                left = expression_bits(tokens[1:split], module.range)
                right = expression_bits(tokens[split + 1:], module.range)
                module.assigns += list(zip(left, right))
            else:
                pins = {}
                index = 3
                while index < len(tokens):
                    if tokens[index] == ".":
                        pin = tokens[index + 1]
                        depth, end = 0, index + 2
                        while True:
                            depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                            if depth == 0:
                                break
                            end += 1
                        pins[pin] = expression_bits(tokens[index + 3:end], module.range)
                        index = end + 1
                    else:
                        index += 1
                module.instances[tokens[1]] = (keyword, pins)
    return modules


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = top
        self.roles = {name: path_role(cell) for name, cell in cells.items()}
        self.drivers = {name: self.find_drivers(module) for name, module in modules.items()}

    def port_bits(self, module, name):
        return bits_of(name, module.range)

    def find_drivers(self, module):
        drivers = {}
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in self.port_bits(module, name):
                    drivers[bit] = ("port", bit)
        for left, right in module.assigns:
            drivers[left] = ("assign", right)
        for instance, (kind, pins) in module.instances.items():
            if kind in self.modules:
                child = self.modules[kind]
                for pin, bits in pins.items():
                    if child.direction.get(pin) == "output":
                        for port_bit, bit in zip(self.port_bits(child, pin), bits):
                            drivers[bit] = ("child", instance, port_bit)
            elif kind in self.cells:
                for pin, bits in pins.items():
                    if pin in self.cells[kind]["outputs"]:
                        drivers[bits[0]] = ("cell", instance, pin)
        return drivers

    def connection(self, module, instance, port_bit):
        kind, pins = module.instances[instance]
        child = self.modules[kind]
        name = port_bit.split("[")[0] if port_bit not in child.direction else port_bit
        bits = pins.get(name, [])
        return dict(zip(self.port_bits(child, name), bits)).get(port_bit)

    def trace(self, out_bit):
        """Walk back from a scan output to a scan input: flops, latches, inversion, start port."""
        stack = [(self.top, None)]
        bit = out_bit
        flops, latches, inverted = 0, [], False
        seen = set()
        while True:
            module = self.modules[stack[-1][0]]
            path = "/".join(instance for _, instance in stack[1:])
            where = f"{path + '/' if path else ''}{bit}"
            if bit.startswith("1'b"):
                return None, f"the chain is tied to {bit} in {path or module.name}"
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                return None, f"net {where} has no driver"
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                if len(stack) == 1:
                    return (flops, latches, inverted, bit), None
                parent = self.modules[stack[-2][0]]
                instance = stack.pop()[1]
                bit = self.connection(parent, instance, driver[1])
                if bit is None:
                    return None, f"port {where} is not connected"
                continue
            if driver[0] == "child":
                _, instance, port_bit = driver
                stack.append((module.instances[instance][0], instance))
                bit = port_bit
                continue
            _, instance, pin = driver
            kind, pins = module.instances[instance]
            name = f"{path + '/' if path else ''}{instance}"
            if name in seen:
                return None, f"the chain loops at {name}"
            seen.add(name)
            role = self.roles.get(kind)
            if role is None:
                return None, f"the chain reaches {name}/{pin} ({kind}), which passes no scan data"
            step, source, inverts = role
            if step == "flop":
                flops += 1
            elif step == "latch":
                latches.append(name)
            inverted ^= inverts
            if source not in pins:
                return None, f"{name}/{source} is not connected"
            bit = pins[source][0]


# Simulation

CLOCK_GATE = """module {name} (GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
"""


def write_models(design, liberty, macros, out):
    """Cell models from Liberty by Yosys, with the clock gates and empty cells written here."""
    used = set()
    connected = set()
    for module in design.modules.values():
        for kind, pins in module.instances.values():
            if kind not in design.modules:
                used.add(kind)
                if pins:
                    connected.add(kind)
    commands = [f"read_liberty -ignore_miss_func {path}" for path in liberty]
    commands += [f"read_liberty -lib {path}" for path in macros]
    models = os.path.join(out, "cells.v")
    black_boxes = os.path.join(out, "macros.v")
    commands.append(f"write_verilog -noattr {models}")
    commands.append(f"write_verilog -noattr -blackboxes {black_boxes}")
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"yosys could not read the Liberty files:\n{result.stderr[-2000:]}")

    # Yosys leaves out the clock gates, whose Liberty is a state table, and cells without pins.
    extra = []
    for kind in sorted(used):
        if kind not in design.cells:
            if kind in connected:
                raise CannotRun(f"no model for cell {kind}")
            extra.append(f"module {kind} ();\nendmodule\n")
        elif design.cells[kind]["gate"]:
            extra.append(CLOCK_GATE.format(name=kind))
    with open(models) as stream, open(black_boxes) as macro_stream:
        text = stream.read() + macro_stream.read()
    for kind in used:
        if kind in design.cells and design.cells[kind]["gate"]:
            text = re.sub(rf"\nmodule {kind}\(.*?\nendmodule\n", "\n", text, flags=re.S)
    with open(models, "w") as stream:
        stream.write(text + "".join(extra))
    return models


def write_bench(design, chains, clocks, held, cycles, out):
    top = design.modules[design.top]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name in top.ports:
        direction = top.direction[name]
        width = top.range.get(name)
        declaration = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"  logic {declaration}{name} = '0;")
        else:
            lines.append(f"  wire {declaration}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {design.top} dut ({', '.join(connections)});")
    lines.append("  initial begin")
    for name, value in held.items():
        lines.append(f"    {name} = {value};")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for chain in chains:
        lines.append(f"      {chain['in']} = $urandom;")
    lines.append("      #1;")
    lines.append('      $write("cycle %0d", cycle);')
    for chain in chains:
        lines.append(f'      $write(" %b%b", {chain["in"]}, {chain["out"]});')
    lines.append('      $write("\\n");')
    lines.append("      #4;")
    for clock in clocks:
        lines.append(f"      {clock} = 1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 0;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    bench = os.path.join(out, "scan_shift_tb.sv")
    with open(bench, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return bench


def simulate(files, seed, threads, out):
    build = os.path.join(out, "obj")
    shutil.rmtree(build, ignore_errors=True)
    command = ["verilator", "--binary", "-j", str(threads), "--top-module", "scan_shift_tb", "--Mdir", build,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
               "-Wno-COMBDLY", "-Wno-TIMESCALEMOD", "--x-assign", "0", "--x-initial", "0",
               "-CFLAGS", "-O1", "-o", "scan_shift_tb"] + files
    with open(os.path.join(out, "verilator.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CannotRun(f"verilator failed, see {out}/verilator.log")
    result = subprocess.run([os.path.join(build, "scan_shift_tb"), f"+verilator+seed+{seed}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"the simulation stopped:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return [line.split()[2:] for line in result.stdout.splitlines() if line.startswith("cycle ")]


def check(chain, samples):
    """Misses of the expected delay and inversion, and the delay and inversion that the output shows."""
    sent = [int(sample[chain["index"]][0]) for sample in samples]
    seen = [int(sample[chain["index"]][1]) for sample in samples]
    misses = [cycle for cycle in range(chain["flops"], len(samples))
              if seen[cycle] != sent[cycle - chain["flops"]] ^ chain["inverted"]]
    shown = None
    for delay in range(len(samples) // 2):
        for inverted in (0, 1):
            if all(seen[cycle] == sent[cycle - delay] ^ inverted for cycle in range(delay, len(samples))):
                shown = (delay, inverted)
                break
        if shown:
            break
    return misses, shown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="Verilog netlist, repeated for partitions")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="standard cell Liberty files")
    parser.add_argument("--macro-liberty", action="append", default=[], help="Liberty of macros, simulated as black boxes")
    parser.add_argument("--clock", action="append", required=True, help="clock port, pulsed every 10 ns")
    parser.add_argument("--hold", action="append", default=["scan_en=1", "test_mode=1"],
                        help="input held at a value, NAME=VALUE; all other inputs are 0")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    started = time.time()
    try:
        for path in arguments.netlist + arguments.liberty + arguments.macro_liberty:
            if not os.path.exists(path):
                raise CannotRun(f"{path} does not exist")
        os.makedirs(arguments.out, exist_ok=True)
        modules = read_netlists(arguments.netlist)
        if arguments.top not in modules:
            raise CannotRun(f"no module {arguments.top} in the netlists")
        design = Design(modules, read_liberty(arguments.liberty + arguments.macro_liberty), arguments.top)
        top = modules[arguments.top]

        # Chains from the netlist
        chains = []
        failed = False
        for index, out_bit in enumerate(reversed(design.port_bits(top, arguments.scan_out))):
            in_bit = out_bit.replace(arguments.scan_out, arguments.scan_in, 1)
            traced, problem = design.trace(out_bit)
            if traced and traced[3] != in_bit:
                traced, problem = None, f"it starts at {traced[3]}, not {in_bit}"
            if problem:
                print(f"MISS  chain {out_bit}: {problem}")
                failed = True
                continue
            flops, latches, inverted, _ = traced
            chains.append({"index": len(chains), "in": in_bit, "out": out_bit, "flops": flops,
                           "latches": latches, "inverted": int(inverted)})
        if not chains:
            raise CannotRun("no chain could be traced")

        # Shift
        models = write_models(design, arguments.liberty, arguments.macro_liberty, arguments.out)
        cycles = max(chain["flops"] for chain in chains) + arguments.extra_cycles
        held = dict(item.split("=", 1) for item in arguments.hold)
        bench = write_bench(design, chains, arguments.clock, held, cycles, arguments.out)
        samples = simulate([models] + arguments.netlist + [bench], arguments.seed, arguments.threads, arguments.out)
        if len(samples) != cycles:
            raise CannotRun(f"the simulation gave {len(samples)} of {cycles} cycles")
    except CannotRun as problem:
        print(f"scan_shift_sim: {problem}", file=sys.stderr)
        return CANNOT_RUN

    for chain in chains:
        misses, shown = check(chain, samples)
        polarity = "inverted" if chain["inverted"] else "true"
        latches = f", {len(chain['latches'])} lockup latch" + ("es" if len(chain["latches"]) > 1 else "") \
            if chain["latches"] else ""
        if misses:
            failed = True
            found = f"output follows the input after {shown[0]} cycles, {'inverted' if shown[1] else 'true'}" \
                if shown else "output follows no delay of the input"
            print(f"MISS  chain {chain['out']}: {chain['flops']} flops{latches}, {polarity}; "
                  f"{len(misses)} wrong bits from cycle {misses[0]}; {found}")
        else:
            print(f"PASS  chain {chain['out']}: {chain['flops']} flops{latches}, {polarity}")
    print(f"scan_shift_sim: {len(chains)} chains traced, {cycles} shift cycles, "
          f"{time.time() - started:.0f} s, {'MISS' if failed else 'PASS'}")
    return MISS if failed else 0


if __name__ == "__main__":
    sys.exit(main())
