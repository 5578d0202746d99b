#!/usr/bin/env bash
# Latency check of the load and result paths
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL latency $*"
  exit 1
}

target=${1:-}
second=${2:-}
usage="usage: checks/latency.sh rtl [RTL_DIR] | checks/latency.sh TOP_NETLIST PART_NETLIST"
test_args=${LATENCY_TEST:-+test=shapes}
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
  || fail "no clock period in design.json"
for tool in verilator python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

if [ "$target" = rtl ]; then
  name=rtl
elif [ -n "$target" ]; then
  name=netlist
else
  fail "$usage"
fi
work=${WORK:-${BUILD:-build}/checks/latency_$name}
rm -rf "$work"
mkdir -p "$work"

# Collect the design files
files=()
if [ "$name" = rtl ]; then
  rtl_dir=${second:-rtl}
  [ -s "$rtl_dir/gpm_top.sv" ] || fail "rtl: no RTL in $rtl_dir"
  files+=("$rtl_dir/gpm_pkg.sv")
  for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    file=$rtl_dir/$(basename "$file")
    [ -s "$file" ] || fail "rtl: no $file"
    [ "$(basename "$file")" = gpm_pkg.sv ] || files+=("$file")
  done
  echo "latency: RTL from $rtl_dir"
else
  [ -s "$target" ] || fail "netlist: no file $target"
  [ -s "$second" ] || fail "netlist: no partition netlist '$second'"
  grep -q "^module gpm_top *(" "$target" || fail "netlist: $target holds no module gpm_top"
  grep -q "^module gpm_part *(" "$second" || fail "netlist: $second holds no module gpm_part"
  tests/scan/cell_models.sh "$work/cells.v" || fail "netlist: no cell models"
  files+=(rtl/gpm_pkg.sv "$work/cells.v" tests/scan/clock_gate_cells.v "$second" "$target")
  echo "latency: netlists $target and $second"
fi

# Build the testbench with the probes bound in
echo "latency: building in $work"
start=$(date +%s)
verilator --binary --timing -j "${THREADS:-3}" --top-module gpm_tb -Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-LATCH -Wno-COMBDLY -Wno-PINMISSING \
  -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --x-initial unique \
  "${files[@]}" tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv tb/gpm_tb.sv \
  checks/latency_probe.sv > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; fail "$name: build failed"; }
echo "latency: built in $(($(date +%s) - start)) s"

# Run the testbench
# A netlist starts with every flop's QN high, so that every register output starts low. From zeros,
# res_valid would start high, and the testbench judges it from the first edge of rst_n.
run_args="$test_args +period_ns=$period_ns"
[ "$name" = netlist ] && run_args="$run_args +verilator+rand+reset+1"
echo "latency: running $run_args"
start=$(date +%s)
# shellcheck disable=SC2086
"$work/obj/Vgpm_tb" $run_args > "$work/run.log" 2>&1
status=$?
echo "latency: ran in $(($(date +%s) - start)) s"
grep "^LATENCY\|^BENCH\|FIGURE\|^%Error" "$work/run.log"

bench=$(grep "^BENCH \(PASS\|FAIL\)" "$work/run.log" | tail -1)
verdict=$(grep "^LATENCY \(PASS\|FAIL\)" "$work/run.log" | tail -1)
if [ -z "$verdict" ]; then
  first=$(grep -m1 "^LATENCY problem" "$work/run.log")
  fail "$name: no latency report (exit $status)${first:+, first ${first#LATENCY }}, see $work/run.log"
fi
[[ "$verdict" == "LATENCY PASS"* ]] || fail "$name: ${verdict#LATENCY FAIL: }"
[ "$status" -eq 0 ] && [ "$bench" = "BENCH PASS" ] || fail "$name: testbench ${bench:-ended without a result} (exit $status)"
echo "PASS latency $name: ${verdict#LATENCY PASS: }"
