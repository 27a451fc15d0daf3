import pya

# ROUTED LAYOUT PICTURE
# The streamed GDS (before fill) in the kit's layer colours, at the width
# given in pixels.
width = int(width) if "width" in globals() else 1600
view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
top = view.cellview(0).layout().top_cell().dbbox()
height = int(width * top.height() / top.width())
view.zoom_box(top)
view.save_image(png, width, height)
