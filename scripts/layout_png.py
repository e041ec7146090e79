"""Picture of a layout, with the kit's layer colours.

Run with: klayout -zz -r scripts/layout_png.py -rd gds=FILE -rd png=FILE [-rd width=PIXELS]
"""

import os

import pya

gds = globals().get("gds")
png = globals().get("png")
if not gds or not png:
    raise SystemExit("LAYOUT PNG: give -rd gds=FILE -rd png=FILE")
width = int(globals().get("width", "1200"))
layer_properties = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.bbox().to_dtype(view.active_cellview().layout().dbu)
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
print("LAYOUT PNG: %s, %d x %d pixels" % (png, width, height))
