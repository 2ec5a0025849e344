# ---------------------------------------------------------------------------
# layout_picture.py : PNG of the final layout, KLayout in batch
# ---------------------------------------------------------------------------
# Run as: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -rd width=1200
#         -r flow/layout_picture.py
# or with -rd def=FILE -rd lef="FILE FILE ..." -rd lyt=FILE (the platform's
# technology, for its LEF/DEF layer map) in place of gds, for a stage before
# the GDS is streamed. OpenROAD's save_image stops with GUI-0078 on
# this machine, so the layout is drawn by KLayout's own view instead.

import sys

import pya

gds = globals().get("gds")
def_file = globals().get("def")
lef = globals().get("lef", "")
lyp = globals().get("lyp")
png = globals().get("png")
width = int(globals().get("width", "1200"))
if not (gds or def_file) or not png:
    sys.exit("layout_picture: give -rd gds=... or -rd def=..., and -rd png=...")

view = pya.LayoutView()
if gds:
    view.load_layout(gds, True)
else:
    technology = pya.Technology()
    technology.load(globals().get("lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = lef.split()
    options.lefdef_config.read_lef_with_def = False
    view.load_layout(def_file, options, True)
if lyp:
    view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

# At about 3 um a pixel the met1 rails and the met4 and met5 straps would
# cover everything, so the picture shows the cell and macro outlines and
# the met2 and met3 routing.
shown = ("met2.drawing", "met3.drawing", "prBoundary.boundary")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    visible = (properties.name or "").startswith(shown)
    properties.visible = visible
    view.set_layer_properties(iterator, properties)
    iterator.next()

cell = view.active_cellview().cell
box = cell.dbbox()
height = int(round(width * box.height() / box.width()))
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.save_image(png, width, height)
print(f"layout_picture: {png} {width} x {height} px from {gds or def_file}")
