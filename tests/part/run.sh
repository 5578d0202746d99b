#!/bin/sh
# Build and run the partition unit bench
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-/var/cache/gpm/work/part-rtl}
BUILD=$WORK/bench

echo "run: generating cases in $WORK"
python3 "$ROOT/tests/part/part_cases.py" "$WORK/cases" --seed "${SEED:-1}"
python3 "$ROOT/tests/part/part_cases.py" "$WORK/cases_reset" --seed "${SEED:-1}" --reset

echo "run: building the bench in $BUILD"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module gpm_part_tb -Mdir "$BUILD" -o gpm_part_tb \
  "$ROOT/rtl/gpm_pkg.sv" "$ROOT/rtl/gpm_clock_gate.sv" "$ROOT"/rtl/gpm_part*.sv \
  "$ROOT/tb/macros/fakeram7_64x256.sv" "$ROOT/tests/part/gpm_part_tb.sv" > "$WORK/build.log" 2>&1 \
  || { tail -30 "$WORK/build.log"; exit 1; }

status=0
run() {
  echo "run: $*"
  "$BUILD/gpm_part_tb" "$@" | tee "$WORK/last.log" | grep -v "^search: visit\|^- "
  if grep -q "BENCH FAIL" "$WORK/last.log" || ! grep -q "^BENCH PASS" "$WORK/last.log"; then
    status=1
  fi
}

run +test=search +cases="$WORK/cases"
run +test=search +cases="$WORK/cases_reset"
run +test=bist
run +test=bist +fault_inst=u_part2.u_ram5.u_macro +fault_addr=17 +fault_bit=200 +fault_value=1 +bist_expect=00200000

# four-state runs of the shorter tests
if [ "$1" = "icarus" ]; then
  echo "run: building the four-state bench"
  iverilog -g2012 -o "$WORK/gpm_part_tb.vvp" \
    "$ROOT/rtl/gpm_pkg.sv" "$ROOT/rtl/gpm_clock_gate.sv" "$ROOT"/rtl/gpm_part*.sv \
    "$ROOT/tb/macros/fakeram7_64x256.sv" "$ROOT/tests/part/gpm_part_tb.sv" > "$WORK/icarus.log" 2>&1 \
    || { tail -30 "$WORK/icarus.log"; exit 1; }
  for args in "+test=bist" "+test=search +cases=$WORK/cases_reset"; do
    echo "run: icarus $args"
    vvp -n "$WORK/gpm_part_tb.vvp" $args | tee "$WORK/last.log" | grep -v "^search: visit\|finish called\|readmemh"
    grep -q "^BENCH PASS" "$WORK/last.log" || status=1
  done
fi
exit $status
