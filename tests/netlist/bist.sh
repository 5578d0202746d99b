#!/usr/bin/env bash
# BIST check of the final netlists through the TAP
set -uo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL netlist_bist $*"
  exit 1
}

top=${1:-}
part=${2:-}
usage="usage: tests/netlist/bist.sh TOP_NETLIST PART_NETLIST [NAME=PLUSARGS ...]"

# Each run plants at most one fault and names the status bit that it must set alone.
runs=(
  "clean="
  "ram_stuck=+fault_inst=u_part2.u_ram5 +fault_addr=17 +fault_bit=100 +fault_value=1 +expect_fail=38"
  "regfile_stuck=+fault_inst=u_store.u_bank11 +fault_addr=90 +fault_bit=47 +fault_value=0 +expect_fail=12"
  "mask_low=+fault_inst=u_store.u_bank6 +fault_mask_bit=3 +expect_fail=7"
  "mask_high=+fault_inst=u_store.u_bank6 +fault_mask_bit=55 +expect_fail=7"
)
[ $# -gt 2 ] && runs=("${@:3}")

# Check the inputs
[ -n "$part" ] || fail "$usage"
[ -s "$top" ] || fail "gpm_top: no netlist $top"
[ -s "$part" ] || fail "gpm_top: no partition netlist $part"
grep -q "^module gpm_top *(" "$top" || fail "gpm_top: $top holds no module gpm_top"
grep -q "^module gpm_part *(" "$part" || fail "gpm_top: $part holds no module gpm_part"
for tool in yosys verilator md5sum; do
  command -v "$tool" > /dev/null || fail "gpm_top: $tool is not installed"
done
top_md5=$(md5sum "$top" | cut -c1-32)
part_md5=$(md5sum "$part" | cut -c1-32)
work=${WORK:-${BUILD:-build}/checks/netlist_bist}
rm -rf "$work"
mkdir -p "$work"
echo "netlist_bist: top $top (md5 $top_md5)"
echo "netlist_bist: partition $part (md5 $part_md5)"

# Build the testbench
start=$(date +%s)
tests/scan/cell_models.sh "$work/cells.v" > "$work/cells.log" 2>&1 || { tail -5 "$work/cells.log"; fail "gpm_top: no cell models"; }
echo "netlist_bist: building in $work"
verilator --cc --exe --main --timing --top-module bist_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY -Wno-PINMISSING \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT \
  "$work/cells.v" tests/scan/clock_gate_cells.v tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv \
  "$part" "$top" tests/netlist/bist_tb.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "gpm_top: Verilator failed"; }

# Compile once Verilator has exited, so that its memory is free
make -C "$work/obj" -f Vbist_tb.mk -j "${THREADS:-3}" >> "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "gpm_top: compile failed"; }
echo "netlist_bist: built in $(($(date +%s) - start)) s"

# Run the testbench once for each fault
passed=0
failed=()
cycles=""
for run in "${runs[@]}"; do
  name=${run%%=*}
  args=${run#*=}
  log=$work/$name.log
  start=$(date +%s)
  echo "netlist_bist: run $name ${args:-(no fault)}"
  # shellcheck disable=SC2086
  "$work/obj/Vbist_tb" $args 2>&1 | tee "$log" | grep --line-buffered "^bist\|^BIST\|^fakeram\|^fakeregfile\|^%Error" \
    | sed -u "s/^/  /"
  status=${PIPESTATUS[0]}
  verdict=$(grep "^BIST \(PASS\|FAIL\)" "$log" | tail -1)

  # a fault must be armed in exactly one macro
  armed=$(grep -c "^fakeram7_64x256 .*stuck\|^fakeregfile_128x64 .*\(stuck\|always enabled\)" "$log")
  wanted=0
  [[ "$args" == *+fault_inst=* ]] && wanted=1
  if [ -z "$verdict" ]; then
    failed+=("$name (no verdict, exit $status)")
  elif [ "$armed" -ne "$wanted" ]; then
    failed+=("$name (fault armed in $armed macros)")
  elif [[ "$verdict" != "BIST PASS"* ]] || [ "$status" -ne 0 ]; then
    failed+=("$name (${verdict#BIST FAIL gpm_top: })")
  else
    passed=$((passed + 1))
    cycles="$cycles${cycles:+, }$name $(echo "$verdict" | sed -n 's/.*, \([0-9]*\) cycles to done.*/\1/p')"
  fi
  echo "netlist_bist: $name ran in $(($(date +%s) - start)) s, ${verdict:-no verdict}"
done

total=${#runs[@]}
if [ ${#failed[@]} -ne 0 ]; then
  fail "gpm_top: $passed of $total runs passed, failed: $(IFS=';'; echo "${failed[*]}"), top md5 $top_md5, partition md5 $part_md5"
fi
echo "PASS netlist_bist gpm_top: $total of $total runs passed, cycles from start to done: $cycles (limit 20000), top $top md5 $top_md5, partition $part md5 $part_md5"
