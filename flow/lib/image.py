# ============================================================================
# image.py : layout picture of a placed DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1], sys.argv[2]
extra_lefs = sys.argv[3:]

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(kit, name) for name in (
    "asap7_tech_1x_201209.lef",
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef",
)] + [os.path.abspath(name) for name in extra_lefs]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True

view = lay.LayoutView()
view.load_layout(definition, options, True)
view.max_hier()
view.zoom_fit()

# Cell outlines and placement only: routing layers and pins would hide the
# cells at this scale.
layout = view.cellview(0).layout()
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    info = layout.get_info(node.layer_index()) if node.layer_index() >= 0 else None
    name = info.name if info is not None else ""
    node.visible = name.endswith("OUTLINE") or "PLACEMENT" in name or name.startswith("M1") or name == ""
    view.set_layer_properties(iterator, node)
    iterator.next()

box = layout.top_cell().dbbox()
width = 800
height = max(100, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"image: {picture} {width} x {height}")
