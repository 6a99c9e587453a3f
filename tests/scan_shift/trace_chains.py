# Scan chain trace of a gate-level netlist
import argparse
import collections
import re
import sys
from pathlib import Path

# A speed grade uses the scan flop in other threshold flavours too
SCAN = re.compile(r"SDFHx1_ASAP7_75t_(R|L|SL)")
CLOCK_GATE = "ICGx1_ASAP7_75t_R"
DECLARATIONS = {"module", "input", "output", "inout", "wire", "reg", "supply0", "supply1"}

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("chain_report")
parser.add_argument("expect")
parser.add_argument("models", nargs="+")
arguments = parser.parse_args()


def bare(name):
    return name.replace("\\", "").strip()


def fail(message):
    print(f"scan_shift: trace error: {message}")
    sys.exit(1)


# Read the output pins of every cell model
outputs = {}
for path in arguments.models:
    text = Path(path).read_text(errors="replace")
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        name, header, body = match.groups()
        pins = set()
        for statement in (header + ";" + body).split(";"):
            direction = None
            for item in re.sub(r"\[[^\]]*\]", " ", statement).split(","):
                words = item.split()
                if words and words[0] in ("input", "output", "inout"):
                    direction = words[0]
                elif direction is None:
                    break
                if direction == "output" and words:
                    pins.add(words[-1])
        outputs[name] = pins

# Parse the netlist
text = re.sub(r"//[^\n]*", "", Path(arguments.netlist).read_text())
instances = {}
drivers = collections.defaultdict(list)
assigns = {}
for statement in text.split(";"):
    statement = re.sub(r"^endmodule\b", "", statement.strip()).strip()
    if not statement:
        continue
    head = statement.split(None, 1)[0]
    if head in ("input", "output"):
        match = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", statement)
        high, low, name = match.groups()
        bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        if head == "input":
            for bit in bits:
                drivers[bit].append(f"input port {bit}")
        continue
    if head in DECLARATIONS:
        continue
    if head == "assign":
        left, right = (bare(side) for side in statement[len("assign"):].split("=", 1))
        assigns[left] = right
        drivers[left].append(f"assign from {right}")
        continue
    match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        fail(f"unparsed statement: {statement[:80]}")
    cell, name, body = match.groups()
    cell = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if cell not in outputs:
        fail(f"no model for {cell}")
    name = bare(name)
    pins = {pin: bare(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", body)}
    instances[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in outputs[cell]:
            for bit in re.split(r"[{},\s]+", net):
                if bit:
                    drivers[bit].append(f"{cell} {name}")
print(f"scan_shift: {len(instances)} instances in {arguments.netlist}")
errors = []

# Check that every net has one driver
for net, sources in sorted(drivers.items()):
    if len(sources) > 1:
        errors.append(f"net {net} has {len(sources)} drivers: {', '.join(sources)}")
driver = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        if pin in outputs[cell] and net:
            driver[net] = (name, pin)


def source(net):
    while net in assigns:
        net = assigns[net]
    return net


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


# Collect the nets that carry scan_en
enable = {"scan_en"}
grown = True
while grown:
    grown = False
    for net, (name, pin) in driver.items():
        cell, pins = instances[name]
        if net not in enable and is_buffer(cell) and source(pins.get("A", "")) in enable:
            enable.add(net)
            grown = True
enable |= {left for left, right in assigns.items() if source(right) in enable}

# Check the scan enables of flops and clock gates
scan_flops = [name for name, (cell, _) in instances.items() if SCAN.fullmatch(cell)]
gates = [name for name, (cell, _) in instances.items() if cell == CLOCK_GATE]
loose = [name for name in scan_flops + gates if source(instances[name][1].get("SE", "")) not in enable]
print(f"scan_shift: {len(scan_flops)} scan flops and {len(gates)} clock gates, {len(loose)} with SE off scan_en")
errors += [f"{name} has SE on {instances[name][1].get('SE') or '(unconnected)'}" for name in loose[:10]]


# Follow a clock pin back to clk through buffers and clock gates
def clock_gates(flop):
    net = source(instances[flop][1].get("CLK", ""))
    gated = 0
    while net != "clk":
        if net not in driver:
            return None
        name, pin = driver[net]
        cell, pins = instances[name]
        if is_buffer(cell):
            net = pins.get("A", "")
        elif cell == CLOCK_GATE:
            gated += 1
            net = pins.get("CLK", "")
        else:
            return None
        net = source(net)
    return gated


# Walk a chain back from its scan output
def trace(index):
    net = source(f"scan_out[{index}]")
    flops = []
    inverting = 0
    seen = set()
    while net != f"scan_in[{index}]":
        if net in seen or net not in driver:
            return flops, inverting, f"chain {index} stops at net {net or '(unconnected)'}"
        seen.add(net)
        name, pin = driver[net]
        cell, pins = instances[name]
        if SCAN.fullmatch(cell) and pin == "QN":
            flops.append(name)
            inverting ^= 1
            net = pins.get("SI", "")
        elif is_buffer(cell):
            net = pins.get("A", "")
        elif cell.startswith("INV"):
            inverting ^= 1
            net = pins.get("A", "")
        elif cell.startswith("AND2") and sum(source(pins.get(pin, "")) in enable for pin in ("A", "B")) == 1:
            net = pins["B"] if source(pins.get("A", "")) in enable else pins["A"]
        else:
            return flops, inverting, f"chain {index} passes through {cell} {name}"
        net = source(net)
    flops.reverse()
    return flops, inverting, None


# Read the chain report of the stitch step
report = {}
for line in Path(arguments.chain_report).read_text().splitlines()[1:]:
    fields = line.split()
    if fields and fields[0].isdigit():
        report[int(fields[0])] = (int(fields[3]), bare(fields[5]), bare(fields[6]))
if not report:
    fail(f"no chains in {arguments.chain_report}")

# Compare the traced chains with the report
chained = []
print("scan_shift: chain  report  parity  netlist  parity  gated")
with open(arguments.expect, "w") as expect:
    for index in sorted(report):
        length, first, last = report[index]
        flops, inverting, problem = trace(index)
        chained += flops
        clocks = [clock_gates(flop) for flop in flops]
        unclocked = [flop for flop, gated in zip(flops, clocks) if gated is None]
        if problem:
            errors.append(problem)
        else:
            if len(flops) != length:
                errors.append(f"chain {index} traces {len(flops)} flops, the report has {length}")
            elif (flops[0], flops[-1]) != (first, last):
                errors.append(f"chain {index} runs {flops[0]} to {flops[-1]}, the report has {first} to {last}")
            if inverting != length % 2:
                errors.append(f"chain {index} has parity {inverting}, the report's length gives {length % 2}")
        errors += [f"chain {index}: {flop} is not clocked from clk" for flop in unclocked[:5]]
        gated = sum(1 for count in clocks if count)
        print(f"scan_shift: {index:5d}  {length:6d}  {length % 2:6d}  {len(flops):7d}  {inverting:6d}  {gated:5d}"
              + (f"  {problem}" if problem else ""))
        expect.write(f"{index} {length} {length % 2}\n")

# Check that every scan flop sits in exactly one chain
if len(set(chained)) != len(chained):
    errors.append(f"{len(chained) - len(set(chained))} flops sit in two chains")
left_out = len(set(scan_flops) - set(chained))
if left_out:
    errors.append(f"{left_out} scan flops are in no chain")

for error in errors[:20]:
    print(f"scan_shift: trace error: {error}")
if len(errors) > 20:
    print(f"scan_shift: trace error: {len(errors) - 20} more")
print(f"scan_shift: trace {'FAIL' if errors else 'PASS'}")
sys.exit(1 if errors else 0)
