# ============================================================================
# image.py
# Placement and routed-layout pictures rendered by KLayout
# ============================================================================

# Run as: klayout -zz -r flow/image.py -rd def_file=FILE -rd png_file=FILE
# [-rd picture=route]. The placement picture (the default) shows cells by Vt;
# the routed one shows signal and clock wires by layer (M2 to M7) and leaves
# out the M8 and M9 power mesh and the rails, so that the wires under them
# show.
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
picture = globals().get("picture", "placement")
if picture not in ("placement", "route"):
    raise RuntimeError("image: picture is placement or route, not " + picture)
config.produce_placement_blockages = picture == "placement"
config.produce_special_routing = picture == "placement"

view = lay.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821 (def_file set by -rd)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Placement: cells by Vt, macros by their M4 blockage, soft blockages
# hatched, outlines hollow. Route: wires by layer, macros by their blockage.
if picture == "placement":
    styles = {
        "LVTN.OBS": (0x2E7D32, 0),
        "RVTN.OBS": (0x1565C0, 0),
        "SLVTN.OBS": (0xC62828, 0),
        "M4.OBS": (0x9E9E9E, 0),
        "PLACEMENT_BLK": (0xEF6C00, 5),
        "OUTLINE": (0xBDBDBD, 1),
    }
else:
    styles = {
        "M2": (0x90A4AE, 0),
        "M3": (0x4FC3F7, 0),
        "M4": (0x81C784, 0),
        "M5": (0xFFB74D, 0),
        "M6": (0xE57373, 0),
        "M7": (0x7E57C2, 0),
        "M4.OBS": (0x616161, 0),
    }
shown = 0
for layer in view.each_layer():
    name = layer.source_name or ""
    style = styles.get(name)
    if style is None and picture == "route" and name.endswith((".NET", ".VIA")):
        style = styles.get(name.split(".")[0])
    layer.visible = style is not None
    if style:
        shown += 1
        layer.fill_color = style[0]
        layer.frame_color = style[0]
        layer.dither_pattern = style[1]
if not shown:
    raise RuntimeError("image: no layer to show in " + def_file)  # noqa: F821
view.zoom_fit()
view.save_image(png_file, 1600, 1100)  # noqa: F821 (png_file set by -rd)
