#!/usr/bin/env bash
# Equivalence proofs of the partition mutants that no bench run can see
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
work=${WORK:-${BUILD:-$root/build}/formal}
rtl=${RTL:-$root/rtl}
failures=0

for tool in sby yosys yosys-smtbmc z3 python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL  formal: $tool not found"
    exit 1
  fi
done

# Run one proof or one rejected change. Sources are rtl:FILE, formal:FILE, mutant:NAME (a renamed
# copy) and replace:NAME (a copy under the module's own name, which stands in for the RTL file).
run() {
  local name=$1 expect=$2 top=$3 mode=$4 depth=$5 clocked=$6 params=$7
  shift 7
  local dir=$work/$name
  local files=() names=() source file
  rm -rf "$dir"
  mkdir -p "$dir"

  # gather the sources
  for source in "$@"; do
    case $source in
      rtl:*) file=$rtl/${source#rtl:} ;;
      formal:*) file=$here/${source#formal:} ;;
      mutant:*)
        file=$dir/${source#mutant:}_mutant.sv
        python3 "$here/mutants.py" "${source#mutant:}" "$rtl" "$file" > "$dir/mutant.log" 2>&1 || file= ;;
      replace:*)
        file=$dir/${source#replace:}.sv
        python3 "$here/mutants.py" --keep-name "${source#replace:}" "$rtl" "$file" > "$dir/mutant.log" 2>&1 || file= ;;
    esac
    if [ -z "$file" ] || [ ! -f "$file" ]; then
      echo "FAIL  $name: source $source is missing ($(cat "$dir/mutant.log" 2>/dev/null))"
      failures=$((failures + 1))
      return
    fi
    files+=("$file")
    names+=("$(basename "$file")")
  done

  # write the task
  {
    echo "[options]"
    echo "mode $mode"
    echo "depth $depth"
    [ "$clocked" = clocked ] && echo "multiclock on"
    echo
    echo "[engines]"
    echo "smtbmc z3"
    echo
    echo "[script]"
    echo "plugin -i slang"
    echo "read_slang --top $top $params ${names[*]/formal_clock.v/}"
    if [ "$clocked" = clocked ]; then
      echo "rename $top harness"
      echo "read_verilog -formal formal_clock.v"
      echo "prep -top formal_clock"
    else
      echo "prep -top $top"
    fi
    echo "setundef -zero -init"
    echo
    echo "[files]"
    printf '%s\n' "${files[@]}"
  } > "$dir/$name.sby"

  echo "run: $name ($mode, $top $params)"
  (cd "$dir" && timeout 1800 sby -f -j 1 "$name.sby" > sby.log 2>&1)
  local verdict
  verdict=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | sed 's/DONE (//')

  # A proof must pass. A rejected change must fail the check with a trace, and nothing else will do.
  if [ "$expect" = proved ] && [ "$verdict" = PASS ]; then
    echo "pass  $name: proved"
  elif [ "$expect" = rejected ] && [ "$verdict" = FAIL ] && grep -q 'BMC failed' "$dir/sby.log"; then
    echo "pass  $name: rejected, $(grep -m1 -o 'Assert failed in [^ ]*: [^ ]*' "$dir/sby.log")"
  else
    echo "FAIL  $name: expected $expect, sby says ${verdict:-nothing} (see $dir/sby.log)"
    failures=$((failures + 1))
  fi
}

# visit schedule
run visit_rules proved visit_rules prove 12 plain "" \
  rtl:gpm_pkg.sv rtl:gpm_part_visit.sv formal:visit_rules.sv
run visit_rules_window_late rejected visit_rules bmc 20 plain "" \
  rtl:gpm_pkg.sv replace:window_late formal:visit_rules.sv

# mutant 0, window register
run window_0 proved window_pair prove 8 clocked "" \
  rtl:gpm_pkg.sv rtl:gpm_clock_gate.sv rtl:gpm_part_window.sv formal:window_pair.sv formal:formal_clock.v
run window_0_no_rules rejected window_pair bmc 12 clocked "-G HELPERS=0 -G VISIT_RULES=0" \
  rtl:gpm_pkg.sv rtl:gpm_clock_gate.sv rtl:gpm_part_window.sv formal:window_pair.sv formal:formal_clock.v

# mutant 12, prefix register
run edge_12 proved edge_pair prove 8 clocked "" \
  rtl:gpm_pkg.sv rtl:gpm_clock_gate.sv rtl:gpm_part_edge.sv mutant:12 formal:edge_pair.sv formal:formal_clock.v
run edge_prefix_late rejected edge_pair bmc 16 clocked "-G HELPERS=0" \
  rtl:gpm_pkg.sv rtl:gpm_clock_gate.sv rtl:gpm_part_edge.sv mutant:prefix_late formal:edge_pair.sv formal:formal_clock.v

# mutant 92, best search
run search_92 proved search_pair prove 20 plain "" \
  rtl:gpm_pkg.sv rtl:gpm_part_search.sv mutant:92 formal:search_pair.sv
run search_split_early rejected search_pair bmc 30 plain "-G HELPERS=0" \
  rtl:gpm_pkg.sv rtl:gpm_part_search.sv mutant:split_early formal:search_pair.sv

# mutant 99, result register and the top's result path
run search_99 proved search_pair prove 20 plain "-G EVERY_CYCLE=0 -G LAGGED=0" \
  rtl:gpm_pkg.sv rtl:gpm_part_search.sv mutant:99 formal:search_pair.sv
run search_99_every_cycle rejected search_pair bmc 30 plain "-G HELPERS=0 -G LAGGED=0" \
  rtl:gpm_pkg.sv rtl:gpm_part_search.sv mutant:99 formal:search_pair.sv
run result_99 proved result_pair prove 12 clocked "" \
  rtl:gpm_pkg.sv rtl:gpm_clock_gate.sv rtl:gpm_spine.sv rtl:gpm_merge.sv formal:result_pair.sv formal:formal_clock.v
run result_99_no_hold rejected result_pair bmc 12 clocked "-G HELPERS=0 -G HOLD_AT_PULSE=0" \
  rtl:gpm_pkg.sv rtl:gpm_clock_gate.sv rtl:gpm_spine.sv rtl:gpm_merge.sv formal:result_pair.sv formal:formal_clock.v

# mutants 96 and 106, macro requests
run ram_96 proved ram_pair prove 10 clocked "" \
  rtl:gpm_pkg.sv rtl:gpm_clock_gate.sv rtl:gpm_part_ram.sv mutant:96 rtl:gpm_part_bist.sv \
  formal:fakeram7_64x256.sv formal:ram_pair.sv formal:formal_clock.v
run ram_write_lost rejected ram_pair bmc 12 clocked "-G HELPERS=0" \
  rtl:gpm_pkg.sv rtl:gpm_clock_gate.sv rtl:gpm_part_ram.sv mutant:write_lost rtl:gpm_part_bist.sv \
  formal:fakeram7_64x256.sv formal:ram_pair.sv formal:formal_clock.v

if [ "$failures" -eq 0 ]; then
  echo "PASS  formal"
else
  echo "FAIL  formal ($failures failed)"
  exit 1
fi
