# Netlist SLVT share and utilization

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, "flow/scripts")
from flow_settings import Settings

MAX_SLVT_SHARE = 0.35
KIT_CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL)$")
MACROS = {"fakeram7_64x256", "fakeregfile_128x64", "gpm_part"}

# Taps and fillers carry no logic, and fillers come in every flavor.
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "reg"}

# The floorplan sizes the partition so that synthesized cells take core_utilization
# of the area left by the macros. Scan, repair, the clock tree and hold buffers then
# add 8 to 24% of cell area on ASAP7 by routing, which lifts 0.52 to at most 0.645.
# A partition that grew more than 0.125 over its target, or came out more than 0.01
# under it, no longer matches its floorplan and must be sized again.
TOLERANCE_OVER = 0.125
TOLERANCE_UNDER = 0.01


class CheckError(Exception):
    pass


# Count cells by flavor in the level's module
def count_cells(netlist, level):
    counts = {"L": 0, "R": 0, "SL": 0}
    macros = {}
    module = None
    found = False
    for number, line in enumerate(netlist.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].rstrip("(;")
            found = found or module == level
            continue
        if words[0] == "endmodule":
            module = None
            continue
        if module != level or words[0] in KEYWORDS:
            continue
        match = STATEMENT.match(line)
        if not match:
            continue
        cell = match.group(1)
        kit = KIT_CELL.match(cell)
        if kit:
            if not PHYSICAL_CELL.match(cell):
                counts[kit.group(1)] += 1
        elif cell in MACROS:
            macros[cell] = macros.get(cell, 0) + 1
        else:
            raise CheckError(f"{netlist} line {number}: unknown cell {cell}")
    if not found:
        raise CheckError(f"{netlist} has no module {level}")
    if sum(counts.values()) == 0:
        raise CheckError(f"{netlist} has no standard cell in {level}")
    return counts, macros


# Add up the area of a set of rectangles
def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# Measure the utilization of the database
def utilization(odb_file, halo_um):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_file))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = int(round(halo_um * dbu))

    cell_area = 0
    cells = 0
    unplaced = 0
    keepouts = []
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not inst.isPlaced():
            unplaced += 1
        if master.isBlock():
            box = inst.getBBox()
            macro_area += box.getDX() * box.getDY()
            keepouts.append((max(box.xMin() - halo, core.xMin()), max(box.yMin() - halo, core.yMin()),
                             min(box.xMax() + halo, core.xMax()), min(box.yMax() + halo, core.yMax())))
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP") and not PHYSICAL_CELL.match(master.getName()):
            cell_area += master.getWidth() * master.getHeight()
            cells += 1
    if unplaced:
        raise CheckError(f"{odb_file}: {unplaced} instances are not placed")
    if cell_area == 0:
        raise CheckError(f"{odb_file}: no standard cell")

    core_area = core.dx() * core.dy()
    square = dbu * dbu
    return {"count": cells, "cells": cell_area / square, "core": core_area / square, "macros": macro_area / square,
            "keepout": union_area(keepouts) / square}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["gpm_part", "gpm_top"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--netlist", help="default BUILD/LEVEL/6_final.v")
    parser.add_argument("--odb", help="default BUILD/LEVEL/6_final.odb")
    args = parser.parse_args()
    out = Path(args.build) / args.level
    netlist = Path(args.netlist or out / "6_final.v")
    odb_file = Path(args.odb or out / "6_final.odb")
    name = f"netlist_share {args.level}"

    try:
        for path in (netlist, odb_file):
            if not path.is_file():
                raise CheckError(f"missing input {path}")
        failures = []

        # Count the flavors
        print(f"netlist_share: reading {netlist}", flush=True)
        counts, macros = count_cells(netlist, args.level)
        total = sum(counts.values())
        share = counts["SL"] / total
        print(f"netlist_share: {total} standard cells, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}; "
              f"macros {', '.join(f'{count} {cell}' for cell, count in sorted(macros.items())) or 'none'}")
        print(f"netlist_share: SLVT share {100 * share:.1f} %, limit {100 * MAX_SLVT_SHARE:.0f} %")
        if share > MAX_SLVT_SHARE:
            failures.append(f"SLVT share {100 * share:.1f} %")

        # Measure the utilization
        settings = Settings(args.level)
        halo = settings.number("macro_halo")
        print(f"netlist_share: reading {odb_file}", flush=True)
        area = utilization(odb_file, halo)

        # Match the netlist to the database, so that no instance line went unread
        if area["count"] != total:
            raise CheckError(f"{netlist} has {total} standard cells, {odb_file} has {area['count']}")
        free = area["core"] - area["keepout"]
        used = area["cells"] / free
        print(f"netlist_share: core {area['core']:.1f} um2, macros {area['macros']:.1f} um2, "
              f"macros with {halo} um halos {area['keepout']:.1f} um2, standard cells {area['cells']:.1f} um2")
        print(f"netlist_share: utilization {100 * used:.1f} % of the core less macros and halos")

        # Hold the partition to its floorplan
        if args.level == "gpm_part":
            target = settings.number("core_utilization")
            beside_macros = area["cells"] / (area["core"] - area["macros"])
            print(f"netlist_share: {100 * beside_macros:.1f} % of the area left by the macros, "
                  f"floorplan target {100 * target:.0f} %, allowed {100 * (target - TOLERANCE_UNDER):.1f} "
                  f"to {100 * (target + TOLERANCE_OVER):.1f} %")
            if not target - TOLERANCE_UNDER <= beside_macros <= target + TOLERANCE_OVER:
                failures.append(f"utilization {100 * beside_macros:.1f} % against a target of {100 * target:.0f} %")
    except CheckError as error:
        print(f"FAIL {name}: {error}")
        sys.exit(1)

    if failures:
        print(f"FAIL {name}: {'; '.join(failures)}")
        sys.exit(1)
    print(f"PASS {name}: SLVT {100 * share:.1f} %, utilization {100 * used:.1f} %")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL netlist_share: {type(error).__name__}: {error}")
        sys.exit(1)
