# Scan chain stitching by location
import math
import os
import sys

import odb

SCAN = "SDFHx1_ASAP7_75t_R"

source, target, report_path = sys.argv[1:4]
chain_count = int(os.environ["SCAN_CHAINS"])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, f"{inst.getName()}_{pin}_scan")
        iterm.connect(net)
    return net


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"error: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return net


# Collect the placed scan flops
flops = [inst for inst in block.getInsts() if inst.getMaster().getName() == SCAN]
if not flops:
    sys.exit("error: no scan flops")
for inst in flops:
    if not inst.isPlaced():
        sys.exit(f"error: {inst.getName()} is not placed")
    if inst.findITerm("SI").getNet() is not None:
        sys.exit(f"error: {inst.getName()} is already stitched")
print(f"stitching {len(flops)} scan flops into {chain_count} chains")

# Cut the flops into balanced bands from south to north
flops.sort(key=lambda inst: (centre(inst.getBBox())[1], centre(inst.getBBox())[0]))
bands = []
start = 0
for index in range(chain_count):
    size = len(flops) // chain_count + (1 if index < len(flops) % chain_count else 0)
    bands.append(flops[start:start + size])
    start += size

# Order each band as a serpentine of strips
# A strip twice the mean flop spacing high keeps the hops short in both directions.
chains = []
for index, band in enumerate(bands):
    points = [centre(inst.getBBox()) for inst in band]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    area = max(max(xs) - min(xs), dbu) * max(max(ys) - min(ys), dbu)
    strip = max(2 * math.sqrt(area / len(band)), dbu)
    y0 = min(ys)

    def serpentine(item):
        x, y = item[0]
        row = int((y - y0) // strip)
        return (row, x if row % 2 == 0 else -x)

    ordered = [inst for _, inst in sorted(zip(points, band), key=serpentine)]

    # Start the chain at the end nearer its scan input
    pin_x, pin_y = centre(block.findBTerm(f"scan_in[{index}]").getBBox())
    first = centre(ordered[0].getBBox())
    last = centre(ordered[-1].getBBox())
    if math.hypot(last[0] - pin_x, last[1] - pin_y) < math.hypot(first[0] - pin_x, first[1] - pin_y):
        ordered.reverse()
    chains.append(ordered)

# Release the scan outputs from their tie-low
old_nets = set()
for index in range(chain_count):
    bterm = block.findBTerm(f"scan_out[{index}]")
    if bterm.getNet() is not None:
        old_nets.add(bterm.getNet().getName())
        bterm.disconnect()

# Stitch each chain
# SDFHx1 has only QN, so each link inverts. No register of this design is a
# synchronizer stage, since it has one clock and a synchronous reset.
# Each scan output passes through an AND gate with scan_en, which keeps it at 0 in
# functional operation as the interface specifies.
gate_master = db.findMaster("AND2x2_ASAP7_75t_R")
scan_enable = block.findBTerm("scan_en").getNet()
core = block.getCoreArea()
lengths = []
for index, chain in enumerate(chains):
    chain[0].findITerm("SI").connect(port_net(f"scan_in[{index}]"))
    for previous, flop in zip(chain, chain[1:]):
        flop.findITerm("SI").connect(output_net(previous, "QN"))
    gate = odb.dbInst.create(block, gate_master, f"scan_out_gate_{index}")
    gate.findITerm("A").connect(output_net(chain[-1], "QN"))
    gate.findITerm("B").connect(scan_enable)
    out_net = odb.dbNet.create(block, f"scan_out_{index}_gated")
    gate.findITerm("Y").connect(out_net)
    block.findBTerm(f"scan_out[{index}]").connect(out_net)
    pin_x, _ = centre(block.findBTerm(f"scan_out[{index}]").getBBox())
    gate.setLocation(int(pin_x), core.yMin())
    gate.setPlacementStatus("PLACED")
    hops = [centre(chain[0].getBBox())] + [centre(inst.getBBox()) for inst in chain]
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(hops, hops[1:])) / dbu
    lengths.append(length)
    print(f"chain {index}: {len(chain)} flops, {length:.0f} um")

# Remove a tie cell that now drives nothing
# A tie net that keeps other loads is renamed, because it still carries the scan
# output's name, and a netlist written from the database would then drive the port
# from the tie cell as well as from its gate.
for name in old_nets:
    net = block.findNet(name)
    if net is None or net.getBTerms():
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if loads:
        tie_name = name.replace("[", "_").replace("]", "") + "_tie"
        net.rename(tie_name)
        print(f"renamed tie net {name} to {tie_name}")
        continue
    for iterm in list(net.getITerms()):
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("TIELO", "TIEHI")):
            print(f"removing tie cell {inst.getName()}")
            odb.dbInst.destroy(inst)
    odb.dbNet.destroy(net)

# Check the balance
sizes = [len(chain) for chain in chains]
if max(sizes) - min(sizes) > 1:
    sys.exit(f"error: chains are unbalanced: {sizes}")

# Write the chain report
with open(report_path, "w") as report:
    report.write("chain scan_in scan_out flops length_um first last\n")
    for index, chain in enumerate(chains):
        report.write(f"{index} scan_in[{index}] scan_out[{index}] {len(chain)} {lengths[index]:.0f} "
                     f"{chain[0].getName()} {chain[-1].getName()}\n")
    report.write(f"total {sum(sizes)} flops in {len(chains)} chains\n")
    report.write("synchronizer stages: none, so no chain ends on one\n")
print(f"chain report in {report_path}")
odb.write_db(db, target)
