# Floorplan and scan targets of a placed level, read from its database and the flow's scripts
#
# openroad -python -exit flow/check_floorplan.py LEVEL DATABASE
#
# Prints one line per target and FLOORPLAN PASS or FLOORPLAN FAIL last; exits 1 on a miss or
# on anything it cannot read.

import glob
import math
import re
import sys

import odb

level = sys.argv[1]
database_path = sys.argv[2]

# Targets of the specification
TARGETS = {
    "mapper_port": {
        "utilization": 0.52,
        "aspect": 1.6,
        "aspect_axis": "portrait",
        "top_signal_layer": 5,
        "chain_limit": 690,
        "scripts": "flow/port_*.tcl",
    },
    "mapper_top": {
        "utilization": None,
        "aspect": 1.6,
        "aspect_axis": "landscape",
        "top_signal_layer": 7,
        "chain_limit": 700,
        "scripts": "flow/top_*.tcl",
    },
}
# Until RTL freeze the outline follows each synthesis, so utilization may sit this far from 52%
UTILIZATION_TOLERANCE = 0.03
ASPECT_TOLERANCE = 0.05
CHANNEL_LIMIT_UM = 12.0
KEEPOUT_UM = 30.0

if level not in TARGETS:
    print(f"FLOORPLAN FAIL: unknown level {level}")
    sys.exit(1)
target = TARGETS[level]

failures = []


def report(name, ok, text):
    print(f"{'pass' if ok else 'FAIL'} {name}: {text}")
    if not ok:
        failures.append(name)


database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock() if database.getChip() else None
if block is None:
    print(f"FLOORPLAN FAIL: no block in {database_path}")
    sys.exit(1)
units = block.getDbUnitsPerMicron()


def um(value):
    return value / units


die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if inst.getMaster().isCore()]

# Outline
width = um(die.dx())
height = um(die.dy())
if target["aspect_axis"] == "portrait":
    aspect = height / width
else:
    aspect = width / height
report("aspect", abs(aspect / target["aspect"] - 1.0) <= ASPECT_TOLERANCE,
       f"{width:.2f} x {height:.2f} um, {target['aspect_axis']} ratio {aspect:.3f} "
       f"against {target['aspect']} within {ASPECT_TOLERANCE:.0%}")

# Utilization of the core by cells and macros
unplaced = [inst.getName() for inst in cells + macros if not inst.isPlaced()]
report("placed", not unplaced, f"{len(unplaced)} unplaced instances" +
       (f", first {unplaced[0]}" if unplaced else ""))
core_area = um(core.dx()) * um(core.dy())
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight())
                for inst in cells if inst.getMaster().getType() != "CORE_WELLTAP")
macro_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in macros)
utilization = (cell_area + macro_area) / core_area
if target["utilization"] is not None:
    report("utilization", abs(utilization - target["utilization"]) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1%} of {core_area:.0f} um2 (cells {cell_area:.0f}, macros {macro_area:.0f}) "
           f"against {target['utilization']:.0%} within {UTILIZATION_TOLERANCE:.0%}")
else:
    print(f"info utilization: {utilization:.1%} of {core_area:.0f} um2")

# Macro orientation keeps every macro pin on the west edge
bad_orientation = [f"{inst.getName()} {inst.getOrient()}" for inst in macros
                   if inst.getOrient() not in ("R0", "MX")]
report("macro_orientation", not bad_orientation and macros,
       f"{len(macros)} macros, {len(bad_orientation)} not R0 or MX" +
       (f": {bad_orientation[0]}" if bad_orientation else ""))

# Pin sides
def expected_side(name):
    base = name.split("[")[0]
    if base.startswith("client"):
        return "west"
    if base.startswith("line") or base.startswith("odu_"):
        return "east"
    return "south"


def pin_side(bterm):
    box = None
    for pin in bterm.getBPins():
        for shape in pin.getBoxes():
            box = shape
    if box is None:
        return None
    sides = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(sides, key=sides.get)


wrong_side = []
no_pin = []
supply_types = ("POWER", "GROUND")
for bterm in block.getBTerms():
    if bterm.getSigType() in supply_types:
        continue
    side = pin_side(bterm)
    if side is None:
        no_pin.append(bterm.getName())
    elif side != expected_side(bterm.getName()):
        wrong_side.append(f"{bterm.getName()} on {side}")
report("pin_sides", not wrong_side and not no_pin,
       f"{len(wrong_side)} pins on a wrong edge, {len(no_pin)} without a shape" +
       (f", first {(wrong_side + no_pin)[0]}" if wrong_side or no_pin else ""))

# Routing layers named by the flow's scripts
scripts = sorted(glob.glob(target["scripts"]))
layer_settings = []
for script in scripts:
    with open(script) as handle:
        for line in handle:
            found = re.search(r"set_routing_layers\s+(.*)", line)
            if found and not line.lstrip().startswith("#"):
                layer_settings.append((script, found.group(1)))
if not layer_settings:
    report("routing_layers", False, f"no set_routing_layers in {target['scripts']}")
for script, arguments in layer_settings:
    top_layers = [int(number) for number in re.findall(r"-(?:signal|clock)\s+M\d+-M(\d+)", arguments)]
    ok = bool(top_layers) and max(top_layers) <= target["top_signal_layer"]
    report("routing_layers", ok, f"{script}: {arguments.strip()} (top signal layer M{target['top_signal_layer']})")

# Scan: chains that the RTL declares against the flops of each clock domain
scan_in = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")]
chains = len(scan_in)
# A partition's chains pass through the top to their own ports, so the top's own flops have the rest
for inst in macros:
    chains -= sum(1 for mterm in inst.getMaster().getMTerms() if mterm.getName().startswith("scan_in"))


def flops_of_clock(port_name):
    port = block.findBTerm(port_name)
    if port is None:
        return None
    found = set()
    pending = [port.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            master = iterm.getInst().getMaster()
            if not iterm.isInputSignal() and iterm.getSigType() != "CLOCK":
                continue
            name = master.getName()
            if name.startswith(("DFF", "SDF", "ASYNC_DFF")):
                found.add(iterm.getInst().getName())
            elif name.startswith(("ICG", "BUF", "INV", "CKINV", "HB", "clkbuf")) or master.getType() == "CORE":
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
    return found


core_flops = flops_of_clock("core_clk")
ring_flops = flops_of_clock("ring_clk")
if core_flops is None or ring_flops is None:
    report("chains", False, "core_clk or ring_clk port missing")
else:
    needed = math.ceil(len(core_flops) / target["chain_limit"]) + math.ceil(len(ring_flops) / target["chain_limit"])
    report("chains", chains >= needed and len(ring_flops) > 0,
           f"{chains} chains of its own, {len(core_flops)} core_clk and {len(ring_flops)} ring_clk flops need "
           f"{needed} at {target['chain_limit']} flops per chain and one clock per chain")

# Top: channels between partitions and the keep-out
if level == "mapper_top":
    partitions = sorted((inst for inst in macros if inst.getMaster().getName() == "mapper_port"),
                        key=lambda inst: inst.getBBox().xMin())
    report("partitions", len(partitions) == 4, f"{len(partitions)} mapper_port instances")
    for left, right in zip(partitions, partitions[1:]):
        gap = um(right.getBBox().xMin() - left.getBBox().xMax())
        report("channel", 0 < gap <= CHANNEL_LIMIT_UM,
               f"{left.getName()} to {right.getName()}: {gap:.2f} um (at most {CHANNEL_LIMIT_UM})")

    placement_blockages = [blockage.getBBox() for blockage in block.getBlockages()
                           if um(blockage.getBBox().xMax() - blockage.getBBox().xMin()) >= KEEPOUT_UM - 0.01
                           and um(blockage.getBBox().yMax() - blockage.getBBox().yMin()) >= KEEPOUT_UM - 0.01]
    report("keepout_blockage", len(placement_blockages) >= 1,
           f"{len(placement_blockages)} placement blockages of at least 30 x 30 um")
    for keepout in placement_blockages:
        centre_x = um((keepout.xMin() + keepout.xMax()) // 2 - die.xMin())
        report("keepout_east_half", centre_x > width / 2.0,
               f"keep-out centre at x = {centre_x:.1f} um of {width:.1f} um")
        inside = [inst.getName() for inst in instances if inst.isPlaced()
                  and inst.getBBox().xMax() > keepout.xMin() and inst.getBBox().xMin() < keepout.xMax()
                  and inst.getBBox().yMax() > keepout.yMin() and inst.getBBox().yMin() < keepout.yMax()]
        report("keepout_cells", not inside, f"{len(inside)} instances inside the keep-out" +
               (f", first {inside[0]}" if inside else ""))
        covered = set()
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if (box.xMin() <= keepout.xMin() and box.xMax() >= keepout.xMax()
                    and box.yMin() <= keepout.yMin() and box.yMax() >= keepout.yMax()):
                covered.add(box.getTechLayer().getName())
        missing = [f"M{number}" for number in range(1, 6) if f"M{number}" not in covered]
        report("keepout_routing", not missing, "routing blockages over the keep-out on M1 to M5" +
               (f", missing {' '.join(missing)}" if missing else ""))

print(f"FLOORPLAN {'FAIL' if failures else 'PASS'} {level}: {len(failures)} misses")
sys.exit(1 if failures else 0)
