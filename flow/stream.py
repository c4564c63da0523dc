import os

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# CELL LAYOUTS
# The kit's own GDS of every cell and SRAM stands in for the LEF abstracts.
libraries = []
for path in [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + \
        [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros]:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)

# DEF
# LEF paths in the technology file count from the DEF's folder, so they are given here
# in full to keep the vias wherever the DEF lies.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + \
    [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
options.lefdef_config.macro_layouts = libraries
options.lefdef_config.macro_resolution_mode = 2
layout = pya.Layout()
layout.read(def_file, options)

# Every instance must have found its layout, or the GDS would hold empty cells.
top = layout.top_cell()
empty = sorted({layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()})
if empty:
    raise RuntimeError("no layout for " + " ".join(empty))
layout.write(gds_file)
