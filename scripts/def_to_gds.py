import os
import sys

import klayout.db as db

source, target = sys.argv[1], sys.argv[2]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
macros = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# cells and memories as drawn, wires and the grid from the DEF by the platform's layer map
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", name + ".lef") for name in ["sg13g2_tech", "sg13g2_stdcell"] + macros]
lefdef.macro_layout_files = [os.path.join(platform, "gds", name + ".gds") for name in ["sg13g2_stdcell"] + macros]
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(source, options)
layout.write(target)
print(f"{target}: {layout.top_cell().name}, {layout.cells()} cells, from {source}")
