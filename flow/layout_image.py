import os
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

options = db.LoadLayoutOptions()
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(def_file, options, True)
view.max_hier()

# LAYERS
# By default cells show by their outlines and M1, the macros by their M4 and
# the mesh by its M9 straps in outline, so the picture stays readable at
# block size. IMAGE_LAYERS names others as LAYER:COLOUR:PATTERN, and
# IMAGE_CELLS=0 leaves the cell outlines out.
setting = os.environ.get("IMAGE_LAYERS", "M1:9aa0a6:0,M4:1a73e8:0,M9:a142f4:1")
shown = {}
for entry in setting.split(","):
    name, color, pattern = entry.split(":")
    shown[name] = (int(color, 16), int(pattern))
cells = os.environ.get("IMAGE_CELLS", "1") == "1"
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    name = node.source.split("/")[0].split(".")[0].split(" ")[0]
    outline = "OUTLINE" in node.source.upper() or "PR_BNDRY" in node.source.upper()
    node.visible = name in shown or (outline and cells)
    if name in shown:
        color, pattern = shown[name]
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = pattern
    layers.next()

view.zoom_fit()
width, height = (int(value) for value in os.environ.get("IMAGE_SIZE", "1500x1000").split("x"))
view.save_image(png_file, width, height)
