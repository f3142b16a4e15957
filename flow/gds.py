# -----------------------------------------------------------------------------
# gds.py : merge a routed DEF with cell and block layouts
# -----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
# A hardened block inside the design comes as BLOCK_NAME with BLOCK_LEF and
# BLOCK_GDS, its routed stream.
def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
top_name = os.environ["GDS_TOP"]
macro_lefs = os.environ.get("GDS_MACRO_LEFS", "").split()
block_name = os.environ.get("BLOCK_NAME", "")
if block_name:
    block_lef = os.path.abspath(os.environ["BLOCK_LEF"])
    block_gds = os.environ["BLOCK_GDS"]
    macro_lefs.append(block_lef)

tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
] + macro_lefs
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
]

# The kit ships no layout for its SRAMs and register files, so they stay
# empty cells at their LEF outline.
black_boxes = re.compile(r"fake(ram|regfile)_.*")

# ------------------------------------------------------------------
# Read the DEF
# ------------------------------------------------------------------
# The LEFs are given with full paths, because the technology file names them
# relative to the DEF's folder and a DEF read from elsewhere loses its vias.
# Without its LEF a block becomes an empty cell without a size, and mirrored
# copies land one block height below the die.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [tech_lef] + cell_lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# ------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------
# The abstracts from the LEFs are cleared, vias and the top cell kept, and
# the library's layouts read in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

# ------------------------------------------------------------------
# Block layout
# ------------------------------------------------------------------
# The block's cells are copied under the block cell, so its vias never merge
# with the top's vias of the same name.
if block_name:
    block_layout = db.Layout()
    block_layout.read(block_gds)
    layout.cell(block_name).copy_tree(block_layout.cell(block_name))

merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(top_name).copy_tree(top)

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------
errors = 0
for cell in merged.each_cell():
    if cell.name == top_name:
        continue
    if cell.is_empty():
        if black_boxes.match(cell.name):
            print(f"black box: {cell.name}")
        else:
            print(f"error: {cell.name} has no layout")
            errors += 1
    if cell.parent_cells() == 0:
        print(f"error: {cell.name} is placed nowhere")
        errors += 1

if block_name:
    blocks = [cell for cell in merged.each_cell() if cell.name == block_name]
    if not blocks or blocks[0].is_empty():
        print(f"error: the {block_name} cell has no layout")
        errors += 1
    else:
        box = blocks[0].dbbox()
        print(f"{block_name} cell: {box.width():.3f} x {box.height():.3f} um, "
              f"{blocks[0].child_instances()} instances")

# Every instance of the top must lie inside the die of the DEF.
with open(def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            def_units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            corners = [float(value) / def_units for value in re.findall(r"-?\d+", line)]
            break
die = db.DBox(*corners[:4])
outside = [inst for inst in merged.top_cell().each_inst()
           if not inst.dbbox().empty() and not inst.dbbox().inside(die)]
for inst in outside[:10]:
    print(f"error: {merged.cell(inst.cell_index).name} at {inst.dbbox()} lies outside the die {die}")
errors += len(outside)

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"cells: {merged.cells()}, via cells: {vias}")
if vias == 0:
    print("error: no via cells, the DEF's vias were lost")
    errors += 1

# Without dates in the stream, a rebuild from the same DEF gives the same bytes.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(gds_file, save_options)
print(f"wrote {gds_file}")
sys.exit(1 if errors else 0)
