#!/usr/bin/env bash
# Layout checks on bad inputs
set -uo pipefail
cd "$(dirname "$0")/.."

# Settings come from make
for name in PLL_WIDTH PLL_HEIGHT PLL_HALO ASPECT_RATIO CORE_UTILIZATION MIN_CHANNEL SCAN_CHAINS MAX_ROUTING_LAYER; do
    if [[ -z "${!name:-}" ]]; then
        echo "FAIL  $name is not set; run this through make"
        exit 1
    fi
done

flow=${FLOW_DIR:-build/flow}
work=build/checks
floorplan=$flow/2_floorplan.odb
placed=$flow/4_place.odb
clocked=$flow/5_cts.odb
python_session="openroad -python -threads 3 -exit"
tcl_session="openroad -no_init -threads 3 -exit"
mkdir -p "$work"
for database in "$floorplan" "$placed"; do
    if [[ ! -f "$database" ]]; then
        echo "FAIL  $database is missing"
        exit 1
    fi
done
if [[ ! -f "$clocked" ]]; then
    echo "note: $clocked is missing, so the clock checks read $placed and the SRAM clock window cannot be tested"
    clocked=""
fi
clock_input=${clocked:-$placed}
failed=0
summary=$work/selftest_summary.txt
: > "$summary"

# Run one check into a log, with status 2 when it reaches no verdict
run_check() {
    local log=$1
    shift
    "$@" > "$log" 2>&1
    local status=$?
    if ! grep -qE "^(.* checks passed|[0-9]+ failed.*)$" "$log"; then
        echo "      no verdict in $log"
        return 2
    fi
    return $status
}

# Run a check on a good input, which must reach a verdict
good() {
    local name=$1
    shift
    echo "good input: $name"
    run_check "$work/good_$name.log" "$@"
    local status=$?
    if [[ $status -eq 2 ]]; then
        echo "FAIL  $name did not run on its good input"
        failed=$((failed + 1))
    elif [[ $status -ne 0 ]]; then
        echo "      $name fails on its good input:"
        grep "^FAIL" "$work/good_$name.log" | sed 's/^/      /'
    else
        echo "      passed"
    fi
}

# Run a check on a bad input, which must fail with a line that the good input does not give
bad() {
    local name=$1 good_log=$2 expected=$3
    shift 3
    local log=$work/bad_$name.log
    run_check "$log" "$@"
    local status=$?
    local line
    line=$(grep -m1 -F "$expected" "$log")
    if [[ $status -eq 2 ]]; then
        echo "FAIL  $name: the check did not run"
        failed=$((failed + 1))
    elif [[ $status -eq 0 ]]; then
        echo "FAIL  $name: the check passed its bad input"
        failed=$((failed + 1))
    elif [[ -z "$line" ]]; then
        echo "FAIL  $name: the check failed without the line '$expected'"
        failed=$((failed + 1))
    elif grep -qF "$line" "$work/good_$good_log.log"; then
        echo "FAIL  $name: the good input gives the same line"
        failed=$((failed + 1))
    else
        echo "      failed as expected: $line"
        printf '%s\t%s\n' "$name" "$line" >> "$summary"
    fi
}

# Make a bad copy of a database
break_copy() {
    local kind=$1 source=$2
    echo "bad input: $kind"
    $python_session tests/checks/break_database.py "$kind" "$source" "$work/bad_$kind.odb" > "$work/break_$kind.log" 2>&1 \
        || { echo "FAIL  could not make the bad copy $kind, see $work/break_$kind.log"; failed=$((failed + 1)); return 1; }
    grep -vE "^(OpenROAD|Features|This program|Components|\[|swig)" "$work/break_$kind.log" | sed 's/^/      /'
}

floorplan_check() {
    $python_session scripts/check_floorplan.py "$@"
}
clock_check() {
    CHECK_DATABASE=$1 $tcl_session scripts/check_clock.tcl
}
macro_check() {
    $python_session scripts/check_macros.py "$@"
}

# Good inputs
good floorplan floorplan_check "$floorplan" "$placed"
good clock clock_check "$clock_input"
good macros macro_check "$placed" "$placed"
python3 tests/checks/power_table.py "$work/power_good.tsv" | sed 's/^/      /'
good sram_power python3 scripts/check_sram_power.py "$work/power_good.tsv"

# Utilization at the floorplan
break_copy utilization "$floorplan" \
    && bad utilization floorplan "FAIL  utilization at the floorplan" floorplan_check "$work/bad_utilization.odb" "$placed"

# SLVT share
break_copy slvt "$placed" \
    && bad slvt floorplan "FAIL  SLVT share" floorplan_check "$floorplan" "$work/bad_slvt.odb"

# Keep-out: a cell, and a routed wire and via
break_copy keepout_cell "$placed" \
    && bad keepout_cell floorplan "FAIL  no cell in the PLL keep-out" floorplan_check "$floorplan" "$work/bad_keepout_cell.odb"
break_copy keepout_wire "$placed" \
    && bad keepout_wire floorplan "FAIL  no M1 to M7 shape in the keep-out" \
        floorplan_check --routed "$floorplan" "$work/bad_keepout_wire.odb"

# Pin sides
break_copy pin_side "$placed" \
    && bad pin_side floorplan "FAIL  smp_* pins on the west edge" floorplan_check "$floorplan" "$work/bad_pin_side.odb"

# Macro orientation
break_copy orientation "$placed" \
    && bad orientation floorplan "FAIL  macro orientations" floorplan_check "$floorplan" "$work/bad_orientation.odb"

# Routing layers
break_copy layer "$placed" \
    && bad layer floorplan "FAIL  no signal shape above M7" floorplan_check "$floorplan" "$work/bad_layer.odb"

# Macro placement of the ECO: one soft-output macro a row higher
break_copy macro_move "$placed" \
    && bad macro_move macros "FAIL  every macro keeps" macro_check "$placed" "$work/bad_macro_move.odb"

# Clock pins: one register off the clock, and one SRAM ahead of the tree
break_copy clock_pin "$clock_input" \
    && bad clock_pin clock "FAIL  every register and SRAM clock pin is clocked" clock_check "$work/bad_clock_pin.odb"
if [[ -n "$clocked" ]]; then
    break_copy sram_clock "$clocked" \
        && bad sram_clock clock "FAIL  slow: SRAM arrivals within" clock_check "$work/bad_sram_clock.odb"
else
    echo "FAIL  sram_clock: needs the clock tree's database $flow/5_cts.odb"
    failed=$((failed + 1))
fi

# SRAM power: one SRAM's Liberty power at 2.5 mW, on top of its macro_mw
echo "bad input: sram_power"
python3 tests/checks/power_table.py "$work/power_bad.tsv" \
    --instance "u_softout.g_macro[2].u_sram.u_macro" --liberty-mw 2.5 | sed 's/^/      /'
bad sram_power sram_power "FAIL  u_softout.g_macro[2].u_sram.u_macro" \
    python3 scripts/check_sram_power.py "$work/power_bad.tsv"

# SRAM power: no table, and a table with a short line
echo "bad input: sram_power_missing"
rm -f "$work/power_missing.tsv"
bad sram_power_missing sram_power "FAIL  [Errno 2] No such file or directory" \
    python3 scripts/check_sram_power.py "$work/power_missing.tsv"
echo "bad input: sram_power_unparsed"
sed '3s/\t[^\t]*$//' "$work/power_good.tsv" > "$work/power_unparsed.tsv"
bad sram_power_unparsed sram_power "line 3 is not understood" \
    python3 scripts/check_sram_power.py "$work/power_unparsed.tsv"

# Verdict
echo
column -t -s $'\t' "$summary"
if [[ $failed -ne 0 ]]; then
    echo "$failed self-test cases failed"
    exit 1
fi
echo "every check failed on its bad input"
