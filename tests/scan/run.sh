#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:-gpm_part}
build=${BUILD:-build}
threads=${THREADS:-4}
work=$build/$level/scan_sim
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$work"
start=$(date +%s)

# Write the placed netlists
write_netlist() {
  SCAN_DB=$build/$1/4_place.odb SCAN_NETLIST=$work/$1.v \
    openroad -exit -no_init tests/scan/write_netlist.tcl > "$work/netlist_$1.log" 2>&1 \
    || { tail -5 "$work/netlist_$1.log"; echo "SCAN FAIL $level: no netlist of $1"; exit 1; }
  echo "scan: netlist of $1 written"
}
netlists=()
if [ "$level" = gpm_top ]; then
  write_netlist gpm_part
  netlists+=("$work/gpm_part.v" tb/macros/fakeregfile_128x64.sv)
fi
write_netlist "$level"
netlists+=("$work/$level.v")

# Take the chain lengths from the description
python3 tests/scan/chains_include.py "$build/$level/scan_chains.txt" "$work/chains.svh"

# Build cell models from Liberty
# Two releases of some libraries share a name, so the newest is taken, as in the flow.
script=$work/cells.ys
: > "$script"
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_* | sort | tail -1)
    echo "read_liberty -ignore_miss_func $lib" >> "$script"
  done
done
echo "write_verilog -noattr $work/cells.v" >> "$script"
yosys -q -l "$work/cells.log" "$script"
echo "scan: cell models read from Liberty"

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
