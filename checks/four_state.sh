#!/usr/bin/env bash
# Four-state reset check of the top
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL four_state $*"
  exit 1
}

target=${1:-}
second=${2:-}
usage="usage: checks/four_state.sh rtl [RTL_DIR] | checks/four_state.sh TOP_NETLIST PART_NETLIST"
period_ns=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])") \
  || fail "no clock period in design.json"
for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

if [ "$target" = rtl ]; then
  name=rtl
elif [ -n "$target" ]; then
  name=netlist
else
  fail "$usage"
fi
work=${WORK:-${BUILD:-build}/checks/four_state_$name}
rm -rf "$work"
mkdir -p "$work/rtl"

# Collect the design files
files=()
if [ "$name" = rtl ]; then
  rtl_dir=${second:-rtl}
  [ -s "$rtl_dir/gpm_top.sv" ] || fail "rtl: no RTL in $rtl_dir"

  # Icarus rejects two constructs of the RTL, so copies are compiled with the smallest
  # equivalent change. It wants an explicit cast where a ternary of enum constants is
  # assigned to an enum, and it cannot assign an unpacked array as a whole.
  sed -E "s/^( +[A-Za-z0-9_]+: +state_next = )(tms \? [A-Z0-9_]+ : [A-Z0-9_]+);/\1tap_state_t'(\2);/" \
    "$rtl_dir/gpm_tap.sv" > "$work/rtl/gpm_tap.sv"
  casts=$(diff "$rtl_dir/gpm_tap.sv" "$work/rtl/gpm_tap.sv" | grep -c "^>")
  [ "$casts" -eq 16 ] || fail "rtl: $casts casts added to gpm_tap.sv, expected 16"
  sed "s/^    rotate_stage\[0\] = bank_fields;$/    for (int lane = 0; lane < 16; lane++) rotate_stage[0][lane] = bank_fields[lane];/" \
    "$rtl_dir/gpm_pair_reader.sv" > "$work/rtl/gpm_pair_reader.sv"
  loops=$(diff "$rtl_dir/gpm_pair_reader.sv" "$work/rtl/gpm_pair_reader.sv" | grep -c "^>")
  [ "$loops" -eq 1 ] || fail "rtl: $loops loops added to gpm_pair_reader.sv, expected 1"

  files+=("$rtl_dir/gpm_pkg.sv")
  for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    base=$(basename "$file")
    [ -s "$rtl_dir/$base" ] || fail "rtl: no $rtl_dir/$base"
    case "$base" in
      gpm_pkg.sv) ;;
      gpm_tap.sv | gpm_pair_reader.sv) files+=("$work/rtl/$base") ;;
      *) files+=("$rtl_dir/$base") ;;
    esac
  done
  python3 checks/internal_checks.py rtl "$work/internal_checks.svh" || fail "rtl: no register list"
  echo "four_state: RTL from $rtl_dir"
else
  [ -s "$target" ] || fail "netlist: no file $target"
  [ -s "$second" ] || fail "netlist: no partition netlist '$second'"
  grep -q "^module gpm_top *(" "$target" || fail "netlist: $target holds no module gpm_top"
  grep -q "^module gpm_part *(" "$second" || fail "netlist: $second holds no module gpm_part"
  python3 checks/kit_models.py "$FLOW_HOME/platforms/asap7" "$work/kit_cells.v" || fail "netlist: no cell models"
  python3 checks/internal_checks.py "$target" "$work/internal_checks.svh" || fail "netlist: no register list"
  files+=(rtl/gpm_pkg.sv "$work/kit_cells.v" "$second" "$target")
  echo "four_state: netlists $target and $second"
fi

# Build the testbench
echo "four_state: building in $work"
start=$(date +%s)
iverilog -g2012 -o "$work/four_state.vvp" -I "$work" -s four_state_tb "${files[@]}" \
  tb/macros/fakeram7_64x256.sv tb/macros/fakeregfile_128x64.sv checks/four_state_tb.sv \
  > "$work/build.log" 2>&1 || { grep -v "sorry: constant selects\|System task" "$work/build.log" | tail -20; fail "$name: build failed"; }
echo "four_state: built in $(($(date +%s) - start)) s"

# Run the testbench
start=$(date +%s)
vvp -n "$work/four_state.vvp" +period_ns="$period_ns" ${FOUR_STATE_ARGS:-} > "$work/run.log" 2>&1
status=$?
grep "^four_state\|^FOUR_STATE" "$work/run.log"
echo "four_state: ran in $(($(date +%s) - start)) s"
verdict=$(grep "^FOUR_STATE \(PASS\|FAIL\)" "$work/run.log" | tail -1)
[ -n "$verdict" ] || fail "$name: no verdict (exit $status), see $work/run.log"
[[ "$verdict" == "FOUR_STATE PASS"* ]] || fail "$name: ${verdict#FOUR_STATE FAIL: }"
[ "$status" -eq 0 ] || fail "$name: vvp exit $status"
echo "PASS four_state $name: ${verdict#FOUR_STATE PASS: }"
