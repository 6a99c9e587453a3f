# Scan flop swap
import sys

import odb

PLAIN = "DFFHQNx1_ASAP7_75t_R"
SCAN = "SDFHx1_ASAP7_75t_R"

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
scan_master = db.findMaster(SCAN)
scan_enable = block.findBTerm("scan_en").getNet()

# Replace each plain flop by a scan flop of the same name
# SDFHx1 has two more pins than DFFHQNx1, which swapMaster refuses, so each flop
# is created anew, its nets and placement group moved over, and the old one destroyed.
plain = [inst for inst in block.getInsts() if inst.getMaster().getName() == PLAIN]
print(f"swapping {len(plain)} {PLAIN} for {SCAN}")
for inst in plain:
    name = inst.getName()
    group = inst.getGroup()
    nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
    inst.rename(name + "_plain")
    scan = odb.dbInst.create(block, scan_master, name)
    for pin, net in nets.items():
        scan.findITerm(pin).connect(net)
    scan.findITerm("SE").connect(scan_enable)
    if group:
        group.addInst(scan)
    odb.dbInst.destroy(inst)

# Check that no plain flop is left
left = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == PLAIN)
if left:
    sys.exit(f"error: {left} {PLAIN} left")
scan_count = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == SCAN)
print(f"scan flops {scan_count}, scan_en drives {len(scan_enable.getITerms())} pins")
odb.write_db(db, target)
