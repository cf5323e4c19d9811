import os
import sys

import pya

build = os.environ["BUILD_DIR"]
design = os.environ["DESIGN"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
sram = os.environ["SRAM_NAME"]

# LEF PATHS
# The platform's .lyt names its LEF files relative to the DEF's folder, and a
# DEF read from elsewhere silently loses its vias, so the paths are given here
# in full. The SRAM's LEF is the flow's run-time copy.
technology = pya.Technology()
technology.load(os.path.join(platform, "sky130hd.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [
    os.path.abspath(os.environ["TECH_LEF"]),
    os.path.abspath(os.environ["CELL_LEF"]),
    os.path.abspath(os.environ["SRAM_LEF_RUN"]),
]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "6_final.def"), options)
top = layout.cell(design)

# CELL LAYOUTS
# The DEF gives each cell's abstract, which is emptied and filled from the
# kit's GDS. Vias stay as the DEF drew them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
pdk = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref")
layout.read(os.path.join(pdk, "sky130_fd_sc_hd", "gds", "sky130_fd_sc_hd.gds"))
layout.read(os.path.join(pdk, "sky130_sram_macros", "gds", sram + ".gds"))

# The design's top cell alone, without the libraries' unused cells.
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

errors = 0
for cell in stream.each_cell():
    if cell.is_empty():
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed in {design}")
        errors += 1
if errors:
    sys.exit(1)

stream.write(os.path.join(build, "6_final.gds"))
print(f"wrote {os.path.join(build, '6_final.gds')}, {stream.cells()} cells")
