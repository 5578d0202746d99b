#!/usr/bin/env bash
# Cell models from Liberty
set -euo pipefail

out=$1
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$out")"

# Two releases of some libraries share a name, so the newest is taken, as in the flow.
script=$out.ys
: > "$script"
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_TT_nldm_* | sort | tail -1)
    echo "read_liberty -ignore_miss_func $lib" >> "$script"
  done
done
echo "write_verilog -noattr $out" >> "$script"
yosys -q -l "$out.log" "$script"
echo "cells: models read from Liberty into $out"
