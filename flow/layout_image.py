# Layout picture

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the routing layers and the cell outlines only
shown = {(19, 0), (20, 0), (30, 0), (40, 0), (50, 0), (60, 0), (70, 0), (80, 0), (90, 0), (100, 0), (235, 0)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    view.set_layer_properties(layer, properties)
    layer.next()

# Write the picture
view.zoom_fit()
width = int(width)
box = view.box()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"wrote {png}")
