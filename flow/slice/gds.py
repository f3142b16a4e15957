# -----------------------------------------------------------------------------
# gds.py : merge the routed slice DEF with the cell layouts
# -----------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------
def_file, gds_file = sys.argv[1:3]
platform = os.environ["PLATFORM_DIR"]
top_name = "rqp_slice"

tech_lef = f"{platform}/lef/asap7_tech_1x_201209.lef"
cell_lefs = [
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/fakeregfile_128x64.lef",
]
cell_gds = [
    f"{platform}/gds/asap7sc7p5t_28_R_220121a.gds",
    f"{platform}/gds/asap7sc7p5t_28_L_220121a.gds",
]

# The register files ship no layout and stay empty cells, black boxes at
# their LEF outline.
black_boxes = re.compile(r"fakeregfile_.*")

# ------------------------------------------------------------------
# Read the DEF
# ------------------------------------------------------------------
# The technology file names its LEF relative to the DEF's folder, which
# drops every via of a DEF read from elsewhere. The LEFs are given here with
# full paths instead, and the layer map is the platform's.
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
# The abstracts read from the LEFs are cleared so the library's layouts
# take their place. Vias and the top cell keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

for path in cell_gds:
    layout.read(path)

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

vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA_"))
print(f"cells: {merged.cells()}, via cells: {vias}")
if vias == 0:
    print("error: no via cells, the DEF's vias were lost")
    errors += 1

merged.write(gds_file)
print(f"wrote {gds_file}")
sys.exit(1 if errors else 0)
