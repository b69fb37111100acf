# ============================================================================
# image.py
# Placement picture rendered by KLayout
# ============================================================================

# Run as: klayout -zz -r flow/image.py -rd def_file=FILE -rd png_file=FILE
import glob
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += [os.path.join(platform, "lef", "fakeram_256x128.lef")]

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.produce_placement_blockages = True

view = lay.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821 (def_file set by -rd)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Cells by Vt, macros by their M4 blockage, soft blockages hatched, outlines hollow
styles = {
    "LVTN.OBS": (0x2E7D32, 0),
    "RVTN.OBS": (0x1565C0, 0),
    "SLVTN.OBS": (0xC62828, 0),
    "M4.OBS": (0x9E9E9E, 0),
    "PLACEMENT_BLK": (0xEF6C00, 5),
    "OUTLINE": (0xBDBDBD, 1),
}
for layer in view.each_layer():
    style = styles.get(layer.source_name or "")
    layer.visible = style is not None
    if style:
        layer.fill_color = style[0]
        layer.frame_color = style[0]
        layer.dither_pattern = style[1]
view.zoom_fit()
view.save_image(png_file, 1600, 1100)  # noqa: F821 (png_file set by -rd)
