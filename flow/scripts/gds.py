# Stream the final DEF to GDS

import os
import re
import sys
from pathlib import Path

import pya

sys.path.insert(0, str(Path("flow/scripts").resolve()))
from flow_settings import Settings  # noqa: E402

level = os.environ["LEVEL"]
build_dir = Path(os.environ["BUILD"]).resolve()
platform_dir = Path(os.environ["PLATFORM_DIR"])
settings = Settings(f"final_{level}")
part_views = build_dir.parent / "gpm_part" / "views"
part_gds = build_dir.parent / "gpm_part" / "6_final.gds"
in_def = build_dir / "6_final.def"
out_gds = build_dir / "6_final.gds"

# List the LEFs as the stage scripts read them
lef_dir = platform_dir / "lef"
lef_files = [lef_dir / "asap7_tech_1x_201209.lef"]
lef_files += [lef_dir / f"asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL")]
if level == "gpm_part":
    lef_files.append(lef_dir / "fakeram7_64x256.lef")
else:
    lef_files.append(lef_dir / "fakeregfile_128x64.lef")
    lef_files.append(part_views / "gpm_part.lef")
cell_gds = [platform_dir / "gds" / f"asap7sc7p5t_28_{tag}_220121a.gds" for tag in ("L", "R", "SL")]

# Read the DEF with the platform layer map
# The LEF paths are given whole, because the technology file counts its own
# from the folder of the DEF, and a DEF read from elsewhere loses its vias.
technology = pya.Technology()
technology.load(str(platform_dir / "KLayout" / "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [str(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"gds: reading {in_def}", flush=True)
layout.read(str(in_def), options)
top = layout.cell(level)
if top is None:
    sys.exit(f"FAIL {level} gds: no cell {level} in {in_def}")

# Empty every cell but the vias, so that only real layout fills them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# Merge the cell layouts
# A ghost cell takes the new layout whatever the conflict mode, while a cell
# that already has layout (a standard cell or via inside the partition) is kept.
merge_options = pya.LoadLayoutOptions()
merge_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for path in cell_gds:
    print(f"gds: merging {path}", flush=True)
    layout.read(str(path), merge_options)
if level == "gpm_top":
    print(f"gds: merging {part_gds}", flush=True)
    layout.read(str(part_gds), merge_options)

# Write the allowed empty cells as empty structures
allow_empty = [re.compile(pattern) for pattern in settings.words("gds_allow_empty")]
errors = 0
for cell in layout.each_cell():
    if cell.is_ghost_cell() and any(pattern.fullmatch(cell.name) for pattern in allow_empty):
        cell.ghost_cell = False

# Keep the design tree alone
final = pya.Layout()
final.dbu = layout.dbu
final_top = final.create_cell(level)
final_top.copy_tree(top)

# Check for empty and orphan cells
for cell in final.each_cell():
    if cell.cell_index() == final_top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if any(pattern.fullmatch(cell.name) for pattern in allow_empty):
            print(f"gds: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"FAIL {level} gds: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"FAIL {level} gds: orphan cell {cell.name}")
        errors += 1

# Check that the vias came through
via_layers = {"V1": 21, "V2": 25, "V3": 35, "V4": 45, "V5": 55}
for name, number in via_layers.items():
    index = final.find_layer(number, 0)
    if index is None or final_top.begin_shapes_rec(index).at_end():
        print(f"FAIL {level} gds: no shapes on {name}")
        errors += 1

if errors:
    sys.exit(1)

final.write(str(out_gds))
print(f"gds: wrote {out_gds} with {final.cells()} cells")
