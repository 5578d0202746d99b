# Hand-off GDS read-back

import os
import re
import sys
from collections import Counter
from pathlib import Path

import pya

sys.path.insert(0, str(Path("flow/scripts").resolve()))
from flow_settings import Settings  # noqa: E402

level = os.environ["LEVEL"]
gds_file = Path(os.environ["HANDOFF_GDS"])
settings = Settings(level)
allow_empty = [re.compile(pattern) for pattern in Settings(f"final_{level}").words("gds_allow_empty")]
problems = 0


def fail(message):
    global problems
    problems += 1
    print(f"handoff: error gds: {message}", flush=True)


# Name the instances of a master in a cell
# The DEF reader keeps each instance name as property 1.
def instance_names(layout, parent, master):
    names = []
    for instance in parent.each_inst():
        if instance.cell.name == master:
            properties = dict(layout.properties(instance.prop_id)) if instance.prop_id else {}
            names.append(str(properties.get(1, "?")))
    return sorted(names)


def shape_counts(layout, cell):
    counts = Counter()
    for index in layout.layer_indexes():
        size = cell.shapes(index).size()
        if size:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = size
    return counts


# Read the GDS
layout = pya.Layout()
try:
    layout.read(str(gds_file))
except RuntimeError as error:
    print(f"handoff: error gds: {gds_file} does not read: {error}")
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
print(f"handoff: gds {gds_file.name} read, {layout.cells()} cells, top cells {' '.join(tops)}", flush=True)
if tops != [level]:
    fail(f"top cells are {tops}, not {level} alone")
    sys.exit(1)
top = layout.cell(level)
print(f"handoff: gds {level} has {top.child_instances()} instances and "
      f"{sum(shape_counts(layout, top).values())} shapes of its own")

# Check that every cell below the top has layout
tree = [layout.cell(index) for index in top.called_cells()]
for cell in tree:
    if cell.is_empty() or cell.is_ghost_cell():
        if any(pattern.fullmatch(cell.name) for pattern in allow_empty):
            print(f"handoff: gds {cell.name} is an empty structure, as the kit has no layout for it")
        else:
            fail(f"{cell.name} has no layout")

# Count the macros
if level == "gpm_part":
    expected = len(settings.integers("line_macros") + settings.integers("prefix_macros"))
    masters = {settings.text("macro_master"): expected}
else:
    masters = {settings.text("regfile_master"): None}
for master, count in masters.items():
    names = instance_names(layout, top, master)
    print(f"handoff: gds {len(names)} instances of {master}")
    if not names or (count is not None and len(names) != count):
        fail(f"{len(names)} instances of {master}, {count} expected")

# Check the partition copies and their layout
if level == "gpm_top":
    partition = settings.text("partition_master")
    indices = settings.integers("upper_partitions") + settings.integers("lower_partitions")
    expected = sorted(f"u_part{index}" for index in indices)
    names = instance_names(layout, top, partition)
    print(f"handoff: gds instances of {partition}: {' '.join(names)}")
    if names != expected:
        fail(f"instances of {partition} are {names}, {expected} expected")
    part_cell = layout.cell(partition)
    if part_cell is None or part_cell.is_empty() or part_cell.child_instances() == 0:
        fail(f"the partition GDS is not merged, {partition} is empty")
        sys.exit(1)

    # Compare the merged partition tree with the partition's own GDS, cell by cell
    part_layout = pya.Layout()
    part_layout.read(os.environ["PART_GDS"])
    own = part_layout.cell(partition)
    if own is None:
        fail(f"no cell {partition} in {os.environ['PART_GDS']}")
        sys.exit(1)
    own_tree = [own] + [part_layout.cell(index) for index in own.called_cells()]
    differ = []
    for cell in own_tree:
        merged = layout.cell(cell.name)
        if merged is None:
            differ.append(f"{cell.name} missing")
        elif (shape_counts(layout, merged) != shape_counts(part_layout, cell)
              or merged.child_instances() != cell.child_instances()
              or merged.bbox().to_s() != cell.bbox().to_s()):
            differ.append(cell.name)
    print(f"handoff: gds {partition} has {part_cell.child_instances()} instances and "
          f"{sum(shape_counts(layout, part_cell).values())} shapes of its own, bbox {part_cell.bbox()}")
    print(f"handoff: gds {len(own_tree)} cells of the partition tree compared with "
          f"{Path(os.environ['PART_GDS']).name}, {len(differ)} differ {' '.join(differ[:10])}")
    if differ:
        fail(f"{len(differ)} cells of the partition tree differ from the partition's GDS")

print(f"handoff: gds errors {problems}")
print("handoff: gds done")
sys.exit(1 if problems else 0)
