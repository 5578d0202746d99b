# Scan chains of the routed layout

import argparse
import subprocess
import sys
from pathlib import Path

import odb

sys.path.insert(0, "flow/scripts")
from scan_chains import ChainError, Tracer, last_flop, plain, read_description

TIMEOUT_SECONDS = 1800


class CheckError(Exception):
    pass


# Run the floorplan and chain checks of the flow
def floorplan_checks(level, db_file):
    command = ["openroad", "-python", "-exit", "flow/check_floorplan.py", level, str(db_file), "--chains"]
    print(f"chains: {' '.join(command)}", flush=True)
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise CheckError(f"check_floorplan ran over {TIMEOUT_SECONDS} s")
    lines = [line for line in result.stdout.splitlines() if line.startswith(("PASS ", "FAIL ", "check", "note"))]
    for line in lines:
        print(f"  {line}")
    verdict = [line for line in lines if line.startswith(("PASS check_floorplan", "FAIL check_floorplan"))]
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("PASS"):
        tail = (result.stderr.strip().splitlines() or ["no message"])[-1]
        failed = [line.split(":")[0][5:] for line in lines if line.startswith("FAIL ") and "check_floorplan" not in line]
        raise CheckError(f"check_floorplan failed ({', '.join(failed) or tail})")
    if not any(line.startswith("PASS scan chains") for line in lines):
        raise CheckError("check_floorplan printed no chain result")


# Compare the traced chains with the description
def compare(level, db_file, description_file):
    described = read_description(description_file)
    if not described:
        raise CheckError(f"no chain in {description_file}")
    part_chains = {}
    if level == "gpm_top":
        part_chains = read_description(Path(db_file).parent.parent / "gpm_part" / "scan_chains.txt")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(db_file))
    try:
        traced = {chain.index: chain for chain in Tracer(db.getChip().getBlock(), part_chains).all_chains()}
    except ChainError as error:
        raise CheckError(str(error))
    print(f"chains: {len(traced)} chains traced in {db_file}, {len(described)} described in {description_file}")

    differences = []
    if sorted(traced) != sorted(described):
        differences.append(f"chains {sorted(traced)} traced, {sorted(described)} described")
    for index in sorted(set(traced) & set(described)):
        chain = traced[index]
        facts = described[index].described
        found = {"domain": "+".join(chain.domains()), "length": chain.length, "lockups": chain.lockup_count(),
                 "last": last_flop(chain), "scan_out": chain.scan_out}
        expected = dict(facts, scan_out=described[index].scan_out)
        for key in ("domain", "length", "lockups", "last", "scan_out"):
            if found[key] != expected[key]:
                differences.append(f"chain {index} {key} {found[key]}, described {expected[key]}")

        # Repair may add inverter pairs, so only the polarity must hold.
        if chain.inversions % 2 != facts["inversions"] % 2:
            differences.append(f"chain {index} inverts {chain.inversions} times, described {facts['inversions']}")

        order = [plain(element.name) for element in chain.elements]
        listed = [element.name for element in described[index].elements]
        if order != listed:
            position = next((i for i, pair in enumerate(zip(order, listed)) if pair[0] != pair[1]),
                            min(len(order), len(listed)))
            differences.append(f"chain {index} order differs at position {position}")
        print(f"chains: chain {index} {found['domain']}, {found['length']} flops, {found['lockups']} lockups, "
              f"{chain.scan_in} to {chain.scan_out}")
    if differences:
        for line in differences[:10]:
            print(f"  {line}")
        raise CheckError(f"{len(differences)} differences from {description_file}, first: {differences[0]}")
    return len(traced)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["gpm_part", "gpm_top"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--odb", help="default BUILD/LEVEL/6_final.odb")
    parser.add_argument("--description", help="default BUILD/LEVEL/scan_chains.txt")
    args = parser.parse_args()
    out = Path(args.build) / args.level
    db_file = Path(args.odb or out / "6_final.odb")
    description = Path(args.description or out / "scan_chains.txt")
    name = f"chains {args.level}"

    try:
        inputs = [db_file, description]
        if args.level == "gpm_top":
            inputs.append(db_file.parent.parent / "gpm_part" / "scan_chains.txt")
        for path in inputs:
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        floorplan_checks(args.level, db_file)
        count = compare(args.level, db_file, description)
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)
    print(f"PASS {name}: {count} chains balanced, locked and as described")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL chains: {type(error).__name__}: {error}")
        sys.exit(1)
