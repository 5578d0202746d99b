# BIST and search workload power

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

TIMEOUT_SECONDS = 3600
MIN_ANNOTATED_PCT = 95.0
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/asap7"

# The March test is 1,920 cycles a RAM and 3,840 a regfile, so a shorter window missed it.
MIN_MARCH_CYCLES = 3840

MODES = {"workload": "func", "bist": "bist"}
NET = re.compile(r"^(\s*)\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TZ ([0-9]+)\) \(TX ([0-9]+)\) \(TB ([0-9]+)\) \(TC ([0-9]+)\)\)$")
DURATION = re.compile(r"^\(DURATION ([0-9]+)\)$")
POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


class CheckError(Exception):
    pass


def run(command, log, label, **options):
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=TIMEOUT_SECONDS, **options)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{label} ran over {TIMEOUT_SECONDS} s, log {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        last = (text.strip().splitlines() or ["empty log"])[-1]
        raise CheckError(f"{label} failed ({last}), log {log}")
    print(f"power_case: {label} done in {time.monotonic() - start:.0f} s", flush=True)
    return text


# Build the netlist simulation
def build_bench(work, netlists, threads):
    script = work / "cells.ys"
    lines = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            libraries = sorted((PLATFORM_DIR / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*"))
            if not libraries:
                raise CheckError(f"no {group} {vt} TT Liberty under {PLATFORM_DIR}")
            lines.append(f"read_liberty -ignore_miss_func {libraries[-1]}")
    lines.append(f"write_verilog -noattr {work}/cells.v")
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", script], work / "cells.log", "cell models")

    # Yosys names most cells with a leading underscore, which Verilator traces only on request.
    # The ICG model comes from the scan test, since Liberty gives it as a state table.
    # The testbench takes its constants from the RTL package.
    sources = [work / "cells.v", "tests/scan/clock_gate_cells.v", "tb/macros/fakeram7_64x256.sv",
               "tb/macros/fakeregfile_128x64.sv", *netlists, "rtl/gpm_pkg.sv", "tb/gpm_tb.sv", "checks/power_bench.sv"]
    run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore", "-j", str(threads), "--top-module", "power_bench",
         "-Mdir", work / "obj", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
         "-Wno-COMBDLY", "-Wno-PINMISSING", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT", *map(str, sources)],
        work / "build.log", "netlist bench build")


# Subtract the activity of one run from that of a longer run
def subtract_saif(longer, shorter, out):
    with open(longer) as first, open(shorter) as second, open(out, "w") as result:
        for number, (line, other) in enumerate(zip(first, second), 1):
            match = NET.match(line.rstrip("\n"))
            if match:
                base = NET.match(other.rstrip("\n"))
                if not base or base.group(2) != match.group(2):
                    raise CheckError(f"{shorter} line {number} does not match {longer}")
                counts = [int(a) - int(b) for a, b in zip(match.groups()[2:], base.groups()[2:])]
                if min(counts[1:]) < 0:
                    raise CheckError(f"{shorter} line {number} shows more activity than {longer}")
                names = ("T0", "T1", "TZ", "TX", "TB", "TC")
                result.write(f"{match.group(1)}({match.group(2)} "
                             + " ".join(f"({name} {count})" for name, count in zip(names, counts)) + ")\n")
                continue
            duration = DURATION.match(line.strip())
            if duration:
                base = DURATION.match(other.strip())
                result.write(f"(DURATION {int(duration.group(1)) - int(base.group(1))})\n")
                continue
            if line != other:
                raise CheckError(f"{shorter} line {number} does not match {longer}")
            result.write(line)


# Keep the bench's own tree for the timer
# Verilator adds the RTL package as a second top scope, which read_saif refuses,
# and writes instance names without the escapes that the timer keeps in them.
def clean_saif(saif, out, top):
    stack = []
    with open(saif) as source, open(out, "w") as result:
        for line in source:
            text = line.strip()
            keep = not stack or stack[0] == top
            if text.startswith("(INSTANCE "):
                name = text.split(None, 1)[1]
                stack.append(name)
                keep = stack[0] == top
                if keep and not name.startswith("\\"):
                    line = line.replace(name, re.sub(r"(?<!\\)([\[\]])", r"\\\1", name))
            elif text == "(NET":
                stack.append(None)
            elif text == ")" and stack:
                stack.pop()
            if keep:
                result.write(line)


# Find the access rate of every macro port from the activity file
def access_rates(saif, ports):
    stack = []
    duration = None
    rates = {}
    with open(saif) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")" and stack:
                stack.pop()
            elif text.startswith("(DURATION"):
                duration = int(DURATION.match(text).group(1))
            elif stack and stack[-1] is None:
                match = NET.match(line.rstrip("\n"))
                if match and match.group(2) in ports:
                    path = "/".join(name for name in stack if name)
                    rates[(path, match.group(2))] = int(match.group(4)) / duration
    if not duration:
        raise CheckError(f"no duration in {saif}")
    return rates


def read_power(text, scope):
    section = text.split(f"power: scope {scope}\n", 1)
    if len(section) != 2:
        raise CheckError(f"no power report for {scope}")
    body = section[1].split("power: scope ", 1)[0]
    sources = {match.group(1): int(match.group(2))
               for match in re.finditer(r"^([a-z_]+)\s+([0-9]+)$", body, re.M)}
    rows = {match.group(1): [float(value) * 1e3 for value in match.groups()[1:]]
            for match in map(POWER_ROW.match, body.splitlines()) if match}
    if "Total" not in rows or "Macro" not in rows:
        raise CheckError(f"power report for {scope} has no Total or Macro row")
    if "saif" not in sources:
        raise CheckError(f"no activity annotation count for {scope}")
    return rows, 100.0 * sources["saif"] / sum(sources.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-netlist", help="default BUILD/gpm_top/6_final.v")
    parser.add_argument("--part-netlist", help="default BUILD/gpm_part/6_final.v")
    parser.add_argument("--top-spef", help="default BUILD/gpm_top/6_final_typ.spef")
    parser.add_argument("--part-spef", help="default BUILD/gpm_part/6_final_typ.spef")
    parser.add_argument("--part-view", help="default BUILD/gpm_part/views/gpm_part_typ.lib")
    parser.add_argument("--ideal-clocks", action="store_true", help="for a layout without clock tree")
    parser.add_argument("--reuse", action="store_true", help="keep the bench and activity of an earlier run")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()
    build = Path(args.build)
    work = build / "gpm_top" / "power_case"
    name = "power_case"

    try:
        files = {"top netlist": Path(args.top_netlist or build / "gpm_top/6_final.v"),
                 "partition netlist": Path(args.part_netlist or build / "gpm_part/6_final.v"),
                 "top parasitics": Path(args.top_spef or build / "gpm_top/6_final_typ.spef"),
                 "partition parasitics": Path(args.part_spef or build / "gpm_part/6_final_typ.spef"),
                 "partition view": Path(args.part_view or build / "gpm_part/views/gpm_part_typ.lib")}
        missing = [f"{label} {path}" for label, path in files.items() if not path.is_file()]
        if missing:
            raise CheckError(f"missing input {', '.join(missing)}")

        # Take the runs, period, macro powers and the named copy from the project files
        design = json.loads(Path("design.json").read_text())
        period_ns = design["clocks"][0]["period_ns"]
        plusargs = {}
        for entry in design["bench"]["plusargs"]:
            for run_name in MODES:
                if entry.split()[0] == f"+test={run_name}":
                    plusargs[run_name] = entry.split()
        if sorted(plusargs) != sorted(MODES):
            raise CheckError(f"design.json lists runs {sorted(plusargs)}, not workload and bist")
        named = json.loads(Path("designs/gpm_part.json").read_text())["bench"]["instance"].split(".", 1)[1]
        configs = {level: tomllib.loads(Path(f"signoff/{level}.toml").read_text()) for level in ("gpm_part", "gpm_top")}
        macro_mw = {}
        for level in configs:
            macro_mw.update(tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())["power"]["macro_mw"])
        print(f"power_case: period {period_ns} ns, macros at every cycle "
              + ", ".join(f"{cell} {value} mW" for cell, value in macro_mw.items()))

        # Keep clocks ideal before the tree is built, since the slew of one long clock net swamps the power.
        if args.ideal_clocks:
            print("power_case: note: clocks are ideal, so the result is no sign-off figure")

        # Simulate both runs on the netlists
        work.mkdir(parents=True, exist_ok=True)
        if not (args.reuse and (work / "obj/Vpower_bench").is_file()):
            build_bench(work, [files["partition netlist"], files["top netlist"]], args.threads)

        # The whole BIST run only has to pass, so it writes no activity.
        simulations = {"workload": (plusargs["workload"], [], True), "bist": (plusargs["bist"], [], False),
                       "bist_start": (plusargs["bist"], ["+power_stop=march_start"], True),
                       "bist_end": (plusargs["bist"], ["+power_stop=march_end"], True)}
        marks = {}
        for label, (options, stop, dump) in simulations.items():
            saif = work / f"{label}.saif"
            log = work / f"{label}.log"
            done = log.is_file() and (saif.is_file() or not dump)
            if not (args.reuse and done):
                # Start from all ones, as sign-off's netlist simulation does. From all zeros the
                # netlist raises res_valid before the reset acts, which the bench judges.
                dump_file = [f"+power_saif={saif}"] if dump else []
                run([str(work / "obj/Vpower_bench"), *options, *stop, *dump_file,
                     f"+period_ns={period_ns}", "+verilator+rand+reset+1"], log, f"{label} simulation")
            text = log.read_text(errors="replace")
            if not stop and "\nBENCH PASS\n" not in text:
                raise CheckError(f"{label} run on the netlists did not pass, log {log}")
            if "BENCH FAIL" in text:
                raise CheckError(f"{label} run on the netlists failed, log {log}")
            for match in re.finditer(r"^POWER (march_start|march_end) ([0-9.]+) ns$", text, re.M):
                marks[match.group(1)] = float(match.group(2))
        if sorted(marks) != ["march_end", "march_start"]:
            raise CheckError(f"the BIST run showed March edges {sorted(marks)}, not start and end")
        cycles = (marks["march_end"] - marks["march_start"]) / period_ns
        print(f"power_case: March test from {marks['march_start']:.1f} to {marks['march_end']:.1f} ns, "
              f"{cycles:.0f} cycles")
        if cycles < MIN_MARCH_CYCLES:
            raise CheckError(f"March window of {cycles:.0f} cycles, at least {MIN_MARCH_CYCLES} expected")
        subtract_saif(work / "bist_end.saif", work / "bist_start.saif", work / "march.saif")
        print("power_case: March activity written", flush=True)

        # Report power of each level in each case
        cases = {"workload": ("workload", work / "workload.saif"), "march": ("bist", work / "march.saif")}
        copies = sorted(set(re.findall(r"^\s*gpm_part\s+\\?(\S+)\s*\(", files["top netlist"].read_text(), re.M)))
        if len(copies) != 4 or named not in copies:
            raise CheckError(f"partition copies {copies} in {files['top netlist']}, named copy {named}")
        scope = "power_bench/bench/dut"
        figures = {}
        for case, (run_name, saif) in cases.items():
            mode = MODES[run_name]
            rates = access_rates(saif, {"ce_in", "wen_in", "ren_in"})
            clean_saif(saif, work / f"{case}_timer.saif", scope.split("/")[0])
            saif = work / f"{case}_timer.saif"
            for level, netlist, spef, scopes in (
                    ("gpm_part", files["partition netlist"], files["partition parasitics"],
                     [f"{scope}/{copy}" for copy in copies]),
                    ("gpm_top", files["top netlist"], files["top parasitics"], [scope])):
                environment = dict(os.environ, POWER_LEVEL=level, POWER_NETLIST=str(netlist), POWER_SPEF=str(spef),
                                   POWER_MODE=mode, POWER_SAIF=str(saif), POWER_SCOPES=" ".join(scopes),
                                   POWER_PART_VIEW=str(files["partition view"]), PLATFORM_DIR=str(PLATFORM_DIR),
                                   POWER_IDEAL_CLOCKS="1" if args.ideal_clocks else "0")
                text = run(["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads),
                            "checks/power_case.tcl"], work / f"power_{case}_{level}.log", f"{case} {level} power",
                           env=environment)
                for instance in scopes:
                    rows, annotated = read_power(text, instance)
                    if annotated < MIN_ANNOTATED_PCT:
                        raise CheckError(f"{case} {instance}: {annotated:.1f} % of pins annotated, "
                                         f"at least {MIN_ANNOTATED_PCT:.0f} % needed")
                    accessed = macro_rates(rates, instance + "/", level)
                    expected = {"gpm_part": ("fakeram7_64x256", 8), "gpm_top": ("fakeregfile_128x64", 16)}[level]
                    if sorted({cell for cell, _ in accessed}) != [expected[0]] or len(accessed) != expected[1]:
                        raise CheckError(f"{case} {instance}: {len(accessed)} macros found in {saif}, "
                                         f"expected {expected[1]} {expected[0]}")
                    macros = sum(macro_mw[cell] * rate for cell, rate in accessed)
                    cells = rows["Total"][3] - rows["Macro"][3]
                    key = instance[len(scope):].lstrip("/") or "top"
                    figures[(case, key)] = (cells, macros, annotated)
                    print(f"power_case: {case} {key}: cells {cells:.3f} mW, macros {macros:.3f} mW, "
                          f"{annotated:.1f} % of pins annotated")
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)

    # Compare the workloads level by level
    lines = ["# Generated by checks/power_case.py: power in mW at the typical corner, cells from report_power",
             "# and macros at the limits' figure scaled by their access rate. The March case is the BIST run's",
             f"# March test alone, from {marks['march_start']:.1f} to {marks['march_end']:.1f} ns.",
             f"{'level':<9} {'case':<9} {'cells':>9} {'macros':>9} {'total':>9}"]
    heavier = {}
    totals = {}
    for level, keys in (("gpm_part", [named]), ("gpm_top", ["top"]), ("all", ["top", *copies])):
        for case in cases:
            cells = sum(figures[(case, key)][0] for key in keys)
            macros = sum(figures[(case, key)][1] for key in keys)
            totals[(level, case)] = cells + macros
            lines.append(f"{level:<9} {case:<9} {cells:>9.3f} {macros:>9.3f} {cells + macros:>9.3f}")
        heavier[level] = "march" if totals[(level, "march")] > totals[(level, "workload")] else "workload"
    lines += ["", "level     heavier"] + [f"{level:<9} {case}" for level, case in heavier.items()]
    result_file = build / "gpm_top" / "power_case.txt"
    result_file.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))
    print(f"power_case: wrote {result_file}")

    # Hold sign-off to the heavier case of each level
    # The March case is the bist run with the window of its March test.
    wrong = []
    for level in ("gpm_part", "gpm_top"):
        power = configs[level].get("power", {})
        window = [power.get("from_ns"), power.get("to_ns")]
        print(f"power_case: signoff/{level}.toml takes power from {power.get('workload')}, window {window}")
        if heavier[level] == "workload":
            if power.get("workload") != "test=workload" or window != [None, None]:
                wrong.append(f"{level} should take the whole test=workload run")
        elif (power.get("workload") != "test=bist" or None in window
              or abs(window[0] - marks["march_start"]) > period_ns or abs(window[1] - marks["march_end"]) > period_ns):
            wrong.append(f"{level} should take test=bist from {marks['march_start']:.1f} to {marks['march_end']:.1f} ns")
    if wrong:
        print(f"FAIL {name}: {'; '.join(wrong)}")
        sys.exit(1)
    print(f"PASS {name}: heavier is {heavier['gpm_part']} for gpm_part and {heavier['gpm_top']} for gpm_top, "
          f"{max(totals[('all', case)] for case in cases):.2f} mW in all")


# Find the access rate of each macro of one instance
# A regfile's read and write ports count for half of its access each.
def macro_rates(rates, prefix, level):
    found = {}
    for (path, port), rate in rates.items():
        if not path.startswith(prefix) or (level == "gpm_top" and "/" in path[len(prefix):]):
            continue
        cell = "fakeram7_64x256" if port == "ce_in" else "fakeregfile_128x64"
        found.setdefault((path, cell), []).append(rate)
    return [(cell, sum(values) / len(values)) for (path, cell), values in found.items()]


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL power_case: {type(error).__name__}: {error}")
        sys.exit(1)
