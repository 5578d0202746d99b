#!/bin/bash
# Exploration only, not a check: the bump-fed and fully fed static drop of one net of the
# top's power grid database, from network.tcl and solve.py.
# Usage: run.sh PDN_ODB BUMP_MAP NET WORKDIR; needs a timing view of gpm_part in
# build/gpm_part/views and ngspice.
set -e
db=$1; bumps=$2; net=$3; work=$4
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"
NET=$net DB=$db PARTLIB=${PARTLIB:-build/gpm_part/views/gpm_part_typ.lib} PART_W=${PART_W:-0.0523} \
  RF_W=${RF_W:-0.00709} OUT=$work/$net.sp BOXES=$work/boxes.json \
  openroad -no_init -exit -threads 2 "$here/network.tcl" > "$work/network_$net.log" 2>&1
export NET BOXES=$work/boxes.json
NET=$net python3 "$here/solve.py" "$work/$net.sp" x FULL "$work/full_$net" > "$work/full_$net.txt"
NET=$net python3 "$here/solve.py" "$work/$net.sp" "$bumps" bumps "$work/bump_$net" > "$work/bump_$net.txt"
echo "$net fed over all of M9: $(grep 'worst node' "$work/full_$net.txt")"
echo "$net fed at the bumps: $(grep 'worst node' "$work/bump_$net.txt")"
