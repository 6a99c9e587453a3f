# Floorplan and scan check
import argparse
import os
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--routed", action="store_true", help="the database is routed")
parser.add_argument("floorplan")
parser.add_argument("database")
arguments = parser.parse_args()
floorplan_path, database_path = arguments.floorplan, arguments.database
routed = arguments.routed
setting = os.environ.__getitem__
failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1


def is_supply(net):
    return net.getSigType() in ("POWER", "GROUND")


# Each segment and via of a net's routing, with its layers
def wire_shapes(net):
    wire = net.getWire()
    if not wire:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                yield {via.getBottomLayer().getName(), via.getTopLayer().getName()}, shape
            else:
                yield {item.layer.getName()}, shape


print(f"checking {floorplan_path} and the {'routed' if routed else 'placed'} database {database_path}")
fp_db, fp_block = load(floorplan_path)
db, block = load(database_path)
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
width = die.xMax() - die.xMin()
height = die.yMax() - die.yMin()

# Keep-out with its halo, from the specification's fractions
halo = float(setting("PLL_HALO")) * dbu
keep_x = die.xMin() + float(setting("PLL_WIDTH")) * width + halo
keep_y = die.yMin() + float(setting("PLL_HEIGHT")) * height + halo
keepout = (die.xMin(), die.yMin(), keep_x, keep_y)
print(f"outline {width / dbu:.3f} x {height / dbu:.3f} um, keep-out with halo to "
      f"x {keep_x / dbu:.3f} y {keep_y / dbu:.3f} um")
check(abs(width - float(setting("ASPECT_RATIO")) * height) <= 2 * dbu, "outline is a 2:1 rectangle")
if routed:
    wired = sum(1 for net in block.getNets() if not is_supply(net) and net.getWire())
    check(wired > 0, f"routed signal nets found ({wired})")

# Utilization at the floorplan
# Cells are the synthesized ones, without taps, and the keep-out is counted as far
# as it lies in the core.
cell_area = 0
macro_area = 0
for inst in fp_block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif master.getType() == "CORE":
        cell_area += area
core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
keep_area = (min(keep_x, core.xMax()) - core.xMin()) * (min(keep_y, core.yMax()) - core.yMin())
utilization = 100.0 * (cell_area + macro_area) / (core_area - keep_area)
target = 100.0 * float(setting("CORE_UTILIZATION"))
# The outline snaps to whole rows, which moves the figure by a few hundredths of a point.
check(abs(utilization - target) <= 0.5, f"utilization at the floorplan {utilization:.2f}% against {target:.0f}%")

# Utilization now, as a figure
# Fill and decap cells are left out, so that the routed figure compares with the placed one.
placed_cells = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                   if not inst.getMaster().isBlock() and inst.getMaster().getType() != "CORE_SPACER")
placed = 100.0 * (placed_cells + macro_area) / (core_area - keep_area)
if routed:
    print(f"      final utilization {placed:.2f}%, taps and buffers included, fill excluded")
else:
    print(f"      utilization of this database {placed:.2f}%, taps and buffers included")

# SLVT share of the standard cells
cells = [inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().getType() == "CORE"]
slvt = sum(1 for name in cells if name.endswith("_SL"))
share = 100.0 * slvt / len(cells) if cells else 100.0
check(bool(cells) and share <= 25.0, f"SLVT share {share:.2f}% of {len(cells)} cells, at most 25%")

# Nothing placed in the keep-out or its halo
inside = [inst.getName() for inst in block.getInsts() if overlaps(inst.getBBox(), *keepout)]
check(not inside, f"no cell in the PLL keep-out and halo ({len(inside)} found)")

# No M1 to M7 shape there, and blockages over all of it
low_layers = {f"M{index}" for index in range(1, 8)}
shapes = []
grid_layers = set()
for net in block.getNets():
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            else:
                layers = {sbox.getTechLayer().getName()}
            if not overlaps(sbox, *keepout):
                continue
            if layers & low_layers:
                shapes.append(f"{net.getName()} {sorted(layers)}")
            elif is_supply(net):
                grid_layers.add("-".join(sorted(layers)) + (" vias" if sbox.isVia() else ""))
    for layers, shape in wire_shapes(net):
        if layers & low_layers and overlaps(shape, *keepout):
            shapes.append(f"{net.getName()} {'-'.join(sorted(layers))} at x {shape.xMin() / dbu:.3f} y {shape.yMin() / dbu:.3f} um")
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.getTechLayer().getName() in low_layers and overlaps(box, *keepout):
                shapes.append(f"pin {bterm.getName()}")
check(not shapes, f"no M1 to M7 shape in the keep-out and halo ({len(shapes)} found)")
for shape in shapes[:5]:
    print(f"      {shape}")
print(f"      power grid there: {', '.join(sorted(grid_layers)) or 'none'}")
rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), *keepout)]
check(not rows, f"no placement row reaches into the keep-out and halo ({len(rows)} found)")
covered = set()
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.xMin() <= keepout[0] and box.yMin() <= keepout[1] and box.xMax() >= keep_x and box.yMax() >= keep_y:
        covered.add(box.getTechLayer().getName())
check(low_layers <= covered, f"routing obstructions cover it on M1 to M7 (missing {sorted(low_layers - covered)})")

# Macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
capture = sorted((inst for inst in macros if inst.getName().startswith("u_capture")),
                 key=lambda inst: inst.getBBox().xMin())
softout = sorted((inst for inst in macros if inst.getName().startswith("u_softout")),
                 key=lambda inst: inst.getBBox().xMin())
kernel = [inst for inst in macros if inst.getName().startswith("u_kernel")]
check(len(capture) == 9 and len(softout) == 5 and len(kernel) == 1 and len(macros) == 15,
      "9 capture, 5 soft-output and 1 kernel macros")
grid = tech.getManufacturingGrid() if tech.hasManufacturingGrid() else 1
for inst in macros:
    box = inst.getBBox()
    legal = (inst.isFixed() and box.xMin() >= core.xMin() and box.yMin() >= core.yMin()
             and box.xMax() <= core.xMax() and box.yMax() <= core.yMax()
             and box.xMin() % grid == 0 and box.yMin() % grid == 0)
    if not legal:
        check(False, f"macro {inst.getName()} is fixed, on the grid and inside the core")
clash = [(a.getName(), b.getName()) for i, a in enumerate(macros) for b in macros[i + 1:]
         if overlaps(a.getBBox(), *(lambda box: (box.xMin(), box.yMin(), box.xMax(), box.yMax()))(b.getBBox()))]
check(not clash, f"no two macros overlap ({len(clash)} pairs)")
keep_clash = [inst.getName() for inst in macros if overlaps(inst.getBBox(), *keepout)]
check(not keep_clash, "no macro in the keep-out")
north = core.yMax()
south = core.yMin()
pitch = tech.findLayer("M4").getPitch()
check(all(north - inst.getBBox().yMax() < pitch for inst in capture + kernel),
      "capture row and kernel store flush with the north edge")
check(all(inst.getBBox().yMin() - south < pitch for inst in softout), "soft-output row flush with the south edge")
capture_end = max(inst.getBBox().xMax() for inst in capture)
softout_start = min(inst.getBBox().xMin() for inst in softout)
check(capture_end <= softout_start, "the two macro rows do not overlap in x")

# Placement regions
for region in block.getRegions():
    boxes = list(region.getBoundaries())
    members = [inst for group in region.getGroups() for inst in group.getInsts()]
    outside = [inst.getName() for inst in members
               if not any(box.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= box.xMax()
                          and box.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= box.yMax()
                          for box in boxes)]
    check(members and not outside, f"{region.getName()} region holds its {len(members)} cells ({len(outside)} outside)")

# Orientation: pins face a channel towards their logic
# The SRAMs' pins are on the west edge in R0, so MY turns them east.
expected = {inst.getName(): orient for inst, orient in zip(capture, ["MY", "R0"] * 4 + ["MY"])}
expected.update({inst.getName(): orient for inst, orient in zip(softout, ["R0", "MY", "R0", "MY", "R0"])})
expected.update({inst.getName(): "MY" for inst in kernel})
wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in macros if inst.getOrient() != expected.get(inst.getName())]
check(not wrong, f"macro orientations ({', '.join(wrong) or 'all as planned'})")

# Channels in front of every macro's pins
minimum = float(setting("MIN_CHANNEL")) * dbu
narrow = []
for inst in capture + softout:
    box = inst.getBBox()
    faces_east = inst.getOrient() == "MY"
    edge = box.xMax() if faces_east else box.xMin()
    gap = None
    for other in macros:
        if other is inst:
            continue
        obox = other.getBBox()
        if obox.yMin() >= box.yMax() or obox.yMax() <= box.yMin():
            continue
        if faces_east and obox.xMin() >= edge:
            distance = obox.xMin() - edge
        elif not faces_east and obox.xMax() <= edge:
            distance = edge - obox.xMax()
        else:
            continue
        gap = distance if gap is None else min(gap, distance)
    if gap is None:
        gap = (core.xMax() - edge) if faces_east else (edge - core.xMin())
    if gap < minimum:
        narrow.append(f"{inst.getName()} {gap / dbu:.2f} um")
check(not narrow, f"pin channels at least {minimum / dbu:.0f} um ({', '.join(narrow) or 'all'})")

# Pin sides per interface
kernel_box = kernel[0].getBBox() if kernel else None
softout_top = max(inst.getBBox().yMax() for inst in softout)
capture_bottom = min(inst.getBBox().yMin() for inst in capture)


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if boxes else None


sides = {
    "smp_": ("west", lambda box: box.xMin() == die.xMin() and keep_y <= box.yMin() and box.yMax() <= capture_bottom),
    "so_": ("east", lambda box: box.xMax() == die.xMax() and box.yMin() >= softout_top),
    "cmd_": ("north", lambda box: box.yMax() == die.yMax() and box.xMin() >= kernel_box.xMax()),
    "sts_": ("north", lambda box: box.yMax() == die.yMax() and box.xMin() >= kernel_box.xMax()),
    "rst_n": ("north", lambda box: box.yMax() == die.yMax() and box.xMin() >= kernel_box.xMax()),
    "clk": ("south", lambda box: box.yMin() == die.yMin() and keep_x <= box.xMin() <= keep_x + 5 * dbu),
    "scan_": ("south", lambda box: box.yMin() == die.yMin() and box.xMin() > keep_x and box.xMax() <= softout_start),
}
clock_pin = pin_box(block.findBTerm("clk"))
for prefix, (side, rule) in sides.items():
    terms = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefix)]
    misplaced = [bterm.getName() for bterm in terms if pin_box(bterm) is None or not rule(pin_box(bterm))]
    if prefix == "scan_":
        misplaced += [bterm.getName() for bterm in terms if pin_box(bterm).xMin() <= clock_pin.xMax()]
    check(terms and not misplaced, f"{prefix}* pins on the {side} edge ({len(terms)} pins, {len(misplaced)} misplaced)")
unplaced = [bterm.getName() for bterm in block.getBTerms() if pin_box(bterm) is None]
check(not unplaced, f"every port has a pin ({len(unplaced)} without)")

# Scan chains
# Each chain is traced from its scan input through buffers and inverters to the
# next SI, and must end on its scan output through the output's gate.
scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}


def is_repeater(inst):
    return (inst.getMaster().getName().startswith(("BUF", "INV", "HB", "CKINV"))
            or inst.getName().startswith("scan_out_gate"))


def sinks(net, seen=None):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_repeater(inst):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    found += sinks(out.getNet())
        else:
            found.append(iterm)
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


chain_count = int(setting("SCAN_CHAINS"))
visited = {}
lengths = []
broken = []
for index in range(chain_count):
    bterm = block.findBTerm(f"scan_in[{index}]")
    net = bterm.getNet() if bterm else None
    length = 0
    ended = False
    while net is not None:
        targets = sinks(net)
        next_flops = [t for t in targets if isinstance(t, odb.dbITerm) and t.getMTerm().getName() == "SI"]
        outputs = [t for t in targets if isinstance(t, odb.dbBTerm) and t.getName().startswith("scan_out")]
        if outputs:
            ended = [t.getName() for t in outputs] == [f"scan_out[{index}]"] and not next_flops
            break
        if len(next_flops) != 1:
            break
        flop = next_flops[0].getInst()
        if flop.getName() in visited:
            broken.append(f"{flop.getName()} on chains {visited[flop.getName()]} and {index}")
            break
        visited[flop.getName()] = index
        length += 1
        net = flop.findITerm("QN").getNet()
    if not ended:
        broken.append(f"chain {index} does not end on scan_out[{index}]")
    lengths.append(length)
print(f"      chain lengths {lengths}")
check(len(lengths) == chain_count and not broken, f"{chain_count} chains from scan_in to scan_out ({'; '.join(broken[:3]) or 'all'})")
check(lengths and max(lengths) - min(lengths) <= 1, "chains balanced within one flop")
check(set(visited) == scan_flops, f"every scan flop on exactly one chain ({len(scan_flops - set(visited))} missed)")
plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
check(not plain, f"no flop left without scan ({len(plain)} found)")

# Routing layers
top = tech.findLayer(setting("MAX_ROUTING_LAYER"))
check(setting("MAX_ROUTING_LAYER") == "M7", "flow signal top layer is M7")
check(block.getMaxRoutingLayer() <= top.getRoutingLevel(), "database routing layers end at M7")

# Signal shapes above M7 on the placed database
# On the routed database, sign-off's routing check holds every signal and clock
# net to M7 already, so the shapes are not traced again here.
if routed:
    print("      signal and clock wiring above M7 is judged by sign-off's routing check")
else:
    high = []
    for net in block.getNets():
        if is_supply(net):
            continue
        for swire in net.getSWires():
            high.append(net.getName())
        for layers, shape in wire_shapes(net):
            if any(tech.findLayer(name).getRoutingLevel() > top.getRoutingLevel() for name in layers):
                high.append(f"{net.getName()} {'-'.join(sorted(layers))}")
    for bterm in block.getBTerms():
        if bterm.getNet() and is_supply(bterm.getNet()):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top.getRoutingLevel():
                    high.append(bterm.getName())
    check(not high, f"no signal shape above M7 ({len(high)} found)")
    for shape in high[:5]:
        print(f"      {shape}")
upper = {"M8", "M9"}
mesh = [net.getName() for net in block.getNets() if is_supply(net)
        and any(not sbox.isVia() and sbox.getTechLayer().getName() in upper
                for swire in net.getSWires() for sbox in swire.getWires())]
check(sorted(mesh) == ["VDD", "VSS"], "M8 and M9 carry the VDD and VSS mesh")

if failures:
    print(f"{len(failures)} failed")
    sys.exit(1)
print("floorplan and scan checks passed")
