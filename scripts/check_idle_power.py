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
ANNOTATED_LIMIT_PCT = 95.0
DENSITY_TOLERANCE = 0.02
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
WINDOWS = ("load", "idle")
PIN_CLASSES = {"register": "register pins", "clock": "clock-network pins"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
BIT_RANGE = r"\[(-?\d+)(?::(-?\d+))?\]"


class CannotRun(Exception):
    pass


def bench_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*FIGURE\s+(\w+)\s+([-+\d.eE]+)\s*$", line)
        if match:
            figures[match.group(1)] = float(match.group(2))
    return figures


# Netlists

class Module:
    def __init__(self, name, ports):
        self.name = name
        self.ports = ports
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def plain(token):
    return token[1:] if token.startswith("\\") else token


def sta_name(name):
    return re.sub(r"([\[\]/\\])", r"\\\1", name)


def expression(tokens, position, module):
    """Net bits of one connection, most significant first, with None for a constant bit."""
    token = tokens[position]
    if token == "{":
        bits = []
        while True:
            part, position = expression(tokens, position + 1, module)
            bits += part
            if tokens[position] == "}":
                return bits, position + 1
            if tokens[position] != ",":
                raise CannotRun(f"module {module.name}: unparsed concatenation at '{tokens[position]}'")
    if "'" in token:
        return [None] * int(token.split("'")[0] or 32), position + 1
    if not (token.startswith("\\") or re.match(r"[A-Za-z_]", token)):
        raise CannotRun(f"module {module.name}: unparsed connection '{token}'")
    name = plain(token)
    if position + 1 == len(tokens) or tokens[position + 1] != "[":
        return module.bits(name), position + 1
    high = int(tokens[position + 2])
    if tokens[position + 3] == "]":
        return [f"{name}[{high}]"], position + 4
    if tokens[position + 3] != ":" or tokens[position + 5] != "]":
        raise CannotRun(f"module {module.name}: unparsed select of {name}")
    low = int(tokens[position + 4])
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 6


def read_statement(module, statement):
    head = statement[0]
    if head in DECLARATIONS:
        if "=" in statement:
            raise CannotRun(f"module {module.name}: unparsed declaration '{' '.join(statement[:8])}'")
        names = statement[1:]
        if names and names[0] == "[":
            if names[2] != ":" or names[4] != "]":
                raise CannotRun(f"module {module.name}: unparsed range in '{' '.join(statement[:8])}'")
            width = (int(names[1]), int(names[3]))
            for name in names[5:]:
                if name != ",":
                    module.ranges[plain(name)] = width
        return

    if head == "assign":
        equals = statement.index("=")
        left, end = expression(statement, 1, module)
        right, last = expression(statement, equals + 1, module)
        if end != equals or last != len(statement) or len(left) != len(right):
            raise CannotRun(f"module {module.name}: unparsed assignment '{' '.join(statement[:8])}'")
        module.aliases += [pair for pair in zip(left, right) if None not in pair]
        return

    if len(statement) < 4 or statement[2] != "(":
        raise CannotRun(f"module {module.name}: unparsed statement '{' '.join(statement[:8])}'")
    connections = {}
    position = 3
    while statement[position] != ")":
        if statement[position] != "." or statement[position + 2] != "(":
            raise CannotRun(f"module {module.name}: instance {plain(statement[1])} has a connection that is not by name")
        port = plain(statement[position + 1])
        position += 3
        bits = []
        if statement[position] != ")":
            bits, position = expression(statement, position, module)
        if statement[position] != ")":
            raise CannotRun(f"module {module.name}: unparsed connection of {plain(statement[1])}/{port}")
        connections[port] = bits
        position += 1
        if statement[position] == ",":
            position += 1
    if position + 1 != len(statement):
        raise CannotRun(f"module {module.name}: unparsed end of instance {plain(statement[1])}")
    module.instances.append((plain(head), plain(statement[1]), connections))


def read_netlist(path, modules):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    try:
        while position < len(tokens):
            if tokens[position] != "module":
                raise CannotRun(f"{path}: unparsed text at '{tokens[position]}'")
            end = tokens.index(";", position)
            ports = [plain(token) for token in tokens[position + 3:end - 1] if token != ","]
            if tokens[position + 2] != "(" or DECLARATIONS & set(ports):
                raise CannotRun(f"{path}: unparsed port list of module {plain(tokens[position + 1])}")
            module = Module(plain(tokens[position + 1]), ports)
            position = end + 1
            while tokens[position] != "endmodule":
                end = tokens.index(";", position)
                read_statement(module, tokens[position:end])
                position = end + 1
            modules[module.name] = module
            position += 1
    except (IndexError, ValueError):
        raise CannotRun(f"{path}: a statement or module runs past the end of the file")


# Pin sources

class Level:
    """One module instance, with its VCD scope and the nets its ports reach in the parent."""

    def __init__(self, module, variables, outer):
        self.module = module
        self.variables = variables
        self.outer = outer
        self.groups = {}
        for left, right in module.aliases:
            group = self.groups.get(left, [left]) + self.groups.get(right, [right])
            for name in group:
                self.groups[name] = group

    def source(self, bit):
        names = self.groups.get(bit, [bit])
        for name in names:
            if name in self.variables:
                return self.variables[name]
        for name in names:
            if name in self.outer:
                parent, outer_bit = self.outer[name]
                if outer_bit is not None:
                    return parent.source(outer_bit)
        return None


def pin_sources(modules, top, variables, scope):
    """The VCD bit of every leaf pin under top, by the pin's name in OpenSTA, or None where the VCD has no value."""
    pins = {}

    def walk(level, prefix, vcd_scope):
        for master, name, connections in level.module.instances:
            instance_scope = vcd_scope + (name,)
            if master in modules:
                child = modules[master]
                outer = {}
                for port, bits in connections.items():
                    inner = child.bits(port)
                    if len(inner) != len(bits):
                        raise CannotRun(f"{prefix}{name}: port {port} has {len(inner)} bits and {len(bits)} connected")
                    outer.update((bit, (level, outer_bit)) for bit, outer_bit in zip(inner, bits))
                walk(Level(child, variables.get(instance_scope, {}), outer), f"{prefix}{sta_name(name)}/", instance_scope)
                continue
            cell_variables = variables.get(instance_scope, {})
            for port, bits in connections.items():
                for index, bit in enumerate(bits):
                    pin = port if len(bits) == 1 else f"{port}[{len(bits) - 1 - index}]"
                    source = level.source(bit) if bit is not None else None
                    pins[f"{prefix}{sta_name(name)}/{pin}"] = source or cell_variables.get(pin)

    if top not in modules:
        raise CannotRun(f"no module {top} in the netlists")
    level = Level(modules[top], variables.get(scope, {}), {})
    for port in modules[top].ports:
        for bit in modules[top].bits(port):
            pins[bit] = level.source(bit)
    walk(level, "", scope)
    return pins


# Activity file

def read_vcd_header(stream, path):
    """Timescale and the variables of every scope, each bit as (identifier, offset in the value, width)."""
    words = []
    for line in stream:
        words += line.split()
        if "$enddefinitions" in line:
            break
    else:
        raise CannotRun(f"{path} has no $enddefinitions")

    timescale, scope, variables = None, [], {}
    position = 0
    while position < len(words):
        word = words[position]
        end = words.index("$end", position)
        body = words[position + 1:end]
        if word == "$timescale":
            timescale = re.fullmatch(r"(\d+)\s*([a-z]+)", "".join(body))
        elif word == "$scope":
            scope.append(plain(body[1]))
        elif word == "$upscope":
            scope.pop()
        elif word == "$var":
            width, identifier, name, selection = int(body[1]), body[2], plain(body[3]), "".join(body[4:])
            if not selection and width > 1 and (selected := re.search(BIT_RANGE + "$", name)):
                name, selection = name[:selected.start()], selected.group(0)
            if selection:
                selected = re.fullmatch(BIT_RANGE, selection)
                if not selected:
                    raise CannotRun(f"{path}: unparsed range '{selection}' of variable {name}")
                high = int(selected.group(1))
                low = high if selected.group(2) is None else int(selected.group(2))
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            elif width == 1:
                names = [name]
            else:
                names = [f"{name}[{index}]" for index in range(width - 1, -1, -1)]
            if len(names) != width:
                raise CannotRun(f"{path}: variable {name} has width {width} and {len(names)} bits")
            bits = variables.setdefault(tuple(scope), {})
            for offset, bit in enumerate(names):
                bits[bit] = (identifier, offset, width)
        elif word not in ("$date", "$version", "$comment", "$enddefinitions"):
            raise CannotRun(f"{path}: unparsed header keyword {word}")
        position = end + 1

    if not timescale or timescale.group(2) not in TIME_UNITS:
        raise CannotRun(f"{path} has no timescale that can be read")
    return timescale, variables


def identifier_codes():
    characters = [chr(code) for code in range(33, 127)]
    count = 0
    while True:
        code, value = "", count
        while True:
            code = characters[value % len(characters)] + code
            value //= len(characters)
            if not value:
                break
        yield code
        count += 1


def split_vcd(path, windows, folder, modules, top, scope):
    """Write one VCD for each window (start and end in ns), rebased to 0, with one variable for each leaf pin.

    Returns the window files, the identifier of every pin (None where the VCD has no value for it) and the
    transitions of every identifier in each window.
    """
    with open(path) as stream:
        timescale, variables = read_vcd_header(stream, path)
        tick_seconds = int(timescale.group(1)) * TIME_UNITS[timescale.group(2)] * 1e-9
        pins = pin_sources(modules, top, variables, tuple(scope.split("/")))

        # OpenSTA's read_vcd takes a variable's name as a pin name, so nets as the bench records them match
        # only ports. Each pin is declared under its own name instead, sharing the identifier of its net's bit.
        codes, scalars, buses, widths = {}, {}, {}, {}
        pin_codes, declarations = {}, []
        names = identifier_codes()
        for pin, source in pins.items():
            if source is None:
                pin_codes[pin] = None
                continue
            identifier, offset, width = source
            if (identifier, offset) not in codes:
                code = codes[identifier, offset] = next(names)
                widths[identifier] = width
                if width == 1:
                    scalars[identifier] = code
                else:
                    buses.setdefault(identifier, []).append((offset, code))
            pin_codes[pin] = codes[identifier, offset]
            declarations.append(f"$var wire 1 {pin_codes[pin]} {pin} $end\n")
        levels = scope.split("/")
        header = (f"$timescale {timescale.group(1)}{timescale.group(2)} $end\n"
                  + "".join(f"$scope module {level} $end\n" for level in levels)
                  + "".join(declarations)
                  + "$upscope $end\n" * len(levels)
                  + "$enddefinitions $end\n")

        pending = {name: (round(start * 1e-9 / tick_seconds), round(end * 1e-9 / tick_seconds))
                   for name, (start, end) in windows.items()}
        open_files, values, now = {}, {}, 0
        files = {name: folder / f"{name}.vcd" for name in windows}
        transitions = {name: {} for name in windows}

        def initial(identifier, offset):
            value = values.get(identifier)
            return value[offset] if value else "x"

        def advance(time):
            for name, (start, end) in list(pending.items()):
                if name not in open_files and time > start:
                    output = open(files[name], "w")
                    output.write(header)
                    output.write("#0\n$dumpvars\n")
                    output.writelines(f"{initial(*key)}{code}\n" for key, code in codes.items())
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
            if token[0] in "rR":
                next(tokens)
                continue
            if token[0] in "bB":
                value, identifier = token[1:].lower(), next(tokens)
            elif token[0] in "01xXzZ":
                value, identifier = token[0].lower(), token[1:]
            else:
                raise CannotRun(f"{path}: unparsed value change '{token}' at time {now}")
            if identifier not in widths:
                continue
            width = widths[identifier]
            if len(value) < width:
                value = (value[0] if value[0] in "xz" else "0") * (width - len(value)) + value
            value = value[-width:]
            previous = values.get(identifier, "x" * width)
            values[identifier] = value
            if not open_files:
                continue
            if width == 1:
                changed = [(value, previous, scalars[identifier])] if value != previous else []
            else:
                changed = [(value[offset], previous[offset], code) for offset, code in buses[identifier]
                           if previous[offset] != value[offset]]
            for name, output in open_files.items():
                counts = transitions[name]
                for bit, before, code in changed:
                    counts[code] = counts.get(code, 0.0) + (0.5 if "x" in bit + before or "z" in bit + before else 1.0)
                output.writelines(f"{bit}{code}\n" for bit, _, code in changed)

    for output in open_files.values():
        output.close()
    if pending:
        raise CannotRun(f"{path} ends at {now * tick_seconds * 1e9:g} ns, before the end of the {', '.join(pending)} "
                        f"window")
    densities = {name: {code: count / ((end - start) * 1e-9) for code, count in transitions[name].items()}
                 for name, (start, end) in windows.items()}
    return files, pin_codes, densities


# Power

def power(arguments, vcd, folder):
    """Total and SRAM power in watts, and the activity OpenSTA uses on every register and clock-network pin."""
    script = [f"read_liberty {liberty}" for liberty in arguments.liberty]
    script += [f"read_verilog {netlist}" for netlist in arguments.netlist]
    script += [f"link_design {arguments.top}"]
    script += [f"read_sdc {sdc}" for sdc in arguments.sdc]
    for spef in arguments.spef or []:
        instance, _, name = spef.rpartition("=")
        script.append(f"read_spef -path {instance} {name}" if instance else f"read_spef {name}")
    activities = folder / f"{vcd.stem}.pins"
    script += [
        f"read_vcd -scope {arguments.scope} {vcd}",
        "report_activity_annotation",
        "",
        "# Register and clock-network pins",
        "# Outputs without a net, such as those of clock-tree load cells, can have no value in a VCD",
        "proc write_activity {stream pin_class pin} {",
        '  if {[$pin net] ne "NULL"} {',
        '    puts $stream "$pin_class [get_property $pin activity] [get_full_name $pin]"',
        "  }",
        "}",
        f"set stream [open {activities} w]",
        "foreach cell [all_registers -cells] {",
        f"  if {{[string match {{{arguments.macro}}} [get_property $cell ref_name]]}} {{ continue }}",
        "  foreach pin [get_pins -of_objects $cell] {",
        '    if {[get_property $pin direction] ne "internal"} { write_activity $stream register $pin }',
        "  }",
        "}",
        "foreach pin [get_pins -hierarchical *] {",
        "  if {![get_property $pin is_hierarchical] && [sta::is_clock $pin]} { write_activity $stream clock $pin }",
        "}",
        "close $stream",
        'puts "PIN_ACTIVITIES written"',
        "",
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
    if not (total and annotated and unannotated and macros and re.search(r"^PIN_ACTIVITIES written", text, re.M)):
        raise CannotRun(f"the {vcd.stem} report lacks a power total, an annotation count, the pin activities or a "
                        f"macro count; see {log}")
    rows = re.findall(rf"^\s*{number}\s+{number}\s+{number}\s+{number}\s+(\S+)\s*$", text, re.M)
    if len(rows) != int(macros.group(1)):
        raise CannotRun(f"the {vcd.stem} report has {len(rows)} macro rows for {macros.group(1)} macros; see {log}")
    return {
        "total": float(total.group(4)),
        "macros": sum(float(row[3]) for row in rows),
        "macro_count": len(rows),
        "annotated": int(annotated.group(1)),
        "pins": int(annotated.group(1)) + int(unannotated.group(1)),
        "activities": activities,
    }


def vcd_shares(activities, pin_codes, densities):
    """Pins of each class, and those whose activity in OpenSTA is the VCD's.

    OpenSTA keeps the ideal clock activity on clock pins that its propagation does not reach from a gate,
    and zero activity on pins held by case analysis, even where the VCD has a value. Such a pin counts as
    taken from the VCD when the VCD has a value for it and the two densities agree.
    """
    # get_full_name leaves out the escapes of the names read_vcd takes
    codes = {pin.replace("\\", ""): code for pin, code in pin_codes.items()}
    shares = {pin_class: [0, 0] for pin_class in PIN_CLASSES}
    for line in Path(activities).read_text().splitlines():
        fields = line.split(maxsplit=4)
        if len(fields) != 5 or fields[0] not in PIN_CLASSES:
            raise CannotRun(f"{activities}: unparsed line '{line[:80]}'")
        pin_class, density, _, origin, pin = fields
        code = codes.get(pin.replace("\\", ""))
        if origin == "vcd":
            taken = True
        elif origin in ("clock", "constant") and code is not None:
            expected = densities.get(code, 0.0)
            taken = abs(float(density) - expected) <= DENSITY_TOLERANCE * max(expected, float(density))
        else:
            taken = False
        shares[pin_class][0] += taken
        shares[pin_class][1] += 1
    return shares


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

        modules = {}
        for netlist in arguments.netlist:
            read_netlist(netlist, modules)
        folder = Path(arguments.out or tempfile.mkdtemp(prefix="idle_power_"))
        folder.mkdir(parents=True, exist_ok=True)
        files, pin_codes, densities = split_vcd(arguments.vcd, windows, folder, modules, arguments.top, arguments.scope)
        mapped = sum(code is not None for code in pin_codes.values())
        print(f"check_idle_power: {mapped} of {len(pin_codes)} leaf and port pins of {arguments.top} have a bit in "
              f"the VCD under {arguments.scope}")
        with ThreadPoolExecutor(max_workers=2) as pool:
            results = dict(zip(WINDOWS, pool.map(lambda name: power(arguments, files[name], folder), WINDOWS)))

        # Annotation before power
        short = []
        for name, result in results.items():
            shares = vcd_shares(result["activities"], pin_codes, densities[name])
            parts = []
            for pin_class, label in PIN_CLASSES.items():
                taken, total = shares[pin_class]
                share = 100.0 * taken / total if total else 0.0
                parts.append(f"{taken} of {total} {label} ({share:.1f}%)")
                if share < ANNOTATED_LIMIT_PCT:
                    short.append(f"{label} {share:.1f}% in the {name} window")
            print(f"  {name} window, activity from the VCD: {', '.join(parts)}; "
                  f"OpenSTA annotated {result['annotated']} of {result['pins']} pins")
        if short:
            raise CannotRun(f"too few pins take their activity from the VCD, against {ANNOTATED_LIMIT_PCT:g}% of each "
                            f"class: {', '.join(short)}")

        cells = {name: result["total"] - result["macros"] for name, result in results.items()}
        if cells["load"] <= 0:
            raise CannotRun(f"the load window gives no standard-cell power ({cells['load']:g} W)")
    except (CannotRun, OSError, StopIteration, ValueError) as error:
        print(f"check_idle_power: cannot run: {error}")
        return 2
    # An uncaught exception would exit 1, which reads as a miss
    except Exception as error:
        print(f"check_idle_power: cannot run: {type(error).__name__}: {error}")
        return 2

    share = 100.0 * cells["idle"] / cells["load"]
    print(f"check_idle_power: {arguments.top}, standard-cell power without {results['load']['macro_count']} "
          f"{arguments.macro} macros, in folder {folder}")
    for name in WINDOWS:
        result = results[name]
        print(f"  {name} {windows[name][0]:g} to {windows[name][1]:g} ns: {1e3 * cells[name]:.4g} mW "
              f"(total {1e3 * result['total']:.4g} mW, macros {1e3 * result['macros']:.4g} mW)")
    if share > IDLE_LIMIT_PCT:
        print(f"check_idle_power: FAIL: idle is {share:.1f}% of load, above {IDLE_LIMIT_PCT:g}%")
        return 1
    print(f"check_idle_power: PASS: idle is {share:.1f}% of load, at most {IDLE_LIMIT_PCT:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
