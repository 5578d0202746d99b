#!/usr/bin/env python3
# Mutant copies of partition modules
import argparse
import pathlib
import re
import sys

# Each entry changes one module of rtl/ and renames it with the suffix _mutant.
# Numbers 0 to 106 are those of the sign-off draw of gpm_part. The others are
# observable changes next to them, which each proof must reject.
MUTANTS = {
    "0": ("gpm_part_visit.sv", [
        ("assign window_load = token_valid[2] && !token_phase[2];",
         "assign window_load = 1'b1;"),
    ]),
    "12": ("gpm_part_edge.sv", [
        (".enable      (line_load),", ".enable      (1'b1),"),
    ]),
    "92": ("gpm_part_search.sv", [
        ("split_valid <= compare_valid;", "split_valid <= !compare_valid;"),
        ("if (compare_valid) begin", "if (!compare_valid) begin"),
    ]),
    "96": ("gpm_part_ram.sv", [
        ("((request_q && !bist_select) || bist_request)", "((1'b1 && !bist_select) || bist_request)"),
    ]),
    "99": ("gpm_part_search.sv", [
        ("      best_valid <= fire;\n      if (fire) begin\n        best_cost <= running_cost;\n",
         "      best_valid <= fire;\n      best_cost <= running_cost;\n      if (fire) begin\n"),
    ]),
    "window_late": ("gpm_part_visit.sv", [
        ("assign window_load = token_valid[2] && !token_phase[2];",
         "assign window_load = token_valid[2] && token_phase[2];"),
    ]),
    "split_early": ("gpm_part_search.sv", [
        ("split_valid <= compare_valid;", "split_valid <= sample;"),
    ]),
    "write_lost": ("gpm_part_ram.sv", [
        ("write_q <= write;", "write_q <= 1'b0;"),
    ]),
    "prefix_late": ("gpm_part_edge.sv", [
        (".enable      (line_load),", ".enable      (edge_load),"),
    ]),
    "timer_short": ("gpm_part_visit.sv", [
        ("timer <= 6'd37;", "timer <= 6'd3;"),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Write one mutant copy of a partition module.")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--keep-name", action="store_true", help="write the copy under the module's own name")
    args = parser.parse_args()

    file_name, edits = MUTANTS[args.mutant]
    text = (args.rtl / file_name).read_text()
    module = re.search(r"^module (\w+)", text, re.M).group(1)

    # apply every edit exactly once
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutants: '{old}' occurs {count} times in {file_name}, expected once")
        text = text.replace(old, new)

    # rename the module so that both copies can stand in one proof
    name = module if args.keep_name else f"{module}_mutant"
    text, renamed = re.subn(rf"^module {module}\b", f"module {name}", text, flags=re.M)
    if renamed != 1:
        sys.exit(f"mutants: module {module} not found in {file_name}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    print(f"mutants: {args.mutant} written as {name} in {args.out}")


if __name__ == "__main__":
    main()
