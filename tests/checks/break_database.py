# Bad database copies for the layout checks
import sys

import odb

kind, source, target = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def add_wire(net, layer_name, x1, x2, y, via_to=None):
    layer = tech.findLayer(layer_name)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(layer, "ROUTED")
    encoder.addPoint(x1, y)
    encoder.addPoint(x2, y)
    if via_to:
        via = next(via for via in tech.getVias()
                   if via.getBottomLayer() == layer and via.getTopLayer().getName() == via_to)
        encoder.addTechVia(via)
    encoder.end()
    print(f"added a {layer_name} wire on {net.getName()} from x {x1 / dbu:.1f} to {x2 / dbu:.1f} um at y {y / dbu:.1f} um"
          + (f" with a via to {via_to}" if via_to else ""))


if kind == "utilization":
    # Add one unplaced 256x128 SRAM to the synthesized design
    master = db.findMaster("fakeram_256x128")
    odb.dbInst_create(block, master, "extra_sram")
    print("added one unplaced fakeram_256x128")

elif kind == "slvt":
    # Swap the first 30% of the cells by name to their SLVT twins
    cells = sorted((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"),
                   key=lambda inst: inst.getName())
    count = int(0.30 * len(cells))
    swapped = 0
    for inst in cells[:count]:
        name = inst.getMaster().getName()
        twin = db.findMaster(name[:name.rindex("_") + 1] + "SL")
        if twin and twin is not inst.getMaster():
            inst.swapMaster(twin)
            swapped += 1
    print(f"swapped {swapped} of {len(cells)} cells to SLVT")

elif kind == "keepout_cell":
    # Move one standard cell into the middle of the PLL keep-out
    inst = min((inst for inst in block.getInsts() if inst.getMaster().getType() == "CORE"),
               key=lambda inst: inst.getName())
    inst.setLocation(die.xMin() + 30 * dbu, die.yMin() + 27 * dbu)
    inst.setPlacementStatus("PLACED")
    print(f"moved {inst.getName()} to x 30 y 27 um")

elif kind == "keepout_wire":
    # Route a sample input across the keep-out on M4, with a via up to M5
    net = block.findBTerm("smp_valid").getNet()
    add_wire(net, "M4", 20 * dbu, 40 * dbu, 30 * dbu, via_to="M5")

elif kind == "pin_side":
    # Move one sample pin to the east edge at the same height
    bterm = block.findBTerm("smp_data[0]")
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    width = box.xMax() - box.xMin()
    y1, y2 = box.yMin(), box.yMax()
    odb.dbBPin_destroy(bpin)
    moved = odb.dbBPin_create(bterm)
    odb.dbBox_create(moved, layer, die.xMax() - width, y1, die.xMax(), y2)
    moved.setPlacementStatus("PLACED")
    print(f"moved smp_data[0] to the east edge at y {y1 / dbu:.3f} um")

elif kind == "orientation":
    # Turn the westmost capture macro from MY to R0 in place
    macro = min((inst for inst in block.getInsts() if inst.getName().startswith("u_capture") and inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
    x, y = macro.getBBox().xMin(), macro.getBBox().yMin()
    macro.setPlacementStatus("PLACED")
    macro.setOrient("R0")
    macro.setLocation(x, y)
    macro.setPlacementStatus("FIRM")
    print(f"turned {macro.getName()} to {macro.getOrient()}")

elif kind == "layer":
    # Route a command input on M8 over the middle of the die
    net = block.findBTerm("cmd_valid").getNet()
    y = (die.yMin() + die.yMax()) // 2
    add_wire(net, "M8", 150 * dbu, 160 * dbu, y)

elif kind == "clock_pin":
    # Take one scan flop's clock pin off its net
    flop = min((inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")),
               key=lambda inst: inst.getName())
    iterm = flop.findITerm("CLK")
    print(f"disconnected {flop.getName()}/CLK from {iterm.getNet().getName()}")
    iterm.disconnect()

elif kind == "sram_clock":
    # Hang the westmost capture macro's clock pin on the clock port's net, ahead of the tree
    macro = min((inst for inst in block.getInsts() if inst.getName().startswith("u_capture") and inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
    iterm = macro.findITerm("clk")
    root = block.findBTerm("clk").getNet()
    print(f"moved {macro.getName()}/clk from {iterm.getNet().getName()} to {root.getName()}")
    iterm.disconnect()
    iterm.connect(root)

elif kind == "macro_move":
    # Move the westmost soft-output macro up by one placement row
    macro = min((inst for inst in block.getInsts() if inst.getName().startswith("u_softout") and inst.getMaster().isBlock()),
                key=lambda inst: inst.getBBox().xMin())
    x, y = macro.getLocation()
    row = block.getRows()[0].getSite().getHeight()
    macro.setPlacementStatus("PLACED")
    macro.setLocation(x, y + row)
    macro.setPlacementStatus("FIRM")
    print(f"moved {macro.getName()} up by {row / dbu:.3f} um")

else:
    sys.exit(f"unknown kind {kind}")

odb.write_db(db, target)
print(f"wrote {target}")
