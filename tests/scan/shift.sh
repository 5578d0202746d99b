#!/usr/bin/env bash
# Shift every chain of a netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

level=$1
chains=$2
work=$3
shift 3
netlists=("$@")
threads=${THREADS:-3}
mkdir -p "$work"
start=$(date +%s)

# Take the chain lengths from the description
python3 tests/scan/chains_include.py "$chains" "$work/chains.svh"

tests/scan/cell_models.sh "$work/cells.v"

# Compile and shift
verilator --binary --timing -j "$threads" --top-module "${level}_scan_tb" -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY -Wno-PINMISSING \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -I"$work" \
  "$work/cells.v" tests/scan/clock_gate_cells.v tb/macros/fakeram7_64x256.sv "${netlists[@]}" \
  tests/scan/scan_checker.sv "tests/scan/${level}_scan_tb.sv" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "SCAN FAIL $level: build failed"; exit 1; }
built=$(date +%s)
echo "scan: built in $((built - start)) s"
"$work/obj/V${level}_scan_tb" | tee "$work/shift.log"
echo "scan: shifted in $(($(date +%s) - built)) s, $(($(date +%s) - start)) s in all"
grep -q "^SCAN PASS" "$work/shift.log"
