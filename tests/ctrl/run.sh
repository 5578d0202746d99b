#!/usr/bin/env bash
# Control unit checks: lint, coarse synthesis and unit benches
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/gpm/work/ctrl-rtl}
mkdir -p "$build"
cd "$root"
failures=0

# report one step
step() {
  local name=$1
  shift
  if "$@" >"$build/$name.log" 2>&1; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $build/$name.log)"
    failures=$((failures + 1))
  fi
}

# run a bench and require BENCH PASS as its last result line
bench() {
  local name=$1
  shift
  "$@" >"$build/$name.log" 2>&1
  if grep -v '^- ' "$build/$name.log" | tail -1 | grep -q '^BENCH PASS$'; then
    echo "pass  $name"
  else
    echo "FAIL  $name (see $build/$name.log)"
    failures=$((failures + 1))
  fi
}

modules="gpm_ring_node gpm_config_sync gpm_tap gpm_bist_ctrl gpm_store_bist"
common="rtl/gpm_pkg.sv rtl/gpm_sync.sv rtl/gpm_reset_sync.sv"

# lint each module; the shared package's own unused constants are the only accepted warning
lint() {
  verilator --lint-only -Wall --top-module "$1" $common "rtl/$1.sv" 2>&1 |
    grep '^%' | grep -v 'UNUSEDPARAM: rtl/gpm_pkg.sv' | grep -v '^%Error: Exiting due to' && return 1
  return 0
}

echo "lint"
for module in $modules; do
  step "lint_$module" lint "$module"
done

# read and elaborate each module; any Yosys warning fails the step
coarse() {
  local log=$build/yosys_$1.full.log
  yosys -q -l "$log" -p "read_slang $common rtl/$1.sv; hierarchy -top $1; proc; synth -run coarse; check -assert" || return 1
  if grep '^Warning' "$log"; then
    return 1
  fi
  return 0
}

echo "synthesis, coarse"
for module in $modules; do
  step "yosys_$module" coarse "$module"
done

echo "benches"
flags="--binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style"
step build_store_bist verilator $flags --top-module store_bist_tb -Mdir "$build/store_bist" \
  rtl/gpm_store_bist.sv tests/ctrl/store_bank_model.sv tests/ctrl/store_bist_tb.sv
for fault in none stuck_one stuck_zero mask_on_low mask_on_field mask_on_top mask_off mask_on_every; do
  bench "store_bist_$fault" "$build/store_bist/Vstore_bist_tb" +fault=$fault
done

step build_ring verilator $flags --top-module ring_tb -Mdir "$build/ring" \
  $common rtl/gpm_ring_node.sv rtl/gpm_config_sync.sv tests/ctrl/ring_tb.sv
bench ring_943_5000 "$build/ring/Vring_tb" +clk_ps=943 +ring_ps=5000
bench ring_3700_1300 "$build/ring/Vring_tb" +clk_ps=3700 +ring_ps=1300
bench ring_4999_5000 "$build/ring/Vring_tb" +clk_ps=4999 +ring_ps=5000
bench ring_9000_1100 "$build/ring/Vring_tb" +clk_ps=9000 +ring_ps=1100

step build_tap_bist verilator $flags --top-module tap_bist_tb -Mdir "$build/tap_bist" \
  $common rtl/gpm_tap.sv rtl/gpm_bist_ctrl.sv rtl/gpm_store_bist.sv \
  tests/ctrl/store_bank_model.sv tests/ctrl/tap_bist_tb.sv
bench tap_bist_943 "$build/tap_bist/Vtap_bist_tb" +clk_ps=943
bench tap_bist_2500 "$build/tap_bist/Vtap_bist_tb" +clk_ps=2500

# print the March figures
grep -h "done after" "$build/store_bist_none.log" | head -1
grep -h "cycles from bist_start" "$build/tap_bist_943.log"

if [ "$failures" -eq 0 ]; then
  echo "control checks passed"
else
  echo "control checks: $failures failed"
  exit 1
fi
