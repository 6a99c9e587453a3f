# SRAM power check
import argparse
import sys
import tomllib
from pathlib import Path

# Each SRAM's total power in the IR analysis at 850 MHz
# A speed grade scales it with its clock.
TARGET_MW = {"fakeram_256x128": 3.0, "fakeram7_64x256": 2.0}
TARGET_CLOCK_MHZ = 850.0
COUNT = {"fakeram_256x128": 14, "fakeram7_64x256": 1}
TOLERANCE = 0.01


# Sign-off's macro_mw for each master, through the configuration's includes
def macro_power(config):
    power = {}
    pending = [Path(config)]
    while pending:
        path = pending.pop()
        table = tomllib.loads(path.read_text())
        included = table.get("include", [])
        pending += [Path(name) for name in ([included] if isinstance(included, str) else included)]
        power.update(table.get("power", {}).get("macro_mw", {}))
    return power


# Read the power table into {instance: (cell, total watts)}
def read_table(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        raise ValueError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in ("instance", "cell", "total_w") if name not in header]
    if missing:
        raise ValueError(f"{path}: the header has no column {', '.join(missing)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            row = dict(zip(header, fields))
            rows[row["instance"]] = (row["cell"], float(row["total_w"]))
        except ValueError:
            raise ValueError(f"{path} line {number} is not understood: {line!r}") from None
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--config", default="signoff/sova.toml")
    parser.add_argument("--clock-mhz", type=float, default=TARGET_CLOCK_MHZ)
    arguments = parser.parse_args()
    scale = arguments.clock_mhz / TARGET_CLOCK_MHZ

    # Read the inputs
    print(f"checking SRAM power in {arguments.table} with macro_mw from {arguments.config} "
          f"at {arguments.clock_mhz:g} MHz")
    try:
        added = macro_power(arguments.config)
        rows = read_table(arguments.table)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        print("1 failed: the inputs could not be read")
        sys.exit(1)

    # Add macro_mw to each SRAM's power
    # Sign-off adds it after writing the table, so the table holds the Liberty power alone.
    failures = 0
    print(f"      {'instance':44s} {'cell':16s} {'Liberty mW':>10s} {'added mW':>9s} {'total mW':>9s} {'target':>7s}")
    for master in TARGET_MW:
        names = sorted(name for name, (cell, _) in rows.items() if cell == master)
        if len(names) != COUNT[master]:
            print(f"FAIL  {len(names)} instances of {master}, {COUNT[master]} expected")
            failures += 1
        if master not in added:
            print(f"      no macro_mw for {master}, so its Liberty power stands alone")
        for name in names:
            liberty = rows[name][1] * 1e3
            total = liberty + added.get(master, 0.0)
            target = TARGET_MW[master] * scale
            ok = abs(total - target) <= TOLERANCE * target
            failures += not ok
            print(f"{'pass ' if ok else 'FAIL '} {name:44s} {master:16s} {liberty:10.3f} {added.get(master, 0.0):9.3f} "
                  f"{total:9.3f} {target:7.3f}")

    if failures:
        print(f"{failures} failed: each SRAM must total its figure within {100 * TOLERANCE:.0f}%")
        sys.exit(1)
    print("SRAM power checks passed")


if __name__ == "__main__":
    main()
