#!/usr/bin/env bash
# Scan shift check of a netlist
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL scan_sim $*"
  exit 1
}

level=${1:-}
netlist=${2:-}
chains=${3:-}
part_netlist=${4:-}
usage="usage: checks/scan_sim.sh gpm_part NETLIST CHAINS_FILE | gpm_top NETLIST CHAINS_FILE PART_NETLIST"

# Check the inputs
case "$level" in
  gpm_part | gpm_top) ;;
  *) fail "$usage" ;;
esac
[ -s "$netlist" ] || fail "$level: no netlist $netlist"
[ -s "$chains" ] || fail "$level: no chain description $chains"
grep -q "^module $level *(" "$netlist" || fail "$level: $netlist holds no module $level"
files=()
if [ "$level" = gpm_top ]; then
  [ -s "$part_netlist" ] || fail "gpm_top: no partition netlist '$part_netlist'"
  grep -q "^module gpm_part *(" "$part_netlist" || fail "gpm_top: $part_netlist holds no module gpm_part"
  files+=("$part_netlist" tb/macros/fakeregfile_128x64.sv)
fi
files+=("$netlist")
for tool in yosys verilator python3; do
  command -v "$tool" > /dev/null || fail "$level: $tool is not installed"
done

work=${WORK:-${BUILD:-build}/checks/scan_sim_$level}
rm -rf "$work"
mkdir -p "$work"
echo "scan_sim: $level netlist $netlist"
echo "scan_sim: chains from $chains"
[ -n "$part_netlist" ] && echo "scan_sim: partitions from $part_netlist"

# Shift every chain
THREADS=${THREADS:-3} tests/scan/shift.sh "$level" "$chains" "$work" "${files[@]}" > "$work/run.log" 2>&1
status=$?
grep -v "^scan .*cycles shifted" "$work/run.log"
result=$(grep "^SCAN \(PASS\|FAIL\)" "$work/run.log" | tail -1)
[ -n "$result" ] || fail "$level: no shift result (exit $status), see $work/run.log"
[[ "$result" == "SCAN PASS"* ]] || fail "$level: ${result#SCAN FAIL $level: }"
[ "$status" -eq 0 ] || fail "$level: exit $status after the shift, see $work/run.log"
echo "PASS scan_sim $level: ${result#SCAN PASS $level: }"
