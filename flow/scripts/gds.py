# ============================================================================
# gds.py
# Routed DEF merged with cell and SRAM GDS by KLayout
# ============================================================================

# Run as: klayout -zz -r flow/scripts/gds.py -rd design=NAME -rd build=DIR

import os

import pya

kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
cells = kit + "/libs.ref/sg13g2_stdcell"
srams = kit + "/libs.ref/sg13g2_sram"
sram_names = ["RM_IHPSG13_1P_%s_c2_bm_bist" % size for size in ("512x64", "256x64", "256x32")]

# Layers
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = kit + "/libs.tech/klayout/tech/sg13g2.map"
config.lef_files = [cells + "/lef/sg13g2_tech.lef", cells + "/lef/sg13g2_stdcell.lef"] + [
    srams + "/lef/%s.lef" % name for name in sram_names
]
config.macro_resolution_mode = 2
config.read_lef_with_def = False

# DEF, then the cells' own layouts in place of the abstracts
layout = pya.Layout()
layout.read("%s/final.def" % build, options)
top = layout.top_cell()

gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for gds in [cells + "/gds/sg13g2_stdcell.gds"] + [srams + "/gds/%s.gds" % name for name in sram_names]:
    layout.read(gds, gds_options)

# Every cell must now have a layout
empty = [
    cell.name
    for cell in layout.each_cell()
    if cell.is_empty() and cell.cell_index() != top.cell_index() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")
]
if empty:
    raise RuntimeError("cells without layout: %s" % ", ".join(sorted(set(empty))[:20]))

top.name = design
layout.write("%s/final.gds" % build)
print("wrote %s/final.gds (%d cells)" % (build, layout.cells()))
