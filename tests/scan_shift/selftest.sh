#!/usr/bin/env bash
# Scan shift self-test on a broken chain
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
database=${1:-build/flow/6_final.odb}
chain_report=${SCAN_CHAIN_REPORT:-$(dirname "$database")/4_scan_chains.txt}
out=build/scan_shift/selftest
chain=2
mkdir -p "$out"
for file in "$database" "$chain_report"; do
  [ -f "$file" ] || { echo "scan_shift selftest: missing $file"; exit 1; }
done

# Drop one flop from the middle of chain 2
echo "scan_shift selftest: breaking chain $chain of $database"
if ! openroad -python -threads 1 -exit tests/scan_shift/break_chain.py "$database" "$out/broken.odb" \
    "$chain_report" "$chain" 500 > "$out/break_chain.log" 2>&1; then
  tail -n 20 "$out/break_chain.log"
  echo "scan_shift selftest: FAIL, the chain could not be broken"
  exit 1
fi
grep "^chain" "$out/break_chain.log"

# Run the test, which must fail on that chain
if SCAN_SHIFT_OUT="$out/run" SCAN_CHAIN_REPORT="$chain_report" \
    bash tests/scan_shift/run.sh "$out/broken.odb" | tee "$out/run.log"; then
  echo "scan_shift selftest: FAIL, the broken chain passed"
  exit 1
fi
length=$(awk -v chain="$chain" '$1 == chain {print $4}' "$chain_report")
expected="SCAN_SHIFT FAIL: chain $chain returns the pattern after $((length - 1)) cycles"
if ! grep -q "^$expected" "$out/run.log"; then
  echo "scan_shift selftest: FAIL, no line \"$expected\""
  exit 1
fi
echo "scan_shift selftest: PASS, the run failed with \"$expected\""
