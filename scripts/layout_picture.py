"""Draws a placed or routed DEF as a small PNG.

Usage: klayout -zz -r scripts/layout_picture.py -rd def=FILE -rd png=FILE [-rd extra_lefs="A B"] [-rd size=800]
"""
import glob
import os
import sys

import pya

def_path = globals().get("def")
png_path = globals().get("png")
if not def_path or not png_path:
    print("layout_picture: def and png are required")
    sys.exit(1)
if not os.path.isfile(def_path):
    print(f"layout_picture: no such DEF {def_path}")
    sys.exit(1)

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sorted(glob.glob(os.path.join(platform, "fakeram*.lef")))
lefs += [path for path in globals().get("extra_lefs", "").split() if path]
missing = [path for path in lefs if not os.path.isfile(path)]
if missing:
    print(f"layout_picture: missing LEF {missing[0]}")
    sys.exit(1)

options = pya.LoadLayoutOptions()
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(def_path, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
size = int(globals().get("size", "800"))
box = view.cellview(0).layout().top_cell().dbbox()
height = max(1, round(size * box.height() / box.width()))
view.save_image(png_path, size, height)
print(f"layout_picture: wrote {png_path}")
