"""Render a placed DEF to a small PNG with KLayout."""
import argparse

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--width", type=int, default=800)
args = parser.parse_args()

options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = args.lef
lefdef.macro_resolution_mode = 1
lefdef.produce_cell_outlines = True
lefdef.produce_placement_blockages = True
layout = db.Layout()
layout.read(args.def_file, options)

view = lay.LayoutView()
view.set_config("text-visible", "false")
view.set_config("background-color", "#ffffff")
view.load_layout(args.def_file, options, True)
view.max_hier()
box = layout.top_cell().dbbox()
view.zoom_box(box.enlarged(1.0, 1.0))
height = int(args.width * (box.height() + 2) / (box.width() + 2))
view.save_image(args.png_file, args.width, height)
