# Late-change netlist patch
import argparse
import collections
import hashlib
import math
import os
import re
import resource
import subprocess
import sys
import tempfile
import time
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
SCAN = "SDFHx1_ASAP7_75t_R"
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
TIES = {"TIEHIx1_ASAP7_75t_R": 1, "TIELOx1_ASAP7_75t_R": 0}
CLOCK_PINS = {"CLK", "clk"}
SCAN_PINS = {"SI", "SE"}

parser = argparse.ArgumentParser()
parser.add_argument("--database", default="build/flow/6_2_droute.odb")
parser.add_argument("--frozen", default="build/flow/1_synth.v")
parser.add_argument("--netlist", default="build/eco/flow/1_synth.v")
parser.add_argument("--chains", default="build/flow/4_scan_chains.txt")
parser.add_argument("--out", default="build/eco_db")
parser.add_argument("--check", action="store_true",
                    help="prove the database against the new netlist without patching it")
parser.add_argument("--link", nargs=2, metavar=("NETLIST", "DATABASE"), help=argparse.SUPPRESS)
arguments = parser.parse_args()
started = time.time()


def say(message):
    print(f"eco_patch: {message}", flush=True)


def fail(message):
    say(f"error: {message}")
    sys.exit(1)


# Link a netlist into a database of its own
# This mode runs in a child openroad, because the session's own database holds the
# routed design. Linking the same way as the floorplan stage gives the same names.
if arguments.link:
    from openroad import Design, Tech
    netlist, target = arguments.link
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"cd {ROOT}")
    design.evalTclString("source flow/platform.tcl")
    design.evalTclString("read_lef $tech_lef")
    design.evalTclString("foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }")
    design.evalTclString(f"read_verilog {netlist}")
    design.evalTclString("link_design sova")
    design.evalTclString(f"write_db {target}")
    sys.exit(0)

os.chdir(ROOT)
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def signal_iterms(inst):
    return [iterm for iterm in inst.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(PHYSICAL):
        return "physical"
    if name.startswith(SEQUENTIAL):
        return "register"
    if name in TIES:
        return "tie"
    return "logic"


def register_key(name):
    return re.sub(r"\$_[A-Za-z0-9_]*_$", "", name)


def unit_of(name):
    return re.split(r"[./]", name, maxsplit=1)[0]


class Netlist:
    """Drivers, leaves and structural digests of one linked block."""

    def __init__(self, block, label):
        self.block = block
        self.label = label
        self.alias = {}
        self.driver = {}
        self.registers = {}
        for inst in block.getInsts():
            role = kind(inst)
            if role == "physical":
                continue
            if role == "register":
                self.registers[register_key(inst.getName())] = inst
            for iterm in signal_iterms(inst):
                net = iterm.getNet()
                if net is not None and iterm.isOutputSignal():
                    self.driver[net.getId()] = iterm
        self.ports = {}
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is not None and bterm.getIoType() == "INPUT":
                self.ports[net.getId()] = bterm.getName()
        self.digests = {}

    def leaf(self, net):
        """Leaf key of a net, or None for a net driven by logic."""
        if net is None:
            return ("open",)
        if net.getId() in self.ports:
            return ("port", self.ports[net.getId()])
        iterm = self.driver.get(net.getId())
        if iterm is None:
            return ("undriven", net.getName())
        inst = iterm.getInst()
        role = kind(inst)
        pin = iterm.getMTerm().getName()
        if role == "register":
            key = register_key(inst.getName())
            return ("register", self.alias.get(key, key), pin)
        if role == "macro":
            return ("macro", inst.getName(), pin)
        if role == "tie":
            return ("constant", TIES[inst.getMaster().getName()])
        return None

    def inputs(self, inst):
        return [(iterm.getMTerm().getName(), iterm.getNet()) for iterm in signal_iterms(inst)
                if iterm.isInputSignal()]

    def digest(self, net):
        """Hash of the cone behind a net, with cells by type and pin."""
        if net is None:
            return "open"
        stack = [net]
        active = set()
        while stack:
            current = stack[-1]
            key = current.getId()
            if key in self.digests:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.digests[key] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            iterm = self.driver[key]
            inst = iterm.getInst()
            inputs = self.inputs(inst)
            pending = [other for _, other in inputs if other is not None and other.getId() not in self.digests]
            if pending and key not in active:
                active.add(key)
                stack.extend(pending)
                continue
            # Cut a combinational loop at the net seen twice
            parts = [inst.getMaster().getName(), iterm.getMTerm().getName()]
            for pin, other in sorted(inputs, key=lambda item: item[0]):
                parts.append(f"{pin}={self.digests.get(other.getId(), 'loop') if other else 'open'}")
            self.digests[key] = hashlib.sha1("|".join(parts).encode()).hexdigest()
            active.discard(key)
            stack.pop()
        return self.digests[net.getId()]

    def endpoints(self):
        """Register and macro inputs, and output ports, each with its net."""
        found = {}
        for inst in self.block.getInsts():
            role = kind(inst)
            if role not in ("register", "macro"):
                continue
            for iterm in signal_iterms(inst):
                pin = iterm.getMTerm().getName()
                if not iterm.isInputSignal() or pin in CLOCK_PINS or pin in SCAN_PINS:
                    continue
                if role == "register":
                    key = register_key(inst.getName())
                    found[("register", self.alias.get(key, key), pin)] = iterm.getNet()
                else:
                    found[("macro", inst.getName(), pin)] = iterm.getNet()
        for bterm in self.block.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found[("port", bterm.getName())] = bterm.getNet()
        return found


def link(netlist, label):
    target = out / f"{label}.odb"
    log = out / f"{label}_link.log"
    say(f"linking {netlist} into {target}")
    if not Path(netlist).is_file():
        fail(f"missing netlist {netlist}")
    with open(log, "w") as channel:
        status = subprocess.run(["openroad", "-python", "-no_splash", "-threads", "1", "-exit", __file__,
                                 "--link", str(Path(netlist).resolve()), str(target.resolve())],
                                stdout=channel, stderr=subprocess.STDOUT).returncode
    if status or not target.is_file():
        fail(f"linking {netlist} failed, see {log}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(target))
    return Netlist(database.getChip().getBlock(), label)


# Prove cones of a database against the new netlist
# Each side is written as one module whose inputs are the cones' leaves and whose
# outputs are the endpoints, and Yosys proves the miter with the kit's Liberty
# functions. The leaves are named by register, port and macro pin, so the proof
# needs no match of gate or net names.
def write_cones(netlist, ends, leaf_names, end_names, side):
    wires = {}
    cells = []
    seen_nets = set()
    seen_cells = set()
    stack = [net for net in ends.values() if net is not None]

    def wire(net):
        if net is None:
            return "1'bx"
        leaf = netlist.leaf(net)
        if leaf is not None:
            if leaf[0] == "constant":
                return f"1'b{leaf[1]}"
            return leaf_names.setdefault(leaf, f"leaf_{len(leaf_names)}")
        return wires.setdefault(net.getId(), f"{side}_n{len(wires)}")

    while stack:
        net = stack.pop()
        if net.getId() in seen_nets or netlist.leaf(net) is not None:
            continue
        seen_nets.add(net.getId())
        inst = netlist.driver[net.getId()].getInst()
        if inst.getId() in seen_cells:
            continue
        seen_cells.add(inst.getId())
        pins = []
        for iterm in signal_iterms(inst):
            pins.append(f".{iterm.getMTerm().getName()}({wire(iterm.getNet()) if iterm.getNet() else ''})")
            if iterm.isInputSignal() and iterm.getNet() is not None:
                stack.append(iterm.getNet())
        cells.append(f"  {inst.getMaster().getName()} {side}_c{len(cells)} ({', '.join(pins)});")
    assigns = [f"  assign {end_names[key]} = {wire(net)};" for key, net in sorted(ends.items())]
    return wires, cells, assigns


def compare(gold_netlist, gold_ends, gate_netlist, gate_ends, label, keys):
    """Endpoints whose cones differ in function, from Yosys equiv over both sides."""
    leaf_names = {}
    end_names = {key: f"end_{index}" for index, key in enumerate(keys)}
    sides = {}
    for side, netlist, ends in (("gold", gold_netlist, gold_ends), ("gate", gate_netlist, gate_ends)):
        sides[side] = write_cones(netlist, {key: ends[key] for key in keys}, leaf_names, end_names, side)
    inputs = sorted(leaf_names.values())
    outputs = [end_names[key] for key in keys]
    path = out / f"{label}_cones.v"
    with open(path, "w") as channel:
        channel.write(f"// Cones of {len(keys)} endpoints, written by eco/eco_patch.py\n")
        for side, (wires, cells, assigns) in sides.items():
            channel.write(f"module {side} ({', '.join(inputs + outputs)});\n")
            channel.write("".join(f"  input {name};\n" for name in inputs))
            channel.write("".join(f"  output {name};\n" for name in outputs))
            channel.write("".join(f"  wire {name};\n" for name in wires.values()))
            channel.write("\n".join(cells + assigns) + "\nendmodule\n")
    with open(out / f"{label}_cones.names", "w") as channel:
        for names in (leaf_names, end_names):
            for key, value in sorted(names.items(), key=lambda item: item[1]):
                channel.write(f"{value} {' '.join(str(part) for part in key)}\n")
    script = out / f"{label}_equiv.ys"
    script.write_text("".join(f"read_liberty -ignore_miss_func {lib}\n" for lib in liberty_files())
                      + f"read_verilog {path}\n"
                      "hierarchy -check\n"
                      "flatten gold gate\n"
                      "equiv_make gold gate equiv\n"
                      "hierarchy -top equiv\n"
                      "equiv_simple -undef\n"
                      "equiv_status\n")
    log = out / f"{label}_equiv.log"
    say(f"{label}: comparing {len(keys)} endpoint cones ({len(sides['gold'][1])} and "
        f"{len(sides['gate'][1])} cells, {len(inputs)} leaves)")
    with open(log, "w") as channel:
        status = subprocess.run(["yosys", "-s", str(script)], stdout=channel, stderr=subprocess.STDOUT,
                                env={**os.environ, "TMPDIR": "/tmp"}, timeout=3600).returncode
    text = log.read_text(errors="replace")
    summary = re.search(r"Found (\d+) \$equiv cells in equiv:\s+Of those cells (\d+) are proven and (\d+) are unproven",
                        text)
    if status or summary is None:
        fail(f"{label}: Yosys equiv did not finish, see {log}")
    total, proven, unproven = (int(group) for group in summary.groups())
    if total != len(keys):
        fail(f"{label}: Yosys made {total} equivalence cells for {len(keys)} endpoints, see {log}")
    names = {value: key for key, value in end_names.items()}
    differing = set()
    for line in text.splitlines():
        match = re.match(r"\s+Unproven \$equiv .*: \\?(end_\d+)_gold", line)
        if match:
            differing.add(names[match.group(1)])
    if len(differing) != unproven:
        fail(f"{label}: read {len(differing)} of {unproven} unproven endpoints from {log}")
    say(f"{label}: {proven} equal, {unproven} differ")
    return differing


def prove(candidate, label, keys):
    """Prove the candidate's cones of the given endpoints against the new netlist."""
    candidate_ends = candidate.endpoints()
    absent = [key for key in keys if key not in candidate_ends]
    for key in absent:
        say(f"  {label}: endpoint {' '.join(str(part) for part in key[1:])} is missing")
    differing = compare(new, new_ends, candidate, candidate_ends, label, [key for key in keys if key in candidate_ends])
    for key in sorted(differing)[:20]:
        say(f"  {label}: endpoint {' '.join(str(part) for part in key[1:])} differs")
    verdict = not differing and not absent
    say(f"proof of {label}: {'PASS' if verdict else 'FAIL'}")
    return verdict


PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
functions = {}


def cell_functions():
    """Output functions of every kit cell as Python expressions over its pins."""
    if functions:
        return functions
    for path in liberty_files():
        text = Path(path).read_text(errors="replace")
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = re.match(r'\s*"?([\w]+)"?', chunk).group(1)
            pins = {}
            for part in re.split(r"\bpin\s*\(", chunk)[1:]:
                pin = re.match(r'\s*"?(\w+)"?', part).group(1)
                found = re.search(r'function\s*:\s*"([^"]*)"', part.split("timing")[0])
                if found:
                    expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin] = compile(expression, f"{name}.{pin}", "eval")
            functions[name] = pins
    return functions


def leaf_value(leaf):
    if leaf[0] == "constant":
        return MASK if leaf[1] else 0
    seed = int.from_bytes(hashlib.sha256(repr(leaf).encode()).digest(), "big")
    value = 0
    for step in range(PATTERNS // 256):
        value |= int.from_bytes(hashlib.sha256(f"{seed}:{step}".encode()).digest(), "big") << (256 * step)
    return value


def simulate(netlist, nets):
    """Random-pattern values of the given nets, with leaves drawn from their names."""
    models = cell_functions()
    values = getattr(netlist, "values", None)
    if values is None:
        values = netlist.values = {}
    stack = [net for net in nets if net is not None]
    while stack:
        current = stack[-1]
        key = current.getId()
        if key in values:
            stack.pop()
            continue
        leaf = netlist.leaf(current)
        if leaf is not None:
            values[key] = leaf_value(leaf)
            stack.pop()
            continue
        iterm = netlist.driver[key]
        inst = iterm.getInst()
        inputs = netlist.inputs(inst)
        pending = [other for _, other in inputs if other is not None and other.getId() not in values]
        if pending:
            stack.extend(pending)
            continue
        model = models.get(inst.getMaster().getName(), {}).get(iterm.getMTerm().getName())
        if model is None:
            fail(f"no function for {inst.getMaster().getName()} pin {iterm.getMTerm().getName()}")
        scope = {pin: values[other.getId()] if other is not None else 0 for pin, other in inputs}
        values[key] = eval(model, {}, scope) & MASK
        stack.pop()
    return [values[net.getId()] if net is not None else 0 for net in nets]


def liberty_files():
    """Unpacked SS Liberty of every flavour, for the proof's cell functions."""
    lib_dir = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
    target = out / "lib"
    target.mkdir(exist_ok=True)
    files = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            source = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavour}_SS_nldm_*.lib.gz"))[0]
            unpacked = target / source.stem
            if not unpacked.exists():
                subprocess.run(f"gzip -dc {source} > {unpacked}", shell=True, check=True)
            files.append(unpacked)
    return files


# Read the routed database into the session
from openroad import Design, Tech

tech = Tech()
design = Design(tech)
if not Path(arguments.database).is_file():
    fail(f"missing database {arguments.database}")
design.evalTclString(f"read_db {arguments.database}")
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()
say(f"read {arguments.database}: {len(block.getInsts())} instances, {len(block.getNets())} nets")

# Link both syntheses
frozen = link(arguments.frozen, "frozen_synth")
new = link(arguments.netlist, "new_synth")

# Match the registers that synthesis named differently
# Yosys merges equal registers (the soft-output wrappers' write data, say) and keeps
# whichever name it meets first, and a register it cannot name gets a cell number.
# Such a register is matched to a frozen one with the same next-state cone, and the
# match is repeated until no more are found, since one match can settle another.
for round_number in range(1, 11):
    lone_new = [key for key in new.registers if key not in frozen.registers and key not in new.alias]
    matched = set(new.alias.values())
    lone_frozen = {}
    for key, inst in frozen.registers.items():
        if key not in new.registers and key not in matched:
            digest = frozen.digest(inst.findITerm("D").getNet()) if inst.findITerm("D") else None
            lone_frozen.setdefault((inst.getMaster().getName(), digest), []).append(key)
    found = 0
    for key in sorted(lone_new):
        inst = new.registers[key]
        digest = new.digest(inst.findITerm("D").getNet()) if inst.findITerm("D") else None
        candidates = lone_frozen.get((inst.getMaster().getName(), digest))
        if candidates:
            new.alias[key] = candidates.pop(0)
            found += 1
    if not found:
        # Pair the rest by name with generate indices and cell numbers left out
        def shape(key):
            return re.sub(r"^_\d+_$", "_", re.sub(r"\\\[\d+\\\]\.", "[].", key))
        spare = collections.defaultdict(list)
        for keys in lone_frozen.values():
            for key in keys:
                spare[shape(key)].append(key)
        for keys in spare.values():
            keys.sort()
        for key in sorted(lone_new):
            if key not in new.alias and spare.get(shape(key)):
                new.alias[key] = spare[shape(key)].pop(0)
                found += 1
    say(f"register match round {round_number}: {found} renamed registers matched, "
        f"{len(lone_new) - found} unmatched new, {sum(len(keys) for keys in lone_frozen.values()) - found} unmatched frozen")
    if not found:
        break
    new.digests = {}

new.registers = {new.alias.get(key, key): inst for key, inst in new.registers.items()}

# Compare the endpoint cones of the two syntheses
frozen_ends = frozen.endpoints()
new_ends = new.endpoints()
different = []
for key, net in sorted(new_ends.items()):
    if key not in frozen_ends or frozen.digest(frozen_ends[key]) != new.digest(net):
        different.append(key)
say(f"endpoints with another structure: {len(different)}")

# Keep only the endpoints whose function changed
# ABC maps a whole module at once, so a small change moves gates elsewhere in it too.
# A cone of another structure counts as changed only where random simulation tells
# the two apart, since a SAT proof of thousands of arithmetic cones takes hours.
common = [key for key in different if key in frozen_ends]
frozen_values = simulate(frozen, [frozen_ends[key] for key in common])
new_values = simulate(new, [new_ends[key] for key in common])
differing = {key for key, before, after in zip(common, frozen_values, new_values) if before != after}
say(f"random simulation of {PATTERNS} patterns: {len(common) - len(differing)} equal, {len(differing)} differ")
changed = sorted(key for key in different if key not in frozen_ends or key in differing)
removed = sorted(key for key in frozen_ends if key not in new_ends)
new_registers = sorted(key for key in new.registers if key not in frozen.registers)
gone_registers = sorted(key for key in frozen.registers if key not in new.registers)
say(f"endpoints: {len(frozen_ends)} frozen, {len(new_ends)} new, {len(changed)} changed, {len(removed)} removed")
for key in changed:
    state = "new" if key not in frozen_ends else "changed"
    say(f"  {state} {' '.join(str(part) for part in key[1:])}")
for key in removed:
    say(f"  removed {' '.join(str(part) for part in key[1:])}")
for key in gone_registers:
    say(f"  register {key} is gone from the new netlist and stays in the database")
unsupported = [key for key in changed if key[0] == "port"]
if unsupported:
    fail(f"changed output port cones are not handled: {unsupported}")

# Index the routed database
database_registers = {}
for inst in block.getInsts():
    if kind(inst) == "register":
        database_registers[register_key(inst.getName())] = inst
missing = [key for key in frozen.registers if key not in database_registers]
if missing:
    fail(f"{len(missing)} frozen registers are not in the database, first {missing[0]}")


# Choose the endpoints to prove: the changed ones and the rest of their units
changed_units = {unit_of(key[1]) for key in changed}
scope = sorted(changed)

if arguments.check:
    verdict = prove(Netlist(block, "database"), "check", scope)
    sys.exit(0 if verdict else 1)

if not changed:
    fail("the two netlists have the same endpoint cones, so there is nothing to patch")

# Record the frozen placement
frozen_insts = {}
for inst in block.getInsts():
    frozen_insts[inst.getName()] = (inst.getLocation(), inst.getPlacementStatus(), inst.getMaster().getName())
frozen_cells = sum(1 for name, (_, _, master) in frozen_insts.items()
                   if not database.findMaster(master).isBlock() and not master.startswith(PHYSICAL))
touched_nets = set()
added = []
names_used = set()


def unique(name, find):
    name = "eco_" + name.replace("/", "_").replace("\\", "")
    candidate = name
    serial = 1
    while candidate in names_used or find(candidate) is not None:
        candidate = f"{name}_{serial}"
        serial += 1
    names_used.add(candidate)
    return candidate


def connect(iterm, net):
    if iterm.getNet() is not None:
        touched_nets.add(iterm.getNet().getName())
        iterm.disconnect()
    iterm.connect(net)
    touched_nets.add(net.getName())


def output_net(inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        net = odb.dbNet.create(block, unique(f"{inst.getName()}_{pin}", block.findNet))
        iterm.connect(net)
        touched_nets.add(net.getName())
    return iterm.getNet()


# Create the new registers as scan flops
scan_master = database.findMaster(SCAN)
created_registers = {}
for key in new_registers:
    inst = new.registers[key]
    if inst.getMaster().getName() != "DFFHQNx1_ASAP7_75t_R":
        fail(f"new register {key} is a {inst.getMaster().getName()}, which has no scan twin")
    name = inst.getName() if block.findInst(inst.getName()) is None else unique(inst.getName(), block.findInst)
    flop = odb.dbInst.create(block, scan_master, name)
    if flop is None:
        fail(f"cannot create {inst.getName()}")
    created_registers[key] = flop
    database_registers[key] = flop
    added.append(flop)
    say(f"new register {flop.getName()} as {SCAN}")

# Find the database net of each frozen net
frozen_by_digest = {}
for net in frozen.block.getNets():
    if net.getId() in frozen.driver or net.getId() in frozen.ports:
        frozen_by_digest.setdefault(frozen.digest(net), []).append(net)


def database_net(frozen_net):
    """The routed net that carries a frozen net's value, behind any repair buffers."""
    if frozen_net.getId() in frozen.ports:
        return block.findBTerm(frozen.ports[frozen_net.getId()]).getNet()
    iterm = frozen.driver[frozen_net.getId()]
    inst = block.findInst(iterm.getInst().getName())
    if inst is None:
        return None
    if kind(inst) == "logic" and inst.getMaster().getName().split("x")[0] != iterm.getInst().getMaster().getName().split("x")[0]:
        return None
    pin = inst.findITerm(iterm.getMTerm().getName())
    if pin is None:
        return None
    if pin.getNet() is None:
        return output_net(inst, iterm.getMTerm().getName())
    return pin.getNet()


def leaf_net(leaf):
    if leaf[0] == "port":
        bterm = block.findBTerm(leaf[1])
        return bterm.getNet() if bterm else None
    if leaf[0] == "register":
        inst = database_registers.get(leaf[1])
        return output_net(inst, leaf[2]) if inst else None
    if leaf[0] == "macro":
        inst = block.findInst(leaf[1])
        return output_net(inst, leaf[2]) if inst else None
    return None


# Build each changed cone from the new netlist
# A net of the new cone whose digest a frozen net shares is taken from the database
# as it stands, so only logic that differs is copied.
resolved = {}
reused = 0
built = {}
ties = []


def resolve(net):
    global reused
    stack = [net]
    while stack:
        current = stack[-1]
        key = current.getId()
        if key in resolved:
            stack.pop()
            continue
        leaf = new.leaf(current)
        if leaf is not None:
            if leaf[0] == "constant":
                resolved[key] = ("constant", leaf[1])
            else:
                target = leaf_net(leaf)
                if target is None:
                    fail(f"no database net for leaf {leaf}")
                resolved[key] = target
            stack.pop()
            continue
        match = None
        for candidate in frozen_by_digest.get(new.digest(current), []):
            match = database_net(candidate)
            if match is not None:
                break
        if match is not None:
            resolved[key] = match
            reused += 1
            stack.pop()
            continue
        inst = new.driver[key].getInst()
        pending = [other for _, other in new.inputs(inst) if other is not None and other.getId() not in resolved]
        if pending:
            stack.extend(pending)
            continue
        copy = built.get(inst.getId())
        if copy is None:
            master = database.findMaster(inst.getMaster().getName())
            copy = odb.dbInst.create(block, master, unique(inst.getName(), block.findInst))
            built[inst.getId()] = copy
            added.append(copy)
            for pin, other in new.inputs(inst):
                if other is None:
                    continue
                source = resolved[other.getId()]
                if isinstance(source, tuple):
                    source = tie_net(source[1], copy)
                connect(copy.findITerm(pin), source)
            for iterm in signal_iterms(inst):
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    output = odb.dbNet.create(block, unique(iterm.getNet().getName(), block.findNet))
                    copy.findITerm(iterm.getMTerm().getName()).connect(output)
                    touched_nets.add(output.getName())
                    resolved[iterm.getNet().getId()] = output
        stack.pop()
    return resolved[net.getId()]


def tie_net(value, user):
    master = database.findMaster("TIEHIx1_ASAP7_75t_R" if value else "TIELOx1_ASAP7_75t_R")
    tie = odb.dbInst.create(block, master, unique(f"tie{'hi' if value else 'lo'}_{user.getName()}", block.findInst))
    added.append(tie)
    ties.append(tie)
    net = odb.dbNet.create(block, unique(f"{tie.getName()}_net", block.findNet))
    tie.findITerm("H" if value else "L").connect(net)
    touched_nets.add(net.getName())
    return net


# Connect each changed endpoint to its new cone
cut_nets = []
endpoint_pins = {}
for key in changed:
    if key[0] == "register":
        inst = database_registers[key[1]]
    else:
        inst = block.findInst(key[1])
    iterm = inst.findITerm(key[2])
    endpoint_pins[key] = iterm
    source = resolve(new_ends[key]) if new_ends[key] is not None else None
    if isinstance(source, tuple):
        source = tie_net(source[1], inst)
    if iterm.getNet() is not None:
        cut_nets.append(iterm.getNet())
        touched_nets.add(iterm.getNet().getName())
        iterm.disconnect()
    if source is not None:
        iterm.connect(source)
        touched_nets.add(source.getName())
say(f"built {len(built)} cells and {len(ties)} tie cells, reused {reused} frozen nets")

# Sweep the cells that drive nothing any more
# Repair buffers and hold buffers on a cut net go the same way as the gates of the
# old cone, since each is a cell whose outputs have no load left.
swept = []
swept_nets = 0
work = [net.getName() for net in cut_nets]
while work:
    net = block.findNet(work.pop())
    if net is None:
        continue
    if net.getBTerms() or any(iterm.isInputSignal() for iterm in net.getITerms()):
        continue
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    for inst in drivers:
        if kind(inst) not in ("logic", "tie") or inst.getName().startswith("clk"):
            continue
        outputs = [iterm.getNet() for iterm in signal_iterms(inst) if iterm.isOutputSignal() and iterm.getNet()]
        if any(other.getBTerms() or any(item.isInputSignal() for item in other.getITerms()) for other in outputs):
            continue
        inputs = [iterm.getNet() for iterm in signal_iterms(inst) if iterm.isInputSignal() and iterm.getNet()]
        swept.append((inst.getName(), inst.getMaster().getName()))
        for other in inputs:
            touched_nets.add(other.getName())
        odb.dbInst.destroy(inst)
        work.extend(other.getName() for other in inputs)
        work.extend(other.getName() for other in outputs if other.getName() != net.getName())
    if not net.getITerms() and not net.getBTerms():
        touched_nets.discard(net.getName())
        odb.dbNet.destroy(net)
        swept_nets += 1
say(f"swept {len(swept)} dead cells and {swept_nets} dead nets")
buffers = sum(1 for name, master in swept if master.startswith(("BUF", "HB")))
say(f"  of which {buffers} buffers ({sum(1 for name, _ in swept if name.startswith('hold'))} hold buffers)")

# Estimate a place for each new cell from its placed neighbours
positions = {inst.getId(): centre(inst) for inst in block.getInsts() if inst.isPlaced()}
added_ids = {inst.getId() for inst in added}
for _ in range(30):
    for inst in added:
        points = []
        for iterm in signal_iterms(inst):
            net = iterm.getNet()
            if net is None or len(net.getITerms()) > 24:
                continue
            for other in net.getITerms():
                if other.getInst().getId() != inst.getId() and other.getInst().getId() in positions:
                    points.append(positions[other.getInst().getId()])
        if points:
            positions[inst.getId()] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
unit_points = [centre(inst) for inst in block.getInsts()
               if inst.getId() not in added_ids and unit_of(inst.getName()) in changed_units and kind(inst) == "register"]
fallback = (sum(x for x, _ in unit_points) / len(unit_points), sum(y for _, y in unit_points) / len(unit_points))
for inst in added:
    positions.setdefault(inst.getId(), fallback)

# Move leaf loads onto the nearest copy of a buffered leaf net
# A leaf's value may also run on the outputs of repair buffers, and a new cell
# takes the copy whose driver lies nearest, so that it does not load the root.
moved_loads = 0
for inst in built.values():
    here = positions[inst.getId()]
    for iterm in signal_iterms(inst):
        net = iterm.getNet()
        if net is None or not iterm.isInputSignal():
            continue
        copies = [net]
        for current in copies:
            known = {item.getId() for item in copies}
            for other in current.getITerms():
                load = other.getInst()
                if (other.isInputSignal() and load.getId() not in added_ids and kind(load) == "logic"
                        and load.getMaster().getName().startswith("BUF") and not load.getName().startswith(("hold", "clk"))):
                    buffered = load.findITerm("Y").getNet()
                    if buffered is not None and buffered.getId() not in known:
                        copies.append(buffered)
        if len(copies) == 1:
            continue

        def distance(candidate):
            drivers = [item.getInst() for item in candidate.getITerms() if item.isOutputSignal()]
            if not drivers:
                return math.inf
            x, y = centre(drivers[0])
            return abs(x - here[0]) + abs(y - here[1])

        best = min(copies, key=distance)
        if best.getName() != net.getName() and distance(best) < math.inf:
            connect(iterm, best)
            moved_loads += 1
say(f"moved {moved_loads} leaf loads onto buffered copies of their nets")

# Clock, enable and chain each new register
# Rule: each new register joins one of the chains that are shortest at that
# moment, so that the chains stay balanced within one flop whatever the frozen
# chains hold. Of the frozen scan flops on those chains that share the new
# register's clock in the netlist (the clock port or the same clock gate), the
# nearest one gives the new register its clock-tree leaf and its place in the
# chain, right after it. The chains are traced in the database from each scan
# input, so the rule holds if the frozen chains change.
# SDFHx1 has only QN, so each new flop adds one inversion to its chain as well as
# one flop, and the chain's parity still equals its length's.
chain_report = [line.split() for line in Path(arguments.chains).read_text().splitlines()]
chain_rows = {int(fields[0]): fields for fields in chain_report if fields and fields[0].isdigit()}
scan_enable = block.findBTerm("scan_en").getNet()


def net_successor(start, owner):
    """The SI or scan-out gate pin that a net reaches through buffers."""
    nets = [start]
    for net in nets:
        known = {item.getId() for item in nets}
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if not iterm.isInputSignal() or (owner is not None and inst.getId() == owner.getId()):
                continue
            if inst.getMaster().getName() == SCAN and pin == "SI":
                return iterm
            if inst.getName().startswith("scan_out_gate_") and iterm.getNet().getName() != scan_enable.getName():
                return iterm
            if inst.getMaster().getName().startswith(("BUF", "HB")) and kind(inst) == "logic":
                output = inst.findITerm("Y").getNet()
                if output is not None and output.getId() not in known:
                    nets.append(output)
    return None


def scan_successor(flop):
    """The SI or scan-out gate pin that the flop's QN reaches through buffers."""
    return net_successor(flop.findITerm("QN").getNet(), flop)


def trace_chains():
    """Chain of each scan flop, traced from each scan input to its scan output."""
    membership = {}
    for index, row in sorted(chain_rows.items()):
        port = block.findBTerm(row[1])
        if port is None or port.getNet() is None:
            fail(f"chain {index}: no net on {row[1]}")
        pin = net_successor(port.getNet(), None)
        count = 0
        while pin is not None and not pin.getInst().getName().startswith("scan_out_gate_"):
            flop = pin.getInst()
            if flop.getName() in membership:
                fail(f"chain {index}: {flop.getName()} is on chain {membership[flop.getName()]} too")
            membership[flop.getName()] = index
            count += 1
            pin = scan_successor(flop)
        if pin is None:
            fail(f"chain {index} stops before its scan output, after {count} flops")
        if int(pin.getInst().getName().rsplit("_", 1)[1]) != index:
            fail(f"chain {index} ends on {pin.getInst().getName()}")
        if count != int(row[3]):
            fail(f"chain {index} holds {count} flops in the database and {row[3]} in {arguments.chains}")
    return membership


chain_membership = trace_chains()
say("chains traced in the database: " + ", ".join(f"{index}: {row[3]}" for index, row in sorted(chain_rows.items())))
frozen_clock = {}
for key, inst in new.registers.items():
    frozen_clock[key] = new.leaf(inst.findITerm("CLK").getNet())
chain_changes = []
for key, flop in created_registers.items():
    here = positions[flop.getId()]
    clock = frozen_clock[key]
    shortest = min(int(row[3]) for row in chain_rows.values())
    open_chains = {index for index, row in chain_rows.items() if int(row[3]) == shortest}
    candidates = [inst for name, inst in database_registers.items()
                  if name in frozen.registers and inst.getMaster().getName() == SCAN
                  and chain_membership.get(inst.getName()) in open_chains
                  and frozen.leaf(frozen.registers[name].findITerm("CLK").getNet()) == clock]
    if not candidates:
        fail(f"no frozen scan flop on the shortest chains {sorted(open_chains)} shares the clock {clock} of {key}")
    neighbour = min(candidates, key=lambda inst: (abs(centre(inst)[0] - here[0]) + abs(centre(inst)[1] - here[1]),
                                                  inst.getName()))
    connect(flop.findITerm("CLK"), neighbour.findITerm("CLK").getNet())
    connect(flop.findITerm("SE"), neighbour.findITerm("SE").getNet())
    successor = scan_successor(neighbour)
    if successor is None:
        fail(f"cannot follow the scan chain from {neighbour.getName()}")
    chain = chain_membership[neighbour.getName()]
    connect(flop.findITerm("SI"), successor.getNet())
    connect(successor, output_net(flop, "QN"))
    chain_membership[flop.getName()] = chain
    row = chain_rows[chain]
    row[3] = str(int(row[3]) + 1)
    if successor.getInst().getName().startswith("scan_out_gate_"):
        row[6] = flop.getName()
    distance = (abs(centre(neighbour)[0] - here[0]) + abs(centre(neighbour)[1] - here[1])) / block.getDbUnitsPerMicron()
    positions[flop.getId()] = centre(neighbour)
    chain_changes.append((flop.getName(), neighbour.getName(), chain, int(row[3])))
    say(f"{flop.getName()}: clock {neighbour.findITerm('CLK').getNet().getName()} from {neighbour.getName()} "
        f"({distance:.1f} um away), chain {chain} after it (shortest chains {sorted(open_chains)} at {shortest}), "
        f"now {row[3]} flops")
for fields in chain_report:
    if fields and fields[0] == "total":
        fields[1] = str(sum(int(row[3]) for row in chain_rows.values()))

# Tie the supplies of the new cells to the rails of the frozen cells
rails = {}
for inst in block.getInsts():
    if kind(inst) == "logic" and inst.getId() not in added_ids:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None:
                rails[iterm.getMTerm().getName()] = iterm.getNet()
        if len(rails) >= 2:
            break
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            if iterm.getMTerm().getName() not in rails:
                fail(f"no rail for pin {iterm.getMTerm().getName()} of {inst.getName()}")
            iterm.connect(rails[iterm.getMTerm().getName()])

# Place the new cells with every frozen cell locked
for inst in added:
    x, y = positions[inst.getId()]
    inst.setLocation(int(x - inst.getMaster().getWidth() / 2), int(y - inst.getMaster().getHeight() / 2))
    inst.setPlacementStatus("PLACED")
locked = []
for inst in block.getInsts():
    if inst.getId() not in added_ids and inst.getPlacementStatus() == "PLACED":
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
say(f"placing {len(added)} new cells with {len(locked)} frozen cells locked")
design.evalTclString("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
placement_failed = design.evalTclString("catch { check_placement -verbose }") != "0"
say(f"check_placement: {'FAIL' if placement_failed else 'PASS'}")

# Count the frozen cells that moved
moved = []
for inst in block.getInsts():
    record = frozen_insts.get(inst.getName())
    if record and inst.getId() not in added_ids:
        location, status, master = record
        if (inst.getLocation()[0], inst.getLocation()[1]) != (location[0], location[1]):
            moved.append(inst.getName())
say(f"moved frozen standard cells: {len(moved)} of {frozen_cells} ({100.0 * len(moved) / frozen_cells:.3f}%)")
displacement = [abs(centre(inst)[0] - positions[inst.getId()][0]) + abs(centre(inst)[1] - positions[inst.getId()][1])
                for inst in added]
say(f"new cells moved by legalization: mean {sum(displacement) / len(displacement) / dbu:.2f} um, "
    f"most {max(displacement) / dbu:.2f} um")

# Destroy the wires of every net whose pins changed
changed_nets = sorted(name for name in touched_nets if block.findNet(name) is not None)
wires = 0
for name in changed_nets:
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
        wires += 1
    net.clearGuides()
say(f"destroyed the wires of {wires} nets, {len(changed_nets)} nets changed")

# Write the database, the changed nets and the new chain report
target = out / "7_1_patch.odb"
odb.write_db(database, str(target))
(out / "7_1_patch.nets").write_text("".join(f"{name}\n" for name in changed_nets))
with open(out / "7_1_scan_chains.txt", "w") as channel:
    for fields in chain_report:
        channel.write(" ".join(fields) + "\n")
with open(out / "7_1_patch.summary.txt", "w") as channel:
    channel.write(f"database {arguments.database}\nfrozen {arguments.frozen}\nnetlist {arguments.netlist}\n")
    channel.write(f"changed_endpoints {len(changed)}\nnew_registers {len(new_registers)}\n")
    channel.write(f"cells_added {len(added)}\ncells_removed {len(swept)}\nnets_changed {len(changed_nets)}\n")
    channel.write(f"frozen_cells_moved {len(moved)}\nfrozen_standard_cells {frozen_cells}\n")
    for flop, neighbour, chain, length in chain_changes:
        channel.write(f"chain {chain} {length} {flop} after {neighbour}\n")
    for key in changed:
        channel.write(f"endpoint {' '.join(str(part) for part in key[1:])}\n")
say(f"wrote {target}, {out / '7_1_patch.nets'} and {out / '7_1_scan_chains.txt'}")
say(f"cells added {len(added)}, cells removed {len(swept)}, nets changed {len(changed_nets)}")

# Prove the patched cones
verdict = prove(Netlist(block, "patched"), "patched", scope)
memory = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024
say(f"run time {time.time() - started:.0f} s, peak memory {memory:.0f} MB")
if placement_failed or moved or not verdict:
    say("FAIL")
    sys.exit(1)
say("PASS")
