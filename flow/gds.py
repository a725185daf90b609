# ============================================================================
# gds.py : GDS of the final layout with the cells' own layouts
# ============================================================================

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
design = "kangra_hds"
thresholds = ["L", "SL"]
srams = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32"]

# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------
# The platform's technology file names its LEF relative to the DEF's folder,
# and a DEF streamed from another folder would lose its vias without an
# error. The LEF files are therefore given here with full paths.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
# Placement blockages and regions would land on layers that the kit does
# not define.
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
options.lefdef_config.lef_files = (
    [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    + [os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in thresholds]
    + [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
)

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.cell(design)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The cells that the DEF reader drew from LEF are emptied and take the
# content of the library's cells of the same name. The SRAMs have no layout
# in the kit and stay empty, as black boxes.
library_cell = re.compile(r"_ASAP7_75t_|^(" + "|".join(srams) + ")$")
for cell in layout.each_cell():
    if library_cell.search(cell.name):
        cell.clear()
for tag in thresholds:
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# The library files bring every cell of the kit, so only the design's tree
# goes into the result.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design]
missing = [name for name in empty if name not in srams]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing or orphans:
    print(f"gds: error, cells without layout {missing[:5]}, cells outside the design {orphans[:5]}")
    sys.exit(1)

result.write(layout_gds)
print(f"gds: {result.cells()} cells, {len(empty)} SRAM abstracts left empty, {layout_gds}")
