#!/usr/bin/env python3
"""RTL file list for one level."""

import argparse
import json
import sys
from pathlib import Path

PACKAGE = "rtl/gpm_pkg.sv"

# Synthesis reads these flow cells in place of the behavioural wrappers.
CELL_VERSIONS = {
    "rtl/gpm_clock_gate.sv": "flow/cells/gpm_clock_gate.v",
}


def design_files(level):
    for design in (Path("designs") / f"{level}.json", Path("design.json")):
        if design.is_file():
            description = json.loads(design.read_text())
            if description.get("top") == level:
                return description["files"]
    return sorted(str(path) for path in Path("rtl").glob("*.sv"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", help="top module of the level")
    parser.add_argument("--rtl", action="store_true",
                        help="list the RTL as written, without flow cells")
    args = parser.parse_args()

    # keep RTL only, package first
    files = [name for name in design_files(args.level) if name.startswith("rtl/")]
    files = [PACKAGE] + [name for name in dict.fromkeys(files) if name != PACKAGE]

    missing = [name for name in files if not Path(name).is_file()]
    if missing:
        sys.exit(f"filelist: missing {' '.join(missing)}")

    # swap in the flow cells
    if not args.rtl:
        files = [CELL_VERSIONS.get(name, name) for name in files]

    print(" ".join(files))


if __name__ == "__main__":
    main()
