# Scan chain break for the self-test
import re
import sys

import odb

# A speed grade uses the scan flop in other threshold flavours too
SCAN = re.compile(r"SDFHx1_ASAP7_75t_(R|L|SL)")

source, target, report_path = sys.argv[1:4]
chain, position = int(sys.argv[4]), int(sys.argv[5])
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()


def previous_flop(flop):
    net = flop.findITerm("SI").getNet()
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if SCAN.fullmatch(inst.getMaster().getName()):
            return inst
        net = inst.findITerm("A").getNet() if inst.findITerm("A") else None
    return None


# Find the flop at the given place from the end of the chain
last = None
for line in open(report_path):
    fields = line.split()
    if fields and fields[0] == str(chain):
        last = block.findInst(fields[6])
if last is None:
    sys.exit(f"error: no last flop of chain {chain}")
flop = last
for _ in range(position):
    flop = previous_flop(flop)
    if flop is None:
        sys.exit(f"error: chain {chain} is shorter than {position} flops")
skipped = previous_flop(flop)

# Feed the flop from its predecessor's scan input, which drops one flop
scan_input = flop.findITerm("SI")
scan_input.disconnect()
scan_input.connect(skipped.findITerm("SI").getNet())
print(f"chain {chain}: {flop.getName()} now takes the scan input of {skipped.getName()}, which leaves the chain")
odb.write_db(db, target)
