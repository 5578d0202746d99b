#!/usr/bin/env bash
# Scan capture check of the final netlists
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL netlist_capture $*"
  exit 1
}

top=${1:-}
top_chains=${2:-}
part=${3:-}
part_chains=${4:-}
usage="usage: tests/netlist/capture.sh TOP_NETLIST TOP_CHAINS PART_NETLIST PART_CHAINS"

# Check the inputs
[ -n "$part_chains" ] || fail "$usage"
for file in "$top" "$top_chains" "$part" "$part_chains"; do
  [ -s "$file" ] || fail "gpm_top: no file $file"
done
grep -q "^module gpm_top *(" "$top" || fail "gpm_top: $top holds no module gpm_top"
grep -q "^module gpm_part *(" "$part" || fail "gpm_top: $part holds no module gpm_part"
for tool in yosys verilator python3 md5sum; do
  command -v "$tool" > /dev/null || fail "gpm_top: $tool is not installed"
done
top_md5=$(md5sum "$top" | cut -c1-32)
part_md5=$(md5sum "$part" | cut -c1-32)
work=${WORK:-${BUILD:-build}/checks/netlist_capture}
rm -rf "$work"
mkdir -p "$work"
echo "netlist_capture: top $top (md5 $top_md5), chains from $top_chains"
echo "netlist_capture: partition $part (md5 $part_md5), chains from $part_chains"

# Map every chain flop of both netlists
start=$(date +%s)
tests/scan/cell_models.sh "$work/cells.v" > "$work/cells.log" 2>&1 || { tail -5 "$work/cells.log"; fail "gpm_top: no cell models"; }
python3 tests/netlist/capture_map.py "$top" "$top_chains" "$part" "$part_chains" --cells "$work/cells.v" \
  --tasks "$work/capture_tasks.svh" --table "$work/capture_table.hex" --constants "$work/capture_chains.svh" \
  > "$work/map.log" 2>&1
status=$?
grep -v "^capture_map: chain " "$work/map.log"
[ "$status" -eq 0 ] || fail "gpm_top: chains not mapped, see $work/map.log"

# Build the testbench with two instances of the top
echo "netlist_capture: building in $work"
verilator --cc --exe --main --timing --top-module capture_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY -Wno-PINMISSING \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -I"$work" \
  "$work/cells.v" tests/scan/clock_gate_cells.v tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv \
  "$part" "$top" tests/netlist/capture_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "gpm_top: Verilator failed"; }

# Compile once Verilator has exited, so that its memory is free
make -C "$work/obj" -f Vcapture_tb.mk -j "${THREADS:-3}" >> "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "gpm_top: compile failed"; }
built=$(date +%s)
echo "netlist_capture: built in $((built - start)) s"

# Load, capture and unload
# shellcheck disable=SC2086
"$work/obj/Vcapture_tb" +table="$work/capture_table.hex" ${CAPTURE_ARGS:-} > "$work/run.log" 2>&1
status=$?
grep "^capture\|^CAPTURE\|^%Error" "$work/run.log"
echo "netlist_capture: ran in $(($(date +%s) - built)) s"
verdict=$(grep "^CAPTURE \(PASS\|FAIL\)" "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "gpm_top: no verdict (exit $status), see $work/run.log"
[[ "$verdict" == "CAPTURE PASS"* ]] || fail "${verdict#CAPTURE FAIL }, top md5 $top_md5, partition md5 $part_md5"
[ "$status" -eq 0 ] || fail "gpm_top: exit $status after the verdict, see $work/run.log"
echo "PASS netlist_capture ${verdict#CAPTURE PASS }, top $top md5 $top_md5, partition $part md5 $part_md5"
