# Power table for the SRAM power check
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from check_sram_power import TARGET_MW, macro_power  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--config", default="signoff/sova.toml")
parser.add_argument("--instance", help="an SRAM to give another Liberty power")
parser.add_argument("--liberty-mw", type=float)
arguments = parser.parse_args()

# List the SRAMs as the layout names them
srams = [(f"u_capture.g_macro[{index}].u_sram.u_macro", "fakeram_256x128") for index in range(9)]
srams += [(f"u_softout.g_macro[{index}].u_sram.u_macro", "fakeram_256x128") for index in range(5)]
srams += [("u_kernel.u_sram.u_macro", "fakeram7_64x256")]

# Write each SRAM's Liberty power in watts, its figure less macro_mw
# The named SRAM gets the given power instead.
added = macro_power(arguments.config)
lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w",
         "u_acs._1234_\tNAND2xp5_ASAP7_75t_R\t1e-07\t2e-07\t1e-09\t3.01e-07"]
for name, master in srams:
    if name == arguments.instance:
        liberty = arguments.liberty_mw / 1e3
    else:
        liberty = (TARGET_MW[master] - added.get(master, 0.0)) / 1e3
    lines.append(f"{name}\t{master}\t{liberty:.6e}\t0\t0\t{liberty:.6e}")
Path(arguments.output).write_text("\n".join(lines) + "\n")
print(f"wrote {arguments.output}" + (f" with {arguments.instance} at {arguments.liberty_mw} mW" if arguments.instance else ""))
