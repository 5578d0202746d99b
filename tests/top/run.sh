#!/bin/sh
# Build and run the datapath unit bench
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-/var/cache/gpm/work/top-rtl}
BUILD=$WORK/bench
RTL=${RTL:-$ROOT/rtl}

echo "run: building the bench in $BUILD from $RTL"
mkdir -p "$BUILD"
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module gpm_datapath_tb -Mdir "$BUILD" -o gpm_datapath_tb \
  "$RTL/gpm_pkg.sv" "$RTL/gpm_clock_gate.sv" "$RTL/gpm_store_bank.sv" "$RTL/gpm_store.sv" \
  "$RTL/gpm_writer.sv" "$RTL/gpm_sequencer.sv" "$RTL/gpm_pair_reader.sv" "$RTL/gpm_spine.sv" \
  "$RTL/gpm_merge.sv" "$ROOT/tb/macros/fakeregfile_128x64.sv" "$ROOT/tests/top/gpm_datapath_tb.sv" \
  > "$WORK/bench_build.log" 2>&1 || { tail -30 "$WORK/bench_build.log"; exit 1; }

status=0
for test in shapes pairs framing; do
  echo "run: +test=$test"
  "$BUILD/gpm_datapath_tb" +test=$test | tee "$WORK/last.log" | grep -v "^result \|^- "
  if grep -q "BENCH FAIL" "$WORK/last.log" || ! grep -q "^BENCH PASS" "$WORK/last.log"; then
    status=1
  fi
done
exit $status
