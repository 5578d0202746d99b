#!/bin/sh
# Cell count of gpm_part and each of its units
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
WORK=${WORK:-/var/cache/gpm/work/part-rtl}/size
KIT=$FLOW_HOME/platforms/asap7
mkdir -p "$WORK"

echo "size: unpacking the ASAP7 LVT SS libraries"
for group in SIMPLE AO OA INVBUF; do
  for file in "$KIT"/lib/NLDM/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib.gz; do
    [ -f "$WORK/${group}.lib" ] || gunzip -c "$file" > "$WORK/${group}.lib"
  done
done
cp "$KIT"/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$WORK/SEQ.lib"
LIBERTY="-liberty $WORK/SIMPLE.lib -liberty $WORK/AO.lib -liberty $WORK/OA.lib -liberty $WORK/INVBUF.lib -liberty $WORK/SEQ.lib"
DONT_USE="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*"

printf "%-22s %8s %8s\n" unit cells flops
for unit in gpm_part_load gpm_part_window gpm_part_lanes gpm_part_edge gpm_part_accum gpm_part_search \
            gpm_part_visit gpm_part_bist gpm_part_ram gpm_part; do
  yosys -q -l "$WORK/$unit.log" -p "
    read_slang $ROOT/rtl/gpm_pkg.sv $ROOT/rtl/gpm_clock_gate.sv $ROOT/rtl/gpm_part*.sv $KIT/verilog/fakeram7_64x256.sv --top $unit;
    hierarchy -top $unit;
    chformal -remove;
    synth -top $unit -flatten -extra-map $FLOW_HOME/platforms/common/lcu_kogge_stone.v;
    dfflibmap -liberty $WORK/SEQ.lib $DONT_USE;
    abc -script $FLOW_HOME/scripts/abc_speed.script $LIBERTY $DONT_USE;
    opt_clean -purge;
    tee -q -o $WORK/$unit.stat stat $LIBERTY" > /dev/null
  cells=$(awk '/cells$/ {print $1; exit}' "$WORK/$unit.stat")
  flops=$(awk '/DFF|DLL/ {sum += $1} END {print sum + 0}' "$WORK/$unit.stat")
  printf "%-22s %8s %8s\n" "$unit" "$cells" "$flops"
done
