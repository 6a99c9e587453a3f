# Mamore-SOVA probe: what the router's checker sees of nets held as special nets
#
# Reads a routed database, optionally turns every routed net that is not listed in
# ROUTED_NETS into a special net as flow/eco_route.py holds it (its wire's shapes
# copied to a special wire, the wire detached), and runs the router's checker
# (drt::check_drc) in a window of 20 um around each point. It prints the number of
# violations that the checker reports in each window, and writes them to
# OUT.N.rpt. With the nets plain, the checker reports what sign-off's routing
# check reports; the held form is what the router saw while it routed.
#
#   openroad -python -exit eco/probe_held_nets.py DATABASE ROUTED_NETS MODE OUT X,Y [X,Y ...]
#   MODE: plain, held (special wires of shape type NONE, as the route holds them),
#         held-stripe (shape type STRIPE), held-flat (each via as its layers' shapes)
import sys

import odb
from openroad import Design, Tech

database, routed_nets, mode, out = sys.argv[1:5]
points = [tuple(float(value) for value in point.split(",")) for point in sys.argv[5:]]
if mode not in ("plain", "held", "held-stripe", "held-flat") or not points:
    sys.exit("usage: probe_held_nets.py DATABASE ROUTED_NETS plain|held|held-stripe|held-flat OUT X,Y [X,Y ...]")
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
routed = set(open(routed_nets).read().split())
held = 0
if mode != "plain":
    shape_type = "STRIPE" if mode == "held-stripe" else "NONE"
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in routed:
            continue
        swire = odb.dbSWire_create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() if box.getTechVia() is not None else box.getVia()
                    if mode == "held-flat":
                        x, y = shape.point.getX(), shape.point.getY()
                        for part in via.getBoxes():
                            odb.dbSBox_create(swire, part.getTechLayer(), part.xMin() + x, part.yMin() + y,
                                              part.xMax() + x, part.yMax() + y, shape_type)
                    else:
                        odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), shape_type)
                else:
                    odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(),
                                      shape_type)
        net.getWire().detach()
        net.setSpecial()
        net.clearGuides()
        held += 1
print(f"mode {mode}: {held} nets held", flush=True)
design.evalTclString("set_thread_count 2")
for number, (x, y) in enumerate(points):
    x1, y1, x2, y2 = [int(value * dbu) for value in (x - 10, y - 10, x + 10, y + 10)]
    report = f"{out}.{number}.rpt"
    design.evalTclString(f"drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {report}")
    print(f"mode {mode}: window {number} at ({x:g}, {y:g}) um: {open(report).read().count('violation type')} violations",
          flush=True)
