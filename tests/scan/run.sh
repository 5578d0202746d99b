#!/usr/bin/env bash
# Scan shift simulation of the placed netlists
set -euo pipefail
cd "$(dirname "$0")/../.."

level=${1:-gpm_part}
build=${BUILD:-build}
work=$build/$level/scan_sim
mkdir -p "$work"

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

tests/scan/shift.sh "$level" "$build/$level/scan_chains.txt" "$work" "${netlists[@]}"
