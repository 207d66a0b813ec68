# Layout pictures for the README: the whole block, and optionally a window of it
#   layout_picture.py DEF PNG [ZOOM_PNG X1,Y1,X2,Y2]   (window in um)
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


def show(outlines):
    """Routing layers, and cell outlines as frames only when asked; labels, obstructions,
    placement blockages and the Metal1 rails hidden, so that fill cells do not cover the wires."""
    it = view.begin_layers()
    while not it.at_end():
        layer = it.current()
        label = layer.source.split(" ")[0]
        layer.visible = True
        if label == "OUTLINE":
            layer.dither_pattern = 1
            layer.visible = outlines
        if label.endswith(".LABEL") or label.endswith(".OBS") or label in ("PLACEMENT_BLK", "Metal1", "Metal1.PIN", "Via1"):
            layer.visible = False
        view.set_layer_properties(it, layer)
        it.next()


show(False)
view.zoom_fit()
print("picture: writing", png_path)
view.save_image(png_path, 1500, 1000)

if len(sys.argv) > 4:
    x1, y1, x2, y2 = (float(v) for v in sys.argv[4].split(","))
    show(True)
    view.zoom_box(kdb.DBox(x1, y1, x2, y2))
    print("picture: writing", sys.argv[3])
    view.save_image(sys.argv[3], 1200, int(1200 * (y2 - y1) / (x2 - x1)))
