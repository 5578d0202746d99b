# Flat timing across the hierarchy

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, "flow/scripts")
from flow_settings import Settings
from spef_stitch import StitchError, stitch

TIMEOUT_SECONDS = 3600
RESULT = re.compile(r"^flat: result (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$", re.M)


class CheckError(Exception):
    pass


# Time one mode at one corner in its own session
def run_session(mode, corner, files, args, out):
    log = out / f"{mode}_{corner}.log"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner,
                       FLAT_TOP_NETLIST=str(files["top netlist"]), FLAT_PART_NETLIST=str(files["partition netlist"]),
                       FLAT_SPEF=str(out / f"flat_{corner}.spef"),
                       FLAT_REPORT=str(out / f"{mode}_{corner}.rpt"),
                       FLAT_IDEAL_CLOCKS="1" if args.ideal_clocks else "0",
                       FLAT_TOP_CONSTRAINTS=str(files.get(f"top {mode} {corner} constraints record", "")),
                       FLAT_SCAN_EN_FREE="1" if mode in args.scan_en_free_modes else "0",
                       PLATFORM_DIR=f"{os.environ['FLOW_HOME']}/platforms/asap7")
    command = ["sta", "-no_init", "-no_splash", "-exit", "-threads", str(args.threads), "checks/flat_timing.tcl"]
    start = time.monotonic()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{mode} {corner} ran over {TIMEOUT_SECONDS} s, log {log}")
    text = log.read_text(errors="replace")
    match = RESULT.search(text)
    if result.returncode != 0 or not match:
        last = (text.strip().splitlines() or ["empty log"])[-1]
        raise CheckError(f"{mode} {corner} ended without a result ({last}), log {log}")

    # Refuse a run that read its inputs only in part
    problems = []
    references = re.search(r"^flat: port reference pins ([0-9]+):", text, re.M)
    if not args.ideal_clocks and (not references or references.group(1) == "0"):
        problems.append("no port reference pin read from the final stage's constraints")
    copies = re.search(r"^flat: copies ([0-9]+)$", text, re.M)
    if not copies or int(copies.group(1)) != args.copies:
        problems.append(f"{copies.group(1) if copies else 'no'} partition copies, expected {args.copies}")
    warnings = re.search(r"^flat: sdc warnings ([0-9]+)$", text, re.M)
    if not warnings or warnings.group(1) != "0":
        problems.append(f"{warnings.group(1) if warnings else 'unknown'} warnings while reading the SDC")
    unannotated = re.search(r"^flat: unannotated drivers (\S+)$", text, re.M)
    if not unannotated or unannotated.group(1) != "0":
        problems.append(f"{unannotated.group(1) if unannotated else 'unknown'} drivers without parasitics")
    unjoined = re.search(r"^flat: unjoined drivers across partition pins (\S+)$", text, re.M)
    if not unjoined or unjoined.group(1) != "0":
        problems.append(f"{unjoined.group(1) if unjoined else 'unknown'} drivers across partition pins "
                        "without the wire of both levels")
    unconstrained = re.search(r"^flat: unconstrained endpoints (\S+)$", text, re.M)
    if not unconstrained or unconstrained.group(1) != "0":
        problems.append(f"{unconstrained.group(1) if unconstrained else 'unknown'} unconstrained endpoints")
    if problems:
        print(f"flat_timing: {mode} {corner} {'; '.join(problems)}, log {log}")

    for note in re.findall(r"^flat: (note: .*)$", text, re.M):
        print(f"flat_timing: {mode} {corner} {note}")
    setup_wns, setup_tns, hold_wns, hold_tns = (float(value) for value in match.groups()[2:])
    print(f"flat_timing: {mode} {corner} setup {setup_wns:.1f} ps (TNS {setup_tns:.1f}), "
          f"hold {hold_wns:.1f} ps (TNS {hold_tns:.1f}), {time.monotonic() - start:.0f} s", flush=True)
    return (setup_wns, setup_tns, hold_wns, hold_tns), [f"{mode} {corner} {problem}" for problem in problems]


# Write one flat SPEF of a corner
# Each level's SPEF stops at the partition pins, so the nets across them are
# joined here into one net with the wires of both levels.
def join_parasitics(corner, files, args, out):
    spef = out / f"flat_{corner}.spef"
    try:
        summary = stitch(str(files[f"top {corner} parasitics"]), str(files[f"partition {corner} parasitics"]),
                         str(spef), log=lambda line: print(f"flat_timing: {corner} parasitics {line}", flush=True))
    except StitchError as error:
        raise CheckError(f"{corner} parasitics not joined, {error}")
    if len(summary["copies"]) != args.copies:
        raise CheckError(f"{corner} parasitics name {len(summary['copies'])} partition copies, expected {args.copies}")
    if summary["unjoined"]:
        raise CheckError(f"{corner} parasitics leave {len(summary['unjoined'])} partition pins not joined, "
                         f"{', '.join(summary['unjoined'][:4])}")
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-netlist", help="default BUILD/gpm_top/6_final.v")
    parser.add_argument("--part-netlist", help="default BUILD/gpm_part/6_final.v")
    parser.add_argument("--top-spef", help="CORNER in the name stands for the corner; "
                        "default BUILD/gpm_top/6_final_CORNER.spef")
    parser.add_argument("--part-spef", help="default BUILD/gpm_part/6_final_CORNER.spef")
    parser.add_argument("--modes", nargs="+", help="default final_report_modes of the top's settings")
    parser.add_argument("--corners", nargs="+", help="default final_report_corners of the top's settings")
    parser.add_argument("--ideal-clocks", action="store_true", help="for a layout without clock tree")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--out", help="folder of the reports, logs and flat SPEF; default BUILD/gpm_top/flat_timing")
    args = parser.parse_args()
    build = Path(args.build)
    out = Path(args.out) if args.out else build / "gpm_top" / "flat_timing"
    name = "flat_timing gpm_top"

    try:
        # The report modes and corners stand in the top's final-stage settings
        settings = Settings("final_gpm_top")
        modes = args.modes or settings.words("final_report_modes")
        corners = args.corners or settings.words("final_report_corners")
        files = {"top netlist": Path(args.top_netlist or build / "gpm_top/6_final.v"),
                 "partition netlist": Path(args.part_netlist or build / "gpm_part/6_final.v")}
        for corner in corners:
            top = args.top_spef or str(build / "gpm_top/6_final_CORNER.spef")
            part = args.part_spef or str(build / "gpm_part/6_final_CORNER.spef")
            files[f"top {corner} parasitics"] = Path(top.replace("CORNER", corner))
            files[f"partition {corner} parasitics"] = Path(part.replace("CORNER", corner))
        for mode in modes:
            files[f"{mode} constraints"] = Path(f"constraints/gpm_top/{mode}.sdc")
            for corner in corners:
                if not args.ideal_clocks:
                    files[f"top {mode} {corner} constraints record"] = \
                        build / f"gpm_top/reports/final_constraints_{mode}_{corner}.sdc"
        args.scan_en_free_modes = settings.words("scan_en_free_modes")
        missing = [f"{label} {path}" for label, path in files.items() if not path.is_file()]
        if missing:
            raise CheckError(f"missing input {', '.join(missing)}")
        if args.ideal_clocks:
            print("flat_timing: note: clocks are ideal, so the result is no sign-off figure")

        # Time every mode at every corner
        out.mkdir(parents=True, exist_ok=True)
        results = {}
        problems = []
        joins = {}
        for corner in corners:
            joins[corner] = join_parasitics(corner, files, args, out)
            for mode in modes:
                print(f"flat_timing: {mode} at {corner}", flush=True)
                results[(mode, corner)], found = run_session(mode, corner, files, args, out)
                problems += found
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)

    # Write the table
    lines = [f"# Generated by checks/flat_timing.py from {files['top netlist']} and {files['partition netlist']}",
             "# Parasitics joined at partition pins: " + ", ".join(
                 f"{summary['nets']} nets ({summary['pins']} pins) at {corner}" for corner, summary in joins.items()),
             f"{'mode':<8} {'corner':<6} {'setup_ps':>10} {'setup_tns':>10} {'hold_ps':>10} {'hold_tns':>10}"]
    for (mode, corner), figures in results.items():
        lines.append(f"{mode:<8} {corner:<6} " + " ".join(f"{value:>10.1f}" for value in figures))
    table = out / "flat_timing.txt"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[2:]))

    negative = [f"{mode} {corner} {side} {figures[index]:.1f} ps" for (mode, corner), figures in results.items()
                for side, index in (("setup", 0), ("hold", 2)) if figures[index] < 0]
    worst_setup = min(figures[0] for figures in results.values())
    worst_hold = min(figures[2] for figures in results.values())
    if negative or problems:
        failures = problems + ([f"negative slack in {len(negative)} cases, {', '.join(negative[:4])}"] if negative else [])
        print(f"FAIL {name}: {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS {name}: {len(modes)} modes at {' and '.join(corners)}, worst setup {worst_setup:.1f} ps, "
          f"worst hold {worst_hold:.1f} ps")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL flat_timing gpm_top: {type(error).__name__}: {error}")
        sys.exit(1)
