#!/usr/bin/env python3
# Hand-off views of one level

import argparse
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from flow_settings import Settings  # noqa: E402
from stage import file_digest  # noqa: E402

CORNERS = ("slow", "fast", "typ")
SESSION_SECONDS = 1800
MANIFEST_FIELDS = ("file", "level", "view", "corner", "mode", "stage", "stage_sources", "source",
                   "bytes", "sha256", "commit", "checkout", "read_back")


class HandoffError(Exception):
    pass


# List the views of a level with the stage that writes each
def view_list(level, build, modes):
    views = [dict(view="gds", stage="gds", source=build / "6_final.gds", file=f"{level}.gds"),
             dict(view="lef", stage="final", source=build / "views" / f"{level}.lef", file=f"{level}.lef")]
    for corner in CORNERS:
        views.append(dict(view="liberty", corner=corner, stage="final",
                          source=build / "views" / f"{level}_{corner}.lib", file=f"{level}_{corner}.lib"))
    views.append(dict(view="netlist", stage="final", source=build / "6_final.v", file=f"{level}.v"))
    for corner in CORNERS:
        views.append(dict(view="spef", corner=corner, stage="final",
                          source=build / f"6_final_{corner}.spef", file=f"{level}_{corner}.spef"))
    for mode in modes:
        views.append(dict(view="sdc", mode=mode, stage="final",
                          source=build / "views" / f"{level}_{mode}.sdc", file=f"{level}_{mode}.sdc"))
    views.append(dict(view="chains", stage="chains", source=build / "scan_chains.txt",
                      file=f"{level}_scan_chains.txt"))
    return views


# Compare a stage's recorded sources with the checkout
# The stamp names build files under the build folder it was run with, and every
# other input is a file of the checkout.
def stage_sources(build, stage):
    stamp_names = {"gds": "6_final.gds.stage", "final": "6_final.odb.stage"}
    if stage not in stamp_names:
        return "not stamped"
    stamp = build / stamp_names[stage]
    if not stamp.is_file():
        raise HandoffError(f"no stamp {stamp}, so the {stage} stage did not finish")
    record = json.loads(stamp.read_text())
    build_root = Path(record["environment"]["BUILD"]).parent
    differ = []
    for name, content in record["inputs"].items():
        path = Path(name)
        if path.is_absolute() or build_root in path.parents:
            continue
        if not path.is_file() or file_digest(path) != content:
            differ.append(name)
    return f"differ from checkout: {' '.join(differ)}" if differ else "match checkout"


def checkout_state():
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"no commit from git: {error}")
    return commit, f"uncommitted changes in {len(status)} paths" if status else "clean"


# Copy the views, removing those of an earlier hand-off first
def copy_views(level, views, folder):
    folder.mkdir(parents=True, exist_ok=True)
    manifest = folder / f"{level}_manifest.csv"
    if manifest.is_file():
        with open(manifest, newline="") as handle:
            for row in csv.DictReader(handle):
                (folder / Path(row["file"]).name).unlink(missing_ok=True)
        manifest.unlink()
    for view in views:
        target = folder / view["file"]
        shutil.copyfile(view["source"], target)
        view["bytes"] = target.stat().st_size
        view["sha256"] = file_digest(target)
        if view["sha256"] != file_digest(view["source"]):
            raise HandoffError(f"{target} differs from {view['source']} after the copy")
        print(f"handoff {level}: copied {view['file']} ({view['bytes'] / 1e6:.1f} MB) from {view['source']}",
              flush=True)


def run_session(name, command, environment, log):
    start = time.monotonic()
    try:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace",
                                timeout=SESSION_SECONDS)
    except FileNotFoundError:
        return name, None, f"{command[0]} not found", 0
    except subprocess.TimeoutExpired:
        return name, None, f"timed out after {SESSION_SECONDS} s", SESSION_SECONDS
    except OSError as error:
        return name, None, f"{command[0]} did not run: {error}", 0
    try:
        log.write_text(result.stdout)
    except OSError as error:
        return name, None, f"no log {log}: {error}", 0
    return name, result.stdout, result.returncode, time.monotonic() - start


def value(text, pattern):
    match = re.search(pattern, text, re.M)
    return match.groups() if match else None


# Judge one timing session
# Each problem names the view it comes from, or None when the whole session is in doubt.
ERROR_VIEWS = {"netlist": "netlist", "constraints": "sdc", "parasitics": "spef", "own Liberty": "liberty"}


def judge_timing(text, status, level, expected_copies):
    problems = []
    for label, line in re.findall(r"^handoff: error ([^:]+): (.*)$", text, re.M):
        problems.append((ERROR_VIEWS.get(label), f"{label}: {line}"))
    messages = [line for line in text.splitlines() if re.match(r"(Warning|Error)\b", line)]
    if messages:
        problems.append((None, f"{len(messages)} tool messages, the first {messages[0]}"))
    if "handoff: session done" not in text:
        if not problems:
            problems.append((None, f"the session ended early with status {status}"))
        return problems, {}
    if status != 0:
        problems.append((None, f"exit status {status}"))
    counts = {}
    for key, pattern in (("nets", r"^handoff: linked \S+ with [0-9]+ cells, ([0-9]+) nets"),
                         ("sdc_warnings", r"^handoff: sdc warnings ([0-9]+)$"),
                         ("clocks", r"^handoff: clocks ([0-9]+)$"),
                         ("no_net", r"^handoff: drivers without a net ([0-9]+)$"),
                         ("unloaded", r"^handoff: nets without load ([0-9]+)"),
                         ("partial", r"^handoff: partially annotated drivers ([0-9]+)$"),
                         ("unannotated", r"^handoff: unannotated drivers ([0-9]+)"),
                         ("missing_pins", r"^handoff: liberty pins [0-9]+, missing ([0-9]+)"),
                         ("extra_pins", r"^handoff: liberty pins [0-9]+, missing .*, extra ([0-9]+)")):
        found = value(text, pattern)
        if found is None:
            problems.append((None, f"no line for {key}"))
        else:
            counts[key] = int(found[0])
    for key, view, detail in (("sdc_warnings", "sdc", None), ("partial", "spef", None),
                              ("unannotated", "spef", r"^handoff: unannotated drivers [0-9]+ (.*)$"),
                              ("missing_pins", "liberty", r"^handoff: liberty pins .*, missing [0-9]+ (.*), extra"),
                              ("extra_pins", "liberty", r"^handoff: liberty pins .*, extra [0-9]+ (.*)$")):
        if counts.get(key, 0):
            names = value(text, detail) if detail else None
            label = {"unannotated": "unannotated drivers", "partial": "partially annotated drivers"}.get(
                key, key.replace("_", " "))
            problems.append((view, f"{label} {counts[key]} {names[0] if names else ''}".strip()))
    if counts.get("clocks") == 0:
        problems.append(("sdc", "no clock defined"))
    if level == "gpm_top":
        copies = value(text, r"^handoff: copies of \S+ (.*)$")
        if copies is None or copies[0].split() != expected_copies:
            problems.append(("netlist", f"partition copies {copies[0] if copies else 'not listed'}, "
                                        f"{' '.join(expected_copies)} expected"))
    return problems, counts


# Read the ports of the netlist's module
def netlist_ports(path, level):
    text = path.read_text(errors="replace")
    module = re.search(rf"^module {re.escape(level)}\b(.*?)^endmodule", text, re.M | re.S)
    if module is None:
        raise HandoffError(f"no module {level} in {path}")
    ports = set()
    for bus, high, low, name in re.findall(r"^\s*(?:input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                           module.group(1), re.M):
        if bus:
            step = 1 if int(high) >= int(low) else -1
            ports.update(f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step))
        else:
            ports.add(name)
    instances = set(name.lstrip("\\") for name in
                    re.findall(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                               module.group(1), re.M))
    return ports, instances - {"input", "output", "inout", "wire"}


# Check the chain description against the netlist
def judge_chains(path, ports, instances):
    problems = []
    summary = {}
    listed = {}
    current = None
    for line in path.read_text(errors="replace").splitlines():
        words = line.split()
        if not words or line.startswith("#") or words[0] == "chain" and len(words) > 2:
            continue
        if words[0] == "chain" and len(words) == 2:
            current = listed.setdefault(int(words[1]), [])
        elif current is None and len(words) == 8 and words[0].isdigit():
            summary[int(words[0])] = words
        elif current is not None and len(words) == 3 and words[0].isdigit():
            current.append((words[1], words[2]))
        else:
            problems.append(f"unparsed line: {line.strip()[:80]}")
    if not summary:
        problems.append("no chains")
    if set(summary) != set(listed):
        problems.append(f"chains {sorted(set(summary) ^ set(listed))} are not both summarized and listed")
    for index, words in summary.items():
        for port in words[3:5]:
            if port not in ports:
                problems.append(f"chain {index}: no port {port}")
        if not listed.get(index):
            problems.append(f"chain {index} lists no element")
    unknown = [name for elements in listed.values() for kind, name in elements
               if (name.split("/")[0] if kind == "partition" else name) not in instances]
    if unknown:
        problems.append(f"{len(unknown)} elements name no instance of the netlist, {' '.join(unknown[:5])}")
    elements = sum(len(elements) for elements in listed.values())
    return problems, f"{len(summary)} chains, {elements} elements"


# Check the LEF pins against the netlist
def judge_lef(text, level, ports):
    problems = re.findall(r"^handoff: error lef: (.*)$", text, re.M)
    if "handoff: lef done" not in text:
        return problems + ["the session ended early"], ""
    macro = value(text, r"^handoff: lef macro \S+ class (\S+) size (\S+) (\S+)$")
    signals = set(re.findall(r"^handoff: lef pin (\S+) SIGNAL [1-9]", text, re.M))
    supplies = set(re.findall(r"^handoff: lef pin (\S+) (?:POWER|GROUND) [1-9]", text, re.M))
    if macro is None or macro[0] != "BLOCK" or float(macro[1]) <= 0 or float(macro[2]) <= 0:
        problems.append(f"macro {level} is {macro}, a BLOCK with a size expected")
    if signals != ports:
        problems.append(f"{len(ports - signals)} ports without a LEF pin {' '.join(sorted(ports - signals)[:5])}, "
                        f"{len(signals - ports)} LEF pins without a port {' '.join(sorted(signals - ports)[:5])}")
    if supplies != {"VDD", "VSS"}:
        problems.append(f"supply pins {sorted(supplies)}, VDD and VSS expected")
    size = f"{macro[1]} x {macro[2]} um" if macro else "no size"
    return problems, f"{level} {size}, {len(signals)} signal pins, supplies {' '.join(sorted(supplies))}"


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views of a level, write their "
                                     "manifest and read every view back.")
    parser.add_argument("level", choices=("gpm_part", "gpm_top"))
    parser.add_argument("--build", required=True, type=Path, help="build folder of the level")
    parser.add_argument("--out", required=True, type=Path, help="hand-off folder")
    parser.add_argument("--logs", required=True, type=Path, help="folder for the read-back logs")
    parser.add_argument("--platform", required=True, help="platform folder of the kit")
    parser.add_argument("--modes", required=True, nargs="+", help="modes of the level")
    parser.add_argument("--part-views", type=Path, help="partition views, for the top")
    parser.add_argument("--part-gds", type=Path, help="partition GDS, for the top")
    parser.add_argument("--jobs", type=int, default=2, help="read-back sessions at a time")
    args = parser.parse_args()
    level = args.level
    start = time.monotonic()

    def fail(message):
        print(f"FAIL handoff {level}: {message}", flush=True)
        sys.exit(1)

    # Find every view before anything is copied
    views = view_list(level, args.build, args.modes)
    needed = [view["source"] for view in views]
    if level == "gpm_top":
        if args.part_views is None or args.part_gds is None:
            fail("the top needs --part-views and --part-gds")
        needed += [args.part_views / f"gpm_part_{corner}.lib" for corner in CORNERS] + [args.part_gds]
    missing = [str(path) for path in needed if not path.is_file() or path.stat().st_size == 0]
    if missing:
        fail(f"missing or empty view {' '.join(missing)}")

    # Take the commit and each stage's sources
    try:
        commit, checkout = checkout_state()
        for view in views:
            view["stage_sources"] = stage_sources(args.build, view["stage"])
        copy_views(level, views, args.out)
    except (HandoffError, OSError, KeyError, ValueError) as error:
        fail(str(error))
    print(f"handoff {level}: commit {commit}, checkout {checkout}", flush=True)
    for stage in sorted(set(view["stage"] for view in views)):
        sources = next(view["stage_sources"] for view in views if view["stage"] == stage)
        print(f"handoff {level}: stage {stage}, sources {sources}")

    # Read back the GDS, the LEF and every corner and mode in OpenSTA
    args.logs.mkdir(parents=True, exist_ok=True)
    base = {"LEVEL": level, "HANDOFF": str(args.out.resolve()), "PLATFORM_DIR": args.platform}
    sessions = [("gds", ["klayout", "-b", "-r", "flow/scripts/handoff_gds.py"],
                 {"HANDOFF_GDS": str((args.out / f"{level}.gds").resolve()),
                  "PART_GDS": str(args.part_gds.resolve()) if args.part_gds else ""}),
                ("lef", ["openroad", "-exit", "-no_init", "-threads", "1", "flow/scripts/handoff_lef.tcl"], {})]
    for corner in CORNERS:
        for mode in args.modes:
            sessions.append((f"sta {corner} {mode}",
                             ["sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                              "flow/scripts/handoff_sta.tcl"],
                             {"CORNER": corner, "MODE": mode,
                              "PART_VIEWS": str(args.part_views.resolve()) if args.part_views else ""}))
    print(f"handoff {level}: reading back in {len(sessions)} sessions, {args.jobs} at a time, "
          f"logs in {args.logs}", flush=True)
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(run_session, name, command, {**base, **environment},
                               args.logs / f"{level}_{name.replace(' ', '_')}.log")
                   for name, command, environment in sessions]
        results = {}
        for future in futures:
            name, text, status, seconds = future.result()
            results[name] = (text, status)
            print(f"handoff {level}: {name} session ended in {seconds:.0f} s", flush=True)

    # Judge each session
    by_file = {view["file"]: [] for view in views}
    files_of = {"gds": [f"{level}.gds"], "lef": [f"{level}.lef"]}
    try:
        top_settings = Settings("gpm_top")
        indices = top_settings.integers("upper_partitions") + top_settings.integers("lower_partitions")
        ports, instances = netlist_ports(args.out / f"{level}.v", level)
    except (SystemExit, HandoffError, OSError) as error:
        fail(str(error))
    expected_copies = sorted(f"u_part{index}" for index in indices)
    for name, (text, status) in results.items():
        if text is None:
            problems, summary = [status], ""
        elif name == "gds":
            problems = re.findall(r"^handoff: error gds: (.*)$", text, re.M)
            if "handoff: gds done" not in text or status != 0:
                problems.append(f"the session ended early or with status {status}")
            summary = "; ".join(re.findall(r"^handoff: gds ((?:\S+ read|instances of|\S+ cells of the).*)$",
                                           text, re.M))
        elif name == "lef":
            problems, summary = judge_lef(text, level, ports)
        else:
            _, corner, mode = name.split()
            problems, counts = judge_timing(text, status, level, expected_copies)
            session_files = {"netlist": f"{level}.v", "liberty": f"{level}_{corner}.lib",
                             "spef": f"{level}_{corner}.spef", "sdc": f"{level}_{mode}.sdc"}
            for view, line in problems:
                for file in [session_files[view]] if view else session_files.values():
                    by_file[file].append(f"{name}: {line}")
            problems = [line for view, line in problems]
            summary = ", ".join(f"{label} {counts.get(key, '?')}" for key, label in (
                ("nets", "nets"), ("clocks", "clocks"), ("unannotated", "unannotated drivers"),
                ("partial", "partially annotated"), ("unloaded", "nets without load"),
                ("no_net", "drivers without a net")))
        for line in problems:
            print(f"FAIL handoff {level}: {name}: {line}", flush=True)
        if not problems:
            print(f"handoff {level}: {name} read back, {summary}", flush=True)
        for file in files_of.get(name, []):
            by_file[file] += [f"{name}: {line}" for line in problems]

    # Check the chain description
    problems, summary = judge_chains(args.out / f"{level}_scan_chains.txt", ports, instances)
    for line in problems:
        print(f"FAIL handoff {level}: chains: {line}", flush=True)
    if not problems:
        print(f"handoff {level}: chains read back, {summary}")
    by_file[f"{level}_scan_chains.txt"] += problems

    # Write the manifest
    manifest = args.out / f"{level}_manifest.csv"
    with open(manifest, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=MANIFEST_FIELDS)
        writer.writeheader()
        for view in views:
            problems = by_file[view["file"]]
            result = "pass"
            if problems:
                result = f"FAIL {problems[0]}" + (f" and {len(problems) - 1} more" if len(problems) > 1 else "")
            writer.writerow({**{field: view.get(field, "") for field in MANIFEST_FIELDS},
                             "level": level, "source": str(view["source"]), "commit": commit,
                             "checkout": checkout, "read_back": result})
    print(f"handoff {level}: wrote {manifest}")

    failed = [view["file"] for view in views if by_file[view["file"]]]
    elapsed = time.monotonic() - start
    if failed:
        fail(f"{len(failed)} of {len(views)} views did not read back ({' '.join(failed)}) "
             f"in {elapsed:.0f} s")
    print(f"PASS handoff {level}: {len(views)} views in {args.out}, each read back, in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
