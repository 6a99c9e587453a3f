#!/usr/bin/env bash
# Scan shift simulation of the sova netlist
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
database=${1:-build/flow/6_final.odb}
chain_report=${SCAN_CHAIN_REPORT:-$(dirname "$database")/4_scan_chains.txt}
out=${SCAN_SHIFT_OUT:-build/scan_shift/$(basename "$database" .odb)}
time_limit=${SCAN_SHIFT_TIMEOUT:-3600}
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cells=(
  "$models/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$models/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
  "$models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
)
memories=(sim/fakeram_256x128.sv sim/fakeram7_64x256.sv)
started=$(date +%s)

fail() {
  echo "scan_shift: $1"
  echo "scan_shift: FAIL after $(( $(date +%s) - started )) s"
  exit 1
}

# Check the inputs
echo "scan_shift: database $database, chain report $chain_report"
for file in "$database" "$chain_report" "${cells[@]}" "${memories[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out"
rm -f "$out"/{write_netlist.log,netlist.v,trace.log,expect.txt,netlist_sim.v,iverilog.log,scan_shift.vvp,simulation.log}

# Write the netlist without the physical-only cells
if ! SCAN_DB="$database" SCAN_NETLIST="$out/netlist.v" \
    timeout 900 openroad -no_init -threads 1 -exit tests/scan_shift/write_netlist.tcl \
    > "$out/write_netlist.log" 2>&1; then
  tail -n 20 "$out/write_netlist.log"
  fail "write_verilog failed, see $out/write_netlist.log"
fi
grep "^scan_shift:" "$out/write_netlist.log"
[ -s "$out/netlist.v" ] || fail "no netlist written"

# Trace the chains and take the expected lengths from the chain report
# A failed trace still lets the simulation run, so that both verdicts are seen.
trace=pass
python3 tests/scan_shift/trace_chains.py "$out/netlist.v" "$chain_report" "$out/expect.txt" \
    "${cells[@]}" "${memories[@]}" > "$out/trace.log" 2>&1 || trace=fail
cat "$out/trace.log"
[ -s "$out/expect.txt" ] || fail "no expected chain lengths"

# Map every flavour to the RVT model and give each scan flop its output delay
# The kit's Verilog models come in RVT only, and the flavours differ in timing alone.
sed -E -e 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' \
    -e 's/^( *)SDFHx1_ASAP7_75t_R /\1scan_flop_delayed /' "$out/netlist.v" > "$out/netlist_sim.v"

# Compile with Icarus
echo "scan_shift: compiling"
if ! iverilog -g2012 -s scan_shift_tb -o "$out/scan_shift.vvp" "$out/netlist_sim.v" "${cells[@]}" \
    "${memories[@]}" tests/scan_shift/scan_flop_delayed.sv tests/scan_shift/scan_shift_tb.sv \
    > "$out/iverilog.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/iverilog.log" | head -n 20 || true
  fail "compile failed, see $out/iverilog.log"
fi

# Simulate within the time limit
echo "scan_shift: simulating, limit $time_limit s"
status=0
timeout "$time_limit" vvp -n "$out/scan_shift.vvp" +expect="$out/expect.txt" 2>&1 \
    | tee "$out/simulation.log" || status=$?
[ "$status" -eq 0 ] || fail "simulation stopped with status $status (124 is the time limit)"
verdict=$(grep -E "^SCAN_SHIFT (PASS|FAIL)" "$out/simulation.log" | tail -n 1 || true)
[ -n "$verdict" ] || fail "simulation gave no verdict"

# Judge the trace and the simulation together
elapsed=$(( $(date +%s) - started ))
if [ "$trace" != pass ] || [ "$verdict" != "SCAN_SHIFT PASS" ]; then
  fail "trace $trace, simulation ${verdict#SCAN_SHIFT }"
fi
echo "scan_shift: PASS in $elapsed s"
