#!/usr/bin/env python3
"""Flow stage runner keyed on content hashes."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROGRESS_SECONDS = 60


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stage_hash(command, environment, inputs):
    digest = hashlib.sha256()
    digest.update(json.dumps(command).encode())
    digest.update(json.dumps(sorted(environment.items())).encode())
    for path, content in sorted(inputs.items()):
        digest.update(f"{path}\0{content}\0".encode())
    return digest.hexdigest()


def last_line(path):
    lines = Path(path).read_text(errors="replace").strip().splitlines()
    return lines[-1][:100] if lines else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="stage name")
    parser.add_argument("--level", required=True, help="design level")
    parser.add_argument("--inputs", nargs="*", default=[], help="files the stage reads")
    parser.add_argument("--outputs", nargs="+", required=True, help="files the stage writes")
    parser.add_argument("--log", required=True, help="log file")
    parser.add_argument("--env", action="append", default=[], metavar="NAME=VALUE",
                        help="environment of the command")
    parser.add_argument("--fail-on", action="append", default=[], metavar="REGEX",
                        help="fail when a log line matches")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- command and arguments")
    args = parser.parse_args()

    label = f"stage {args.name} ({args.level})"
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit(f"{label}: no command")
    environment = dict(item.split("=", 1) for item in args.env)

    # Hash the inputs
    missing = [path for path in args.inputs if not Path(path).is_file()]
    if missing:
        print(f"{label}: missing input {' '.join(missing)}")
        sys.exit(1)
    inputs = {path: file_digest(path) for path in dict.fromkeys(args.inputs)}
    current = stage_hash(command, environment, inputs)

    # Skip the stage when nothing changed
    stamp = Path(args.outputs[0] + ".stage")
    if stamp.is_file() and all(Path(path).is_file() for path in args.outputs):
        recorded = json.loads(stamp.read_text())
        if recorded.get("hash") == current:
            print(f"{label}: up to date")
            return
        changed = [path for path, content in inputs.items()
                   if recorded.get("inputs", {}).get(path) != content]
        if recorded.get("command") != command or recorded.get("environment") != environment:
            changed.append("command")
        print(f"{label}: changed {' '.join(changed) if changed else 'input list'}")

    # Run the command
    stamp.unlink(missing_ok=True)
    for path in args.outputs + [args.log]:
        Path(path).parent.mkdir(parents=True, exist_ok=True)
    print(f"{label}: running, log in {args.log}", flush=True)
    start = time.monotonic()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                                   env={**os.environ, **environment})
        while True:
            try:
                status = process.wait(timeout=PROGRESS_SECONDS)
                break
            except subprocess.TimeoutExpired:
                elapsed = time.monotonic() - start
                print(f"{label}: {elapsed:.0f} s, {last_line(args.log)}", flush=True)
    elapsed = time.monotonic() - start

    # Check the result
    failures = []
    if status != 0:
        failures.append(f"exit status {status}")
    failures += [f"no output {path}" for path in args.outputs
                 if not Path(path).is_file() or Path(path).stat().st_size == 0]
    log_lines = Path(args.log).read_text(errors="replace").splitlines()
    patterns = [re.compile(pattern) for pattern in args.fail_on]
    matches = [line for line in log_lines if any(p.search(line) for p in patterns)]
    if matches:
        failures.append(f"{len(matches)} log lines match a failure pattern")
    if failures:
        for line in (matches[:20] if matches else log_lines[-30:]):
            print(f"  {line}")
        print(f"{label}: failed after {elapsed:.0f} s, {', '.join(failures)}")
        sys.exit(1)

    record = {"hash": current, "command": command, "environment": environment,
              "inputs": inputs, "seconds": round(elapsed, 1)}
    stamp.write_text(json.dumps(record, indent=1) + "\n")
    print(f"{label}: done in {elapsed:.0f} s")


if __name__ == "__main__":
    main()
