#!/usr/bin/env bash
# Four-state reset check of the sova block
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
design=${DESIGN_JSON:-design.json}
out=${FOUR_STATE_OUT:-build/tb/four_state}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$out"

# Read the design's files, include folders and defines
echo "four_state: reading $design"
if [ ! -f "$design" ]; then
  echo "four_state: $design not found"
  exit 1
fi
mapfile -t arguments < <(python3 - "$design" <<'PYTHON'
import json
import pathlib
import sys

design = json.load(open(sys.argv[1]))
files = list(design["files"])
for model in sorted(pathlib.Path("sim").glob("*.sv")):
    if str(model) not in files:
        files.append(str(model))
for folder in design.get("inc") or []:
    print(f"-I{folder}")
for name, value in (design.get("defines") or {}).items():
    print(f"-D{name}={value}" if value is not None else f"-D{name}")
for name in files:
    print(name)
PYTHON
)
if [ ${#arguments[@]} -eq 0 ]; then
  echo "four_state: no design files in $design"
  exit 1
fi
for name in "${arguments[@]}"; do
  case "$name" in
    -*) ;;
    *) [ -f "$name" ] || { echo "four_state: missing $name"; exit 1; } ;;
  esac
done
[ -f "$cells" ] || { echo "four_state: missing cell models $cells"; exit 1; }

# Compile with Icarus
echo "four_state: iverilog -g2012 on ${#arguments[@]} design arguments"
if ! iverilog -g2012 -s four_state_tb -o "$out/four_state.vvp" \
    "${arguments[@]}" "$cells" tests/four_state/four_state_tb.sv > "$out/iverilog.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/iverilog.log" || true
  echo "four_state: compile failed"
  exit 1
fi

# Simulate and judge the last line
echo "four_state: simulating"
vvp -n "$out/four_state.vvp" | tee "$out/simulation.log"
verdict=$(grep -E "^FOUR_STATE (PASS|FAIL)" "$out/simulation.log" | tail -n 1 || true)
if [ "$verdict" != "FOUR_STATE PASS" ]; then
  echo "four_state: failed"
  exit 1
fi
echo "four_state: passed"
