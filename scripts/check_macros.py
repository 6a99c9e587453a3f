# Macro placement of the ECO against the frozen design
# The specification's late change keeps the outline, the pins and the macro
# placement. Sign-off's frozen check compares the outline and the pins; this
# script compares every macro: the same instances, masters, locations,
# orientations and placement status as in the frozen database.
import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("frozen", help="the frozen design's database")
parser.add_argument("database", help="the ECO's database")
arguments = parser.parse_args()
failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)


def macros(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL  {path} holds no design\n1 failed")
    found = {}
    for inst in chip.getBlock().getInsts():
        if inst.getMaster().isBlock():
            found[inst.getName()] = (inst.getMaster().getName(), tuple(inst.getLocation()),
                                     inst.getOrient(), inst.getPlacementStatus())
    return found


frozen = macros(arguments.frozen)
current = macros(arguments.database)
check(len(frozen) == 15, f"the frozen design has the 15 SRAM macros ({len(frozen)} found)")
check(sorted(frozen) == sorted(current),
      f"the same macro instances ({len(current)} in the ECO, {len(frozen)} frozen)")
for name in sorted(set(frozen) - set(current)):
    print(f"      missing {name}")
for name in sorted(set(current) - set(frozen)):
    print(f"      added {name}")
differ = []
for name in sorted(set(frozen) & set(current)):
    if frozen[name] != current[name]:
        differ.append(name)
        print(f"      {name}: frozen {frozen[name]}, ECO {current[name]}")
check(not differ, f"every macro keeps its master, location, orientation and status ({len(differ)} differ)")

if failures:
    print(f"{len(failures)} failed")
    sys.exit(1)
print("macro placement checks passed")
