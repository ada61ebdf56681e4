# Placement picture
import os
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
definition, picture = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]

# Read the placed DEF with the kit's LEFs
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x128.lef",
)] + extra_lefs
lefdef.macro_resolution_mode = 1
print(f"image: reading {definition}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(definition, options, True)
view.max_hier()

# Show outlines, pins and the supply straps only
for layer in view.each_layer():
    name = layer.source
    layer.visible = any(tag in name for tag in ("OUTLINE", "PLACEMENT", "M5.PIN", "M4.PIN", "M4.OBS", "BLOCKAGE"))
view.zoom_fit()
view.save_image(picture, 900, 700)
print(f"image: wrote {picture}")
