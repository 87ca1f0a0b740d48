# ============================================================================
# layout_image.py : placement picture of a block, from its DEF
# ============================================================================
# Run by layout_image.tcl, with the flow's environment.

import os

import pya

platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()

options = pya.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, True)
view.max_hier()
view.add_missing_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# Picture size follows the block's aspect ratio
box = view.active_cellview().cell.dbbox()
width = int(os.environ.get("IMAGE_WIDTH", "1600"))
height = max(1, round(width * box.height() / box.width()))
view.save_image(os.environ["IMAGE_PNG"], width, height)
print("image", os.environ["IMAGE_PNG"])
