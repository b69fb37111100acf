# ============================================================================
# route_image.py
# Routed-layout picture rendered by KLayout
# ============================================================================

# Run as: klayout -zz -r flow/route_image.py -rd def_file=FILE -rd png_file=FILE
# Signal and clock wires by layer (M2 to M7), macros by their M4 blockage.
# The M8 and M9 power mesh and the rails are left out, so that the wires
# under them show.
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
config.produce_special_routing = False

view = lay.LayoutView()
view.load_layout(def_file, options, True)  # noqa: F821 (def_file set by -rd)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

styles = {
    "M2": 0x90A4AE,
    "M3": 0x4FC3F7,
    "M4": 0x81C784,
    "M5": 0xFFB74D,
    "M6": 0xE57373,
    "M7": 0x7E57C2,
    "M4.OBS": 0x616161,
}
shown = 0
for layer in view.each_layer():
    name = layer.source_name or ""
    color = styles.get(name)
    if color is None and "/" not in name:
        # Routing layers read from the DEF carry their purpose after a dot
        color = styles.get(name.split(".")[0]) if name.endswith((".NET", ".VIA")) else None
    layer.visible = color is not None
    if color is not None:
        shown += 1
        layer.fill_color = color
        layer.frame_color = color
        layer.dither_pattern = 0
if not shown:
    raise SystemExit("route_image: no routing layer found in " + def_file)  # noqa: F821
view.zoom_fit()
view.save_image(png_file, 1600, 1100)  # noqa: F821 (png_file set by -rd)
