import glob
import os
import re
import sys

import pya

platform = os.environ["FLOW_HOME"] + "/platforms/asap7"
out = globals().get("out", f"build/{design}")
block_gds = blocks.split()

# SRAMs have no layout in the kit: they stay empty cells, which the checks
# take as black boxes.
allow_empty = re.compile(r"fake.*")

# LIBRARIES
cell_gds = [f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
with open(f"{out}/6_final.def") as def_file:
    masters = set(re.findall(r"^\s*-\s+\S+\s+(\S+)", def_file.read(), re.M))
lefs += [f"{platform}/lef/{master}.lef" for master in sorted(masters) if master.startswith("fake")]
for gds in block_gds:
    lefs += sorted(glob.glob(f"{os.path.dirname(gds)}/abstract/*.lef"))

macros = set()
for lef in lefs:
    with open(lef) as lef_file:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef_file.read(), re.M))

# DEF
# The platform's layer map is used, with every LEF named by its full path,
# because the technology file's own LEF paths count from the DEF's folder.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(f"{out}/6_final.def", options)
top = layout.cell(design)

# CELLS AS INSTANCES
# Each cell that the DEF reader drew from its LEF is emptied and marked as a
# ghost, so that the GDS of the library fills it, and a cell that is already
# filled is never drawn twice.
for cell in layout.each_cell():
    if cell.name in macros and cell.cell_index() != top.cell_index():
        cell.clear()
        cell.ghost_cell = True

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for gds in cell_gds:
    layout.read(gds, merge)

# HARDENED BLOCKS
# A block's own vias may share names with this level's but not their shapes,
# so every cell of the block that is not a library cell takes the block's name
# as a prefix before the merge.
for gds in block_gds:
    block_layout = pya.Layout()
    block_layout.read(gds)
    block_top = block_layout.top_cell()
    for cell in block_layout.each_cell():
        if cell.name not in macros and cell.cell_index() != block_top.cell_index():
            cell.name = f"{block_top.name}_{cell.name}"
    renamed = f"{out}/gds_{block_top.name}.gds"
    block_save = pya.SaveLayoutOptions()
    block_save.gds2_write_timestamps = False
    block_layout.write(renamed, block_save)
    layout.read(renamed, merge)

# EMPTY CELLS
missing = []
used = set(top.called_cells())
for cell in layout.each_cell():
    if cell.cell_index() not in used or not cell.is_empty():
        continue
    cell.ghost_cell = False
    if allow_empty.fullmatch(cell.name):
        print(f"empty cell kept as a black box: {cell.name}")
    elif cell.name in macros:
        missing.append(cell.name)
if missing:
    print(f"cells without layout: {' '.join(sorted(missing))}")
    sys.exit(1)

# Without time stamps, two builds of one commit give the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(f"{out}/6_final.gds", save)
print(f"wrote {out}/6_final.gds: {len(used)} cells under {design}")
