#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

# The core is sized for the target from the synthesized area and then only rounded to the site and row
# grid (under 0.2 points); taps and endcaps add about 0.4. One point covers both and still catches a core
# sized from the wrong area.
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.05
TOP_LAYER = 5

parser = argparse.ArgumentParser()
parser.add_argument("database", help="placed partition (.odb)")
parser.add_argument("--settings", required=True, help="the partition's config.mk")
parser.add_argument("--floorplan", help="floorplan database, for the starting utilization")
args = parser.parse_args()

settings = {}
for line in open(args.settings):
    match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
    if match:
        settings[match.group(1)] = match.group(2)

misses = []


def check(label, passed, detail):
    print(f"{'pass' if passed else 'MISS'}  {label}: {detail}")
    if not passed:
        misses.append(label)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    return int(match.group(1)) if match else None


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, box):
    return microns(block, box.dx()) * microns(block, box.dy())


# Settings
for key in ("MAX_ROUTING_LAYER", "PIN_LAYER"):
    number = layer_number(settings.get(key))
    check(f"settings {key}", number is not None and number <= TOP_LAYER,
          f"{settings.get(key)} (partitions route on M1 to M{TOP_LAYER})")
target = float(settings.get("CORE_UTILIZATION", "nan"))
check("settings CORE_UTILIZATION", target == 48, f"{target}% (specified 48%)")
ratio_target = float(settings.get("CORE_ASPECT_RATIO", "nan"))
check("settings CORE_ASPECT_RATIO", abs(ratio_target - 1.3) <= ASPECT_TOLERANCE, f"{ratio_target}")

database, block = load(args.database)
tech = database.getTech()
core = block.getCoreArea()
die = block.getDieArea()

# Starting utilization
if args.floorplan:
    _, start = load(args.floorplan)
    used = sum(microns(start, inst.getMaster().getWidth()) * microns(start, inst.getMaster().getHeight())
               for inst in start.getInsts())
    utilization = 100 * used / area(start, start.getCoreArea())
    check("floorplan utilization", abs(utilization - target) <= UTILIZATION_TOLERANCE,
          f"{utilization:.2f}% of the core against {target}% +/- {UTILIZATION_TOLERANCE}")

# Outline
width = microns(block, core.dx())
height = microns(block, core.dy())
check("core aspect ratio", abs(width / height - ratio_target) <= ASPECT_TOLERANCE,
      f"{width:.2f} x {height:.2f} um, {width / height:.3f}")

# Macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
# The four orientations that keep the M4 pins on a vertical edge, with a horizontal exit.
bad = [inst.getName() for inst in macros if inst.getOrient() not in ("R0", "MY", "MX", "R180")]
check("macro orientation", macros and not bad,
      f"{len(macros)} macros, R0, MY, MX or R180 only" + (f", not {bad}" if bad else ""))


def pin_edge(inst):
    """x of the edge that carries the signal pins."""
    box = inst.getBBox()
    pins = [term.getBBox() for term in inst.getITerms() if term.getSigType() == "SIGNAL"]
    centre = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / len(pins)
    return ("west", box.xMin()) if centre - box.xMin() < box.xMax() - centre else ("east", box.xMax())


channels = set()
unpaired = []
for inst in macros:
    side, edge = pin_edge(inst)
    box = inst.getBBox()
    partners = [other for other in macros if other is not inst
                and other.getBBox().yMin() == box.yMin()
                and pin_edge(other)[0] != side
                and 0 < (edge - pin_edge(other)[1] if side == "west" else pin_edge(other)[1] - edge)]
    nearest = min(partners, key=lambda other: abs(pin_edge(other)[1] - edge), default=None)
    between = [other for other in macros if nearest is not None and other is not inst and other is not nearest
               and other.getBBox().yMin() == box.yMin()
               and min(edge, pin_edge(nearest)[1]) < other.getBBox().xMin() < max(edge, pin_edge(nearest)[1])]
    if nearest is None or between:
        unpaired.append(inst.getName())
    else:
        channels.add(tuple(sorted((edge, pin_edge(nearest)[1]))))
widths = sorted({round(microns(block, right - left), 2) for left, right in channels})
check("macro pin edges paired", not unpaired and len(channels) == 4,
      f"{len(channels)} channels of {widths} um" + (f", unpaired {unpaired}" if unpaired else ""))

# Keep-outs
halo = float(settings.get("MACRO_PIN_HALO", "0")) * block.getDbUnitsPerMicron()
crowded = []
for inst in macros:
    side, edge = pin_edge(inst)
    box = inst.getBBox()
    low, high = (edge - halo, edge) if side == "west" else (edge, edge + halo)
    for row in block.getRows():
        row_box = row.getBBox()
        if row_box.yMin() < box.yMax() and box.yMin() < row_box.yMax() and row_box.xMin() < high and low < row_box.xMax():
            crowded.append(inst.getName())
            break
check("pin edge keep-outs", halo > 0 and not crowded,
      f"no rows within {microns(block, halo):.2f} um of a pin edge" + (f", rows at {crowded}" if crowded else ""))
partial = [blockage for blockage in block.getBlockages() if 0 < blockage.getMaxDensity() < 100]
covered = [(left, right) for left, right in channels
           if any(blockage.getBBox().xMin() <= left and blockage.getBBox().xMax() >= right for blockage in partial)]
check("channel density blockages", len(covered) == len(channels) == 4,
      f"{len(covered)} of {len(channels)} channels under partial blockages "
      f"({sorted({blockage.getMaxDensity() for blockage in partial})}%)")

# Pins
pins_off = []
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes or any(box.yMin() != die.yMin() or layer_number(box.getTechLayer().getName()) > TOP_LAYER
                        or box.getTechLayer().getDirection() != "VERTICAL" for box in boxes):
        pins_off.append(bterm.getName())
signal_pins = sum(1 for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL")
check("pins on the south edge", not pins_off,
      f"{signal_pins} signal pins on a vertical layer up to M{TOP_LAYER}" + (f", not {pins_off[:8]}" if pins_off else ""))

# Scan
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFFHQN")]
scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
check("scan flops", scan and not plain, f"{len(scan)} SDFH, {len(plain)} plain DFFHQN")
enable_nets = set()
frontier = [block.findBTerm("scan_en").getNet()]
while frontier:
    net = frontier.pop()
    enable_nets.add(net.getName())
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        if iterm.isInputSignal() and master.startswith(("BUF", "HB")):
            frontier += [term.getNet() for term in iterm.getInst().getITerms()
                         if term.isOutputSignal() and term.getNet()]
test_pins = [inst.findITerm("SE") for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("SDFH", "ICG"))]
loose = [pin.getInst().getName() for pin in test_pins if not pin.getNet() or pin.getNet().getName() not in enable_nets]
check("scan enables", not loose, f"{len(test_pins)} flop and clock gate SE pins on scan_en"
      + (f", not {loose[:8]}" if loose else ""))
print("note  chains: unstitched at placement; they are stitched by location before the clock tree")

print(f"{len(misses)} misses" if misses else "floorplan and scan targets met")
sys.exit(1 if misses else 0)
