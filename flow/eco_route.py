# Mamore-SOVA incremental route of an ECO
import os
import re
import subprocess
import sys
import time

import odb
from openroad import Design, Tech

# A round routes the open nets with every other net held. The router cannot move a
# held net, and it does not see corner spacing between a held net's wires and the
# new ones: sign-off found 28 corner-spacing misses on M2 and M3 between a rerouted
# and a held net where the router reported none (run release-1). After each round a
# session of its own therefore reads the routed database with every net as a plain
# net, runs the router's checker (drt::check_drc) on the tiles that the ECO's wires
# touch, and keeps the violations that touch a net that this ECO routed; on the
# same database the checker found exactly sign-off's 28 that way. Its other findings lie between nets of the sign-off
# route, which sign-off passes, and are left out. Where violations remain, the next
# round removes the wires of every net that they name and routes again; after the
# last round the stage writes the database with the violations listed, and
# sign-off's routing and DRC checks judge them.
#
#   eco_route.py SOURCE TARGET REPORTS [ROUND VIOLATIONS ECO_NETS]
#   eco_route.py --check DATABASE ECO_NETS REPORT
ROUNDS = int(os.environ.get("ECO_ROUTE_ROUNDS", "5"))
THREADS = os.environ["THREADS"]
VIOLATION = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*)")


def read_violations(report):
    if not os.path.exists(report):
        sys.exit(f"no violation report {report}")
    text = open(report).read()
    found = [(kind, re.findall(r"net:(\S+)", sources), box, sources) for kind, sources, box in VIOLATION.findall(text)]
    if len(found) != text.count("violation type:"):
        sys.exit(f"{report}: {text.count('violation type:')} violations, of which only {len(found)} could be read")
    return found


def write_violations(report, violations):
    with open(report, "w") as channel:
        for kind, _, box, sources in violations:
            channel.write(f"violation type: {kind}\n\tsrcs: {sources}\n\tbbox = {box}\n")


def session(*arguments):
    return subprocess.run(["openroad", "-python", "-threads", THREADS, "-exit",
                           os.path.abspath(sys.argv[0]), *arguments]).returncode


# Check mode: the router's checker on the tiles that the ECO's wires touch
# On the whole die the checker took 32 GB for a quarter of it and was killed for
# memory beside a sign-off run (run release-2); a 40 um tile takes about 1 GB.
TILE = 40.0
if sys.argv[1] == "--check":
    database, eco_nets, report = sys.argv[2:5]
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    tile = int(TILE * dbu)
    ours = set(open(eco_nets).read().split())
    tiles = set()
    for name in ours:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                for x in range((box.xMin() - die.xMin()) // tile, (box.xMax() - die.xMin()) // tile + 1):
                    for y in range((box.yMin() - die.yMin()) // tile, (box.yMax() - die.yMin()) // tile + 1):
                        tiles.add((x, y))
    design.evalTclString(f"set_thread_count {THREADS}")
    found = {}
    margin = dbu
    for number, (x, y) in enumerate(sorted(tiles)):
        x1 = max(die.xMin(), die.xMin() + x * tile - margin)
        y1 = max(die.yMin(), die.yMin() + y * tile - margin)
        x2 = min(die.xMax(), die.xMin() + (x + 1) * tile + margin)
        y2 = min(die.yMax(), die.yMin() + (y + 1) * tile + margin)
        part = f"{report}.tile{number}"
        result = design.evalTclString(f"catch {{drt::check_drc -box {{{x1} {y1} {x2} {y2}}} -output_file {part}}} message; "
                                      "set message")
        if not os.path.exists(part):
            sys.exit(f"the checker wrote no report for tile {x1} {y1} {x2} {y2}: {result}")
        for violation in read_violations(part):
            found[(violation[0], violation[2], violation[3])] = violation
        os.remove(part)
    kept = [violation for violation in found.values() if ours & set(violation[1])]
    write_violations(report, kept)
    print(f"check: {len(tiles)} tiles of {TILE:.0f} um, {len(found)} violations, {len(kept)} touch the "
          f"{len(ours)} nets of the ECO", flush=True)
    sys.exit(0)

source, target, reports = sys.argv[1:4]
round_number = int(sys.argv[4]) if len(sys.argv) > 4 else 1
violations_from = sys.argv[5] if len(sys.argv) > 5 else None
eco_nets_from = sys.argv[6] if len(sys.argv) > 6 else None
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
start = time.time()


def violation_nets(report):
    return {name for _, names, _, _ in read_violations(report) for name in names}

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
eco_nets = set(open(eco_nets_from).read().split()) if eco_nets_from else set()
eco_nets.update(net.getName() for net in open_nets)
with open(f"{reports}.eco_nets", "w") as listing:
    listing.write("".join(f"{name}\n" for name in sorted(eco_nets)))

# Nothing to route: the database is written back as it was read
if not any(net.getITermCount() + net.getBTermCount() > 1 for net in open_nets):
    for net, swire, wire in held:
        odb.dbSWire_destroy(swire)
        net.clearSpecial()
        wire.attach(net)
    design.evalTclString(f"write_db {target}")
    print(f"no net to route; wrote {target}", flush=True)
    sys.exit(0)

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

# Check, and route again where violations remain
if session("--check", target, f"{reports}.eco_nets", f"{reports}.check.rpt") != 0:
    sys.exit("the check session failed")
violations = read_violations(f"{reports}.drc.rpt") + read_violations(f"{reports}.check.rpt")
write_violations(f"{reports}.violations.rpt", violations)
print(f"round {round_number}: {len(violations)} violations, see {reports}.violations.rpt", flush=True)
if violations:
    if round_number >= ROUNDS:
        print(f"VIOLATIONS LEFT: {len(violations)} after {ROUNDS} rounds, see {reports}.violations.rpt", flush=True)
        sys.exit(0)
    sys.exit(session(target, target, f"{reports}.{round_number + 1}", str(round_number + 1),
                     f"{reports}.violations.rpt", f"{reports}.eco_nets"))
