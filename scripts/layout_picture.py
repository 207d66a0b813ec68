# layout picture for the README
import os
import sys

import klayout.db as kdb
import klayout.lay as klay

def_path = sys.argv[1]
png_path = sys.argv[2]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

# read the placed or routed DEF with the kit's LEF views
options = kdb.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
    os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x16_c2_bm_bist.lef"),
    os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"),
]
config.macro_resolution_mode = 1
print("picture: reading", def_path)
view = klay.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()

# write the picture
print("picture: writing", png_path)
view.save_image(png_path, 1200, 800)
