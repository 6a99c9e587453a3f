# Mamore-SOVA incremental route of an ECO
import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

# A round routes the open nets with every other net held. Where the router leaves
# violations against held nets, which it cannot move, the next round reads the
# violations, removes the wires of every net that they name, and routes again in
# a session of its own; after the last round a violation fails the stage.
ROUNDS = 5
source, target, reports = sys.argv[1:4]
round_number = int(sys.argv[4]) if len(sys.argv) > 4 else 1
violations_from = sys.argv[5] if len(sys.argv) > 5 else None
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
start = time.time()


def violation_nets(report):
    names = set()
    with open(report) as lines:
        for line in lines:
            if line.strip().startswith("srcs:"):
                names.update(re.findall(r"net:(\S+)", line))
    return names


def violation_count(report):
    if not os.path.exists(report):
        sys.exit(f"the router wrote no violation report {report}")
    with open(report) as lines:
        return sum(1 for line in lines if line.startswith("violation type:"))


# Remove the wires of the nets in the last round's violations
if violations_from:
    ripped = 0
    for name in sorted(violation_nets(violations_from)):
        net = block.findNet(name)
        if net is None:
            sys.exit(f"net {name} of {violations_from} is not in the database")
        if net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())
            ripped += 1
    print(f"round {round_number}: removed the wires of {ripped} nets named in {violations_from}", flush=True)

# Hold every routed net as a special net
# The database keeps the global router's guides of every net, and the detailed
# router reroutes each net that has guides: over the kept wires it broke their
# connectivity and crashed (run eco-1). Without guides, the kept wires were not
# taken as routed and the first iteration reported 972,937 violations (run eco-3).
# As special nets, whose shapes are special wires, they are fixed obstacles to
# both routers, and only the nets whose wires the ECO destroyed are routed. The
# router deletes the wires of special nets when it writes its result (run eco-5),
# so each held wire is detached from its net and attached again afterwards.
held = []
shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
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
                odb.dbSBox_create(swire, via, shape.point.getX(), shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            shapes += 1
    wire = net.getWire()
    wire.detach()
    net.setSpecial()
    net.clearGuides()
    held.append((net, swire, wire))
# Remove the access points stored by the earlier route
# The router writes the access points of every pin back after routing, and stops
# with DRT-0300 where a stored one stands on a pin that it did not analyse,
# which the pins of the held nets are. It then writes no wire (run eco-5).
for point in list(block.getAccessPoints()):
    odb.dbAccessPoint_destroy(point)
for inst in block.getInsts():
    for iterm in inst.getITerms():
        iterm.clearPrefAccessPoints()
open_nets = [net for net in block.getNets() if not net.isSpecial()]
print(f"held {len(held)} routed nets with {shapes} shapes; {len(open_nets)} nets to route", flush=True)
with open(f"{reports}.nets", "w") as listing:
    for net in open_nets:
        listing.write(net.getName() + "\n")

# Route the open nets
# The router takes its thread count from set_thread_count: from the command line's
# -threads alone it ran on one thread (pin access: cpu time equal to elapsed time).
for command in [
        f"set_thread_count {os.environ['THREADS']}",
        f"set_routing_layers -signal {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
        f" -clock {os.environ['MIN_CLOCK_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}",
        f"set_global_routing_layer_adjustment {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"
        f" {os.environ['GRT_ADJUSTMENT']}",
        f"set_global_routing_layer_adjustment M2 {os.environ['GRT_ADJUSTMENT_M2']}",
        f"global_route -congestion_iterations 100 -congestion_report_file {reports}.congestion.rpt",
        f"detailed_route -output_drc {reports}.drc.rpt -droute_end_iter {os.environ['DRT_END_ITERATION']} -verbose 1"]:
    design.evalTclString(command)
print(f"routed in {time.time() - start:.0f} s", flush=True)

# Release the held nets
for net, swire, wire in held:
    odb.dbSWire_destroy(swire)
    net.clearSpecial()
    if net.getWire() is not None:
        sys.exit(f"the router wired the held net {net.getName()}")
    wire.attach(net)
unrouted = [net.getName() for net in open_nets if net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
if unrouted:
    sys.exit(f"{len(unrouted)} nets left without wires, first {unrouted[0]}")
design.evalTclString(f"write_db {target}")
print(f"wrote {target}", flush=True)

# Route again where violations remain
left = violation_count(f"{reports}.drc.rpt")
print(f"round {round_number}: {left} violations", flush=True)
if left:
    if round_number >= ROUNDS:
        sys.exit(f"{left} violations left after {ROUNDS} rounds, see {reports}.drc.rpt")
    threads = os.environ["THREADS"]
    status = subprocess.run(["openroad", "-python", "-threads", threads, "-exit", os.path.abspath(sys.argv[0]), target, target,
                             f"{reports}.{round_number + 1}", str(round_number + 1), f"{reports}.drc.rpt"])
    sys.exit(status.returncode)
