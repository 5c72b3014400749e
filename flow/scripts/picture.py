# Renders a placed or routed DEF to a small PNG for runs/ (klayout -zz -r picture.py -rd def=... -rd png=...).
import os
import pya

lefs = os.environ["TECH_LEF"].split() + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefs += os.environ.get("EXTRA_LEFS", "").split()

options = pya.LoadLayoutOptions()
config = pya.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.macro_resolution_mode = 1
options.lefdef_config = config

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
width = int(globals().get("width", "900"))
view.save_image(png, width, int(width * float(globals().get("aspect", "0.5"))))
